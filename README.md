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

The picture shows the final layout of the base in release 1.1 (drawn by
`scripts/layout_picture.tcl`, `make picture`). The north-east quarter of the
bounding box is left to the channelizer.

## Targets and results

This is release 1.1, commit 5fe03b9: release 1.0 with clock gating for
power. Every figure below comes from the runs made on that commit in a
fresh clone (`runs/release_1_1.rst`): run signoff-9 for the base and run
signoff-eco-4 for the ECO revision, unless the row names another source.
Paths into and out of the SRAMs rest on their typical-only timing views
with a 10% derate, so those parts of the slack, and the SRAM share of
power and IR drop, are estimates.

| Target | Specification | Base (signoff-9) | ECO revision (signoff-eco-4) |
|---|---|---|---|
| Core clock `clk`, setup at ss 100C 1.60V | 12.12 ns, 0.3 ns uncertainty, 5% OCV | +0.331 ns | +0.313 ns |
| Hold at every corner | 50 ps uncertainty, 5% OCV | +0.128 ns (ff) | +0.128 ns (ff) |
| Clock gate enables, every corner in `func` | met | met | met |
| Scan shift mode | 40 ns, both clocks | +2.237 ns setup (ss) | +2.237 ns setup (ss) |
| Ring clock `ring_clk` | 100 ns, asynchronous | met | met |
| Channelizer link budget | 4.8 ns in and out | met | met |
| Soft-bit stream budget | 6.0 ns in and out | met | met |
| Ring ports | 45% of 100 ns | met | met |
| Burst of 256 symbols, 8 hypotheses | at most 2,400 cycles | 2,353 cycles | 2,353 cycles |
| Workload power at tt (`power_mw`, 40 mW assumed for the SRAMs) | at most 75 mW | 68.8 mW | 68.8 mW |
| Standard-cell power (`power_mw` less `macro_power_mw`) | at most 25.0 mW | 22.2 mW | 22.3 mW |
| Static IR drop per rail | at most 3% | 0.24% | 0.24% |
| Signal layers | met1 to met4, met5 power only | met | met |
| Outline | L, die area at most 6,961,405 um2 | 6,961,404 um2 (2972.52 um x 2341.92 um) | same, frozen |
| Utilization on the L core at first placement | 44% | 44.56% (floorplan check) | not placed again |
| SRAM area | at least 1,926,000 um2 | 1,926,125 um2 | same |
| Cells | about 25,300 planned, at most 51,000 | 25,494 logic cells | 26,185 logic cells in the patched netlist; the layout adds 200 to the base |
| ECO size | at most 300 cells added or moved | | 200 added, 0 moved |
| Clock tree and its wiring | unchanged by the ECO | | unchanged but the ring clock leaf that takes the 4 new flops |
| DRC and LVS | clean | 0, clean (SRAMs as black boxes) | 0, clean (SRAMs as black boxes) |

Release 1.0 is commit d2fc233 and stays buildable from it. It drew 98.8 mW
in the workload run in both revisions (70.9 mW of it in the SRAMs, of which
40 mW assumed), with 27.9 mW in the standard cells.

## Status

Release 1.1 is commit 5fe03b9. In a fresh clone of it, `make signoff`
rebuilt the base to GDS and the ECO revision on the base's routed
database, and both sign-off configurations ended with SIGNOFF PASS (29
and 30 checks passed; the lock check had no locked copy beside the fresh
clone and passed in runs signoff-8 and signoff-eco-3). `signoff run
--release` then passed on both configurations, and `make views` built the
hand-off views of both (`runs/release_1_1.rst`). Later commits change only
documents and records. Every project check of
both revisions passed but one: the clock plan bounds the mean latency of
the gated registers of `clk` against the free ones at 0.05 ns, and the
layout reads +0.075 ns at the slow corner. Three layouts were tried, and
the item stands in `signoff/pending` (`runs/power_1_1.rst`, section 5).
Sign-off's clock, setup and hold checks, which time every path between
gated and free registers, pass at every corner.

Release 1.1 gates the clock for power, with the function, the ports and
every cycle unchanged:

- Each of the sixteen SRAM ports has its own gate in its wrapper, enabled
  in the cycle of an access and in the cycle after it, so every access
  ends with a deselected edge at the macro. The core reset opens every
  port gate, so no row is left open by a reset, power-up or scan shift.
  An assertion bound to each wrapper checks this in every bench build
  that the project makes.
- Seventeen register banks of 16 or more flip-flops that idle on half of
  the workload's cycles or more have gates of their own. Banks with a
  load enable lost their hold multiplexers and are proved equal to their
  release 1.0 units with each gate taken as a load enable (`make
  gate-equivalence`). The front end (NCO, interpolator, derotator, matched
  filter, branch-metric front registers) is gated on the ring's reading
  window, delayed to each stage, and proved equal to release 1.0 on what
  the next stage takes (`make window-proofs`).
- Every bench run matches release 1.0's port traces (`make
  trace-compare`). The bank duty, the gates and the power before and
  after by unit and class are in `runs/power_1_1.rst`, and the review of
  the gating plan in `doc/design_review.rst`.
- The ECO stage runs again on the 1.1 base with the same rules, and now
  holds the base's clock wiring through its route. `make
  eco-check-clock-wires` compares every clock net's wires with the base
  and fails on any change but the ring clock leaf that takes the four new
  flops; it passes on 622 nets.

The sign-off simulator (Verilator 5.046) computed one sum of the
interpolator wrongly once the units were gated, and the RTL now writes it
so that this simulator gets it right (`runs/power_1_1.rst`, section 5).

What sign-off does not cover, or covers with reservations:

- The SRAMs have typical-only views, which charge every clock edge whatever
  the select does, so the SRAM share of power, and of slack and IR drop,
  is an estimate, and so is the saving in the SRAMs.
- DRC and LVS take the SRAMs as black boxes. Metal fill is not inserted and
  the density rules were not run; fill is left to chip integration
  (`doc/integration.rst`).
- The comparison of the final netlist with the RTL rests on random runs for
  182 of its 12,255 points, datapath registers of the front end. The
  project's own proof (`make equivalence-final`) covers the whole netlist.
- Six mutants of the draw survive in both revisions (26 of 30 and 18 of 20
  caught, the bars met). Five have an assertion that fails on them in the
  project's own bench builds, which the sign-off command does not take;
  one, in the reliability update, has no test yet (`runs/mutants.rst`).
- The SRAM port assertions run in the project's RTL bench builds only. On
  the netlists the gates are covered by sign-off's gate-level runs of
  every bench run, not by these assertions.

The reliability depth is 28, the largest that the architecture allows. The
planned size was corrected after trial synthesis to about 25,300 cells at
that depth; the netlist of release 1.1 has 25,494 logic cells. Nothing was
padded. Cells by unit are in `runs/synthesis.rst`.

The trellis loops were first committed plainly in a529c02. `make
loop-equivalence` proves both loop units equal to the reference versions.

## Building and checking

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, mutants and coverage checks, the four-state reset simulation, the
negative runs of the bench assertions, synthesis, the layout through
placement, the placed-design checks in both modes, the equivalence proof of
the placed netlist, the early sign-off, the floorplan and scan target
check, the scan shift of the placed netlist, the trace comparison, the
loop proofs and the clock gating proofs with their negative runs, and ends
with a line of passed and failed steps.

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
- `runs/power_1_1.rst`: the power of release 1.0 and 1.1 by unit and class, the bank duty and the gates
