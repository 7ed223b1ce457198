# Pascoite-SOVA

Pascoite-SOVA is the soft-output Viterbi GMSK equalizer of a spaceborne AIS
and VDES receiver: one flat sky130hd block, `sova`, clocked at 82.5 MHz. It
decimates 16-bit I/Q samples from the channelizer by 8 in a CIC filter,
stores each burst in a 2,048-sample ring of four SRAMs, and searches it over
up to eight Doppler and timing hypotheses through a derotator and timing
interpolator, a matched filter with differential branch metrics, an
8-state add-compare-select array and a register-exchange reliability update.
A full-burst traceback through two survivor SRAMs writes the soft bits into
two soft-store SRAMs, and the soft bits of the best hypothesis leave on a
16-bit valid/ready stream. A configuration ring on its own clock sets the
hypotheses and the burst limit. The block comes in two revisions: the base,
and the ECO revision, which clamps the metric difference at a ceiling held
in a new 4-bit ring field.

![Final layout](doc/images/sova_layout.png)

The picture shows the final layout of the base in release 1.0 (drawn by
`scripts/layout_picture.tcl`, `make picture`). The north-east quarter of the
bounding box is left to the channelizer.

## Targets and results

This is release 1.0, commit d2fc233. Every figure below comes from the
runs made on that commit in a fresh clone (`runs/release_1_0.rst`): run
signoff-7 for the base and run signoff-eco-2 for the ECO revision, unless
the row names another source. Paths into and out of the SRAMs rest on
their typical-only timing views with a 10% derate, so those parts of the
slack, and the SRAM share of power and IR drop, are estimates.

| Target | Specification | Base (signoff-7) | ECO revision (signoff-eco-2) |
|---|---|---|---|
| Core clock `clk`, setup at ss 100C 1.60V | 12.12 ns, 0.3 ns uncertainty, 5% OCV | +0.552 ns | +0.552 ns |
| Hold at every corner | 50 ps uncertainty, 5% OCV | +0.138 ns (ff) | +0.139 ns (ff) |
| Scan shift mode | 40 ns, both clocks | +2.445 ns setup (ss) | +2.445 ns setup (ss) |
| Ring clock `ring_clk` | 100 ns, asynchronous | met | met |
| Channelizer link budget | 4.8 ns in and out | met | met |
| Soft-bit stream budget | 6.0 ns in and out | met | met |
| Ring ports | 45% of 100 ns | met | met |
| Burst of 256 symbols, 8 hypotheses | at most 2,400 cycles | 2,353 cycles | 2,353 cycles |
| Static IR drop per rail | at most 3% | 0.33% | 0.33% |
| Signal layers | met1 to met4, met5 power only | met | met |
| Outline | L, die area at most 6,961,405 um2 | 6,961,404 um2 (2972.52 um x 2341.92 um) | same, frozen |
| Utilization on the L core at first placement | 44% | 44.5% (floorplan check) | not placed again |
| SRAM area | at least 1,926,000 um2 | 1,926,125 um2 | same |
| Cells | about 25,300 planned, at most 51,000 | 25,331 logic cells | 25,911 logic cells in the patched netlist; the layout adds 200 to the base |
| ECO size | at most 300 cells added or moved | | 200 added, 0 moved |
| Clock tree | unchanged by the ECO | | unchanged; 4 new sinks on one ring_clk leaf |
| DRC and LVS | clean | 0, clean (SRAMs as black boxes) | 0, clean (SRAMs as black boxes) |
| Power, workload run at tt | | 98.8 mW (70.9 mW in SRAMs) | 98.8 mW |

## Status

Release 1.0 is commit d2fc233. In a fresh clone of it, `make signoff`
rebuilt the base to GDS and the ECO revision on the base's routed
database, and both sign-off configurations ended with SIGNOFF PASS
(29 and 30 checks passed; the lock check had no locked copy beside the
fresh clone and passed in runs signoff-6 and signoff-eco-1). Every
project check of both revisions passed. `signoff run --release` then passed on both
configurations. No item is pending. Later commits change only documents,
the run records and this file.

The base was signed off before in run signoff-5. In this round its RTL
changed once: the register-exchange rows of the reliability update are
declared as packed vectors (commit cd5e732), because sign-off's comparison
of the netlist with the RTL paired the unpacked rows' bits with other
entries (`runs/rtl_comparison.rst`). The comparison now proves every
register of the rows, and the `[[retimed]]` entry that left them to random
runs is gone. The function is unchanged: every bench run matches the
reference RTL's port traces. The constraints bound the ring field wires
to two core periods, as the hold protocol allows (`runs/eco_layout.rst`),
and a post-route hook buffers any SRAM input that OpenROAD's antenna
check flags (`runs/sram_antenna.rst`).

The ECO revision is a script on the routed base database
(`eco/eco_layout.tcl`): four ceiling flops on an existing ring clock leaf
and in the ring clock's scan chain, a clamp per state synthesized from the
patch's expression, and two buffers per ceiling bit, placed in free sites,
routed incrementally and streamed again. The equivalence checker proves
its final netlist equal to the patched RTL, and sign-off's frozen check
finds the base's clock tree, pins, outline, ports and placement kept. See
`eco/README.rst`.

What sign-off does not cover, or covers with reservations:

- The SRAMs have typical-only timing views, so every path into or out of
  them is timed at all corners from that view with a 10% derate, and the
  SRAM part of slack, power and IR drop is an estimate.
- DRC and LVS take the SRAMs as black boxes. Metal fill is not inserted and
  the density rules were not run; fill is left to chip integration
  (`doc/integration.rst`).
- The comparison of the final netlist with the RTL rests on random runs for
  180 of its 12,161 points, datapath registers of the front end whose
  next-state functions it does not decide. The project's own proof
  (`make equivalence-final`) covers the whole netlist.
- Four mutants of the draw survive in both revisions (28 of 30 and 18 of
  20 caught). Each has an assertion bound into its unit that fails on it,
  run by every bench build the project makes, CI's trace comparison among
  them; the sign-off command refuses binds in the bench and simulates its
  mutants without them, so its count is unchanged. Sequential proofs of
  the mutated designs from reset ended undecided for three and found the
  fourth's extra write at the SRAM pins (`runs/mutants.rst`).
- The router moved the wires of four clock leaf nets behind the trellis
  clock gate during the ECO's detailed routing; their cells, places and
  sinks are unchanged, which is what sign-off's frozen check judges.

The reliability depth is 28, the largest that the architecture allows. The
planned size was corrected after trial synthesis to about 25,300 cells at
that depth; the netlist has 25,331 logic cells. The matched filter has
constant taps, the branch metrics are differential, and only entries 3 to
27 of each reliability row are registers. Nothing was padded. Cells by unit
are in `runs/synthesis.rst`.

The trellis loops were first committed plainly in a529c02. `make
trace-compare` shows every bench run equal to the reference RTL's port
traces on every port and clock edge, and `make loop-equivalence` proves
both loop units equal to the reference versions.

## Building and checking

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, mutants and coverage checks, the four-state reset simulation, the
negative runs of the bench assertions, synthesis, the layout through
placement, the placed-design checks in both modes, the equivalence proof of
the placed netlist, the early sign-off, the floorplan and scan target
check, the scan shift of the placed netlist, the trace comparison and the
loop proofs, and ends with a line of passed and failed steps.

`make signoff` rebuilds both revisions from a clean checkout, the base to
GDS and then the ECO on the base's routed database, runs both sign-off
configurations (`signoff/sova.toml`, `signoff/sova_eco.toml`) and every
project check of each revision, and fails if any of them fails. `make
views` writes the hand-off views of both revisions into `build/handoff/`
(GDS, database, abstract LEF, Liberty and SPEF per corner, netlists with
and without power pins, stand-alone SDC per mode, manifest).

The project needs the installed sign-off command `signoff` (only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, KLayout's Python module, the sky130A PDK in `$PDK_ROOT`, and the
synthesis, layout, simulation and equivalence programs named in
`tools/README.rst`, which also says which of them runs each step.

## Documents

- `doc/specification.rst`: the block specification
- `doc/interface.rst`: ports, ring fields and the outcome where requests meet
- `doc/integration.rst`: integration notes (outline, pins, abstract, power, budgets, resets, scan, hand-off views)
- `doc/design_review.rst`: the review findings and what covers them
- `eco/README.rst`: the functional ECO
- `runs/index.rst`: the runs table and a record of each run that decided something
