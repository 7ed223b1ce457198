# Pascoite-SOVA

Pascoite-SOVA is the soft-output Viterbi GMSK equalizer of a spaceborne AIS
and VDES receiver: one flat sky130hd block, `sova`, clocked at 82.5 MHz or,
in its faster speed grade, at 90 MHz. It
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
in a new 4-bit ring field. From release 1.3 the base carries 851 spare
cells, and the ECO revision is built from them in metal only.

![Final layout](doc/images/sova_layout.png)

The picture shows the final layout of the base in release 1.3 (drawn by
`scripts/layout_picture.tcl`, `make picture`). The north-east quarter of the
bounding box is left to the channelizer. The picture below shows the ECO
revision's rerouted wires over the spare cells (yellow) in the trellis and
reliability region (`scripts/eco_picture.tcl`, `make eco-picture`).

![ECO wires over the spares](doc/images/sova_eco_wires.png)

## Targets and results

This is release 1.3, commit dd40105: release 1.2 with spare cells in the
base and the clamp ECO in metal only. The base carries 851 spares and 180
tie cells, and the ECO revision uses 202 of them: it changes mcon, met1 to
met4 and their vias only, and every cell, fill included, stands as in the
base. Each revision is laid out once and signed off at 12.12 ns (82.5 MHz)
and 11.11 ns (90 MHz). Function, ports and every cycle are those of
release 1.0. Every figure below comes from the runs made on that commit in
a fresh clone (`runs/release_1_3.rst`): runs signoff-13 (base, 82.5 MHz), grade90-4
(base, 90 MHz), signoff-eco-8 (ECO, 82.5 MHz) and grade90-eco-4 (ECO, 90 MHz), unless the
row names another source. Paths into and out of the SRAMs rest on their
typical-only timing views with a 10% derate, so those parts of the slack,
and the SRAM share of power and IR drop, are estimates.

| Target | Specification | Base, 82.5 MHz | Base, 90 MHz | ECO, 82.5 MHz | ECO, 90 MHz |
|---|---|---|---|---|---|
| Core clock `clk`, setup at ss 100C 1.60V | 12.12 ns or 11.11 ns, 0.3 ns uncertainty, 5% OCV | +1.497 ns | +0.487 ns | +1.497 ns | +0.487 ns |
| Hold at every corner | 50 ps uncertainty, 5% OCV | +0.135 ns (ff) | +0.135 ns (ff) | +0.134 ns (ff) | +0.134 ns (ff) |
| Clock gate enables, every corner in `func` | met | met | met | met | met |
| Scan shift mode | 40 ns, both clocks | +2.977 ns (ss) | +2.977 ns (ss) | +2.977 ns (ss) | +2.977 ns (ss) |
| Ring clock `ring_clk` | 100 ns, asynchronous | met | met | met | met |
| Channelizer link, `chan_first` to `chan_ready` | 4.8 ns outside on each side; +0.3 ns at 90 MHz | +1.497 ns | +0.487 ns | +1.497 ns | +0.487 ns |
| Soft-bit stream budget | 6.0 ns in and out | met | met | met | met |
| Ring ports | 45% of 100 ns | met | met | met | met |
| Burst of 256 symbols, 8 hypotheses | at most 2,400 cycles | 2,353 cycles | 2,353 cycles | 2,353 cycles | 2,353 cycles |
| Workload power at tt (`power_mw`, 40 mW assumed for the SRAMs) | at most 75 mW (82.5 MHz), 78.2 mW (90 MHz) | 69.2 mW | 71.7 mW | 69.2 mW | 71.7 mW |
| Standard-cell power (`power_mw` less `macro_power_mw`) | at most 25.0 mW (82.5 MHz), 27.3 mW (90 MHz) | 22.6 mW | 24.6 mW | 22.6 mW | 24.6 mW |
| Static IR drop per rail | at most 3% | 0.24% | 0.25% | 0.24% | 0.25% |
| Signal layers | met1 to met4, met5 power only | met | met | met | met |
| Outline | L, die area at most 6,961,405 um2 | 6,961,404 um2 (2972.52 um x 2341.92 um) | same | same, frozen | same |
| Utilization on the L core at first placement | 44% | 44.55% (floorplan check, spares left out; 1.2: 44.89%) | same layout | not placed again | same layout |
| SRAM area | at least 1,926,000 um2 | 1,926,125 um2 | same | same | same |
| Cells | about 25,300 planned, at most 51,000 | 27,209 cells, buffers, ties and spares aside | same layout | 26,266 cells in the patched netlist | same layout |
| Spare cells (ECO provision, not counted above) | about 700 to 800 planned | 851 spares and 180 tie cells, 8,753 um2 | same layout | 202 used, at least half of every type free | same layout |
| ECO change | metal only: mcon, met1 to met4, vias | | | sign-off's frozen check with base layers: PASS, no cell added, moved, removed or resized (four spares renamed) | same layout |
| Clock tree and its wiring | unchanged by the ECO | | | 568 clock nets unchanged, every sink kept | same layout |
| Gated against free mean latency of `clk` (own check) | 0.05 ns or less at every corner | +0.014 ns (ss) | same layout | +0.014 ns (ss) | same layout |
| DRC and LVS | clean | 0, clean (SRAMs as black boxes) | same layout | 0, clean (SRAMs as black boxes) | same layout |

The clamp's own classes at 11.11 ns in the ECO revision: metric difference
to the rows +0.499 ns (placed clamp of 1.2: +0.735 ns), through the exit
value +2.058 ns, ceiling field into the core +10.982 ns against a bound of
22.22 ns (`runs/release_1_3.rst`, section 4).

Release 1.2 is commit 4f11921 and stays buildable from it. It was signed
off at both grades in runs signoff-11, grade90-2, signoff-eco-6 and
grade90-eco-2: setup +1.386 ns and +0.376 ns in both revisions, hold
+0.138 ns, 69.3 and 71.8 mW of workload power, and an ECO of 200 placed
cells. Release 1.1 is commit 5fe03b9 and release 1.0 commit d2fc233.

## Status

Release 1.3 is commit dd40105. In a fresh clone of it, `make signoff`
rebuilt the base to GDS with its spares and the ECO revision in metal only
on the base's routed database, and all four sign-off configurations ended
with SIGNOFF PASS (29, 29, 30 and 30 checks passed; the lock check had no locked copy
beside the fresh clone and passed in the working-tree runs). Every project check of both revisions passed
(`make signoff` ended with status 0). `signoff run --release` then passed on all four
configurations, and `make views` built the hand-off views of both
revisions (`runs/release_1_3.rst`). The layouts are byte for byte those of
the working-tree runs signoff-12, grade90-3, signoff-eco-7 and
grade90-eco-3, which renewed `runs/signoff.csv`. Later commits change
only documents and records. `signoff/pending` is empty.

Release 1.2 (commit 4f11921) is SIGNOFF PASS at both grades in both
revisions, with its placed ECO of 200 cells.

Release 1.3 puts spares into the base and builds the ECO from them:

- Spare groups are placed after global placement by a flow script that
  finds them from the data flow: two clamp kits at each state's delta
  registers, general spares on a 50 um grid over the trellis and the
  reliability update and on a 100 um grid over the other logic, and eight
  ring-type flops with load muxes, buffers and diodes at the ring's head.
  The mix is derived from the clamp synthesized on the spare types alone
  (`make spare-mix` derives it again). The inventory by region and type,
  area and leakage are in the Block Specification, section 11. The spares
  serve the one late change that the requirements plan; they serve no
  function of the base, they are not counted in the cell figure, unused
  spares are tied off, and spare flops stay out of the scan chains, so
  their faults are untestable by design.
- Spare flops are clocked, because sign-off's constrained check fails on
  a register with a tied or open clock. They take the clock at placement,
  leave it for the tree's own step and join its leaves after.
- The ECO maps each state's clamp onto the nearest free spares within the
  half rule (at least half of every type stays unused over the block and
  in the reliability region), takes four ring-type spares as the ceiling
  flops and names them after the ring registers they become, cuts the
  used spares' ties and routes only the nets whose pins changed, with
  every other net held as fixed metal. Sign-off's frozen check (base
  layers, pins, pin order, outline, ports, clock tree, with the four
  renamed flops as the exception) passes. The project's own count of
  added and moved cells is dropped; its spare, held-wire, clock-wire,
  leaf and chain checks remain.
- The metal-only clamp was timed by trial ECOs before the base was
  frozen, and the groups were moved and the kit changed until it closed
  (`runs/release_1_3.rst`, section 2).
- Carried from 1.2: a new case reaches the dropping cut at 11.11 ns
  (`make bench-cut-drop`), the integration notes give the link's load
  margin, and the mutant record says why the mutant-31 case cannot join
  sign-off's bench (`runs/carried_1_3.rst`).

What sign-off does not cover, or covers with reservations:

- The SRAMs have typical-only views, which charge every clock edge whatever
  the select does, so the SRAM share of power, and of slack and IR drop,
  is an estimate.
- DRC and LVS take the SRAMs as black boxes. Metal fill is not inserted and
  the density rules were not run; fill is left to chip integration
  (`doc/integration.rst`).
- The comparison of the final netlist with the RTL rests on random runs for
  181 of its 12,243 points, datapath registers of the front end. The
  project's own proof (`make equivalence-final`) covers the whole netlist.
- The clamp built from spares costs 1.753 ns on the paths into the rows,
  0.2 ns more than the placed clamp of 1.2. The reserve of its delay plus
  0.5 ns (Block Specification, section 8.2) holds at 82.5 MHz and misses by
  0.001 ns at 90 MHz; both revisions close at both grades.
- The stuck-at faults inside the unused spares and of the spare flops,
  which stay out of the scan chains, are untestable by design.
- Utilization at first placement reads 44.55% (1.2: 44.89%), because the
  floorplan step's repair now keeps a setup margin of 0.4 ns.
- Five mutants of the draw survive in both revisions (27 of 30 and 18 of 20
  caught, the bars met), each answered by an assertion in the project's own
  bench builds. Sign-off's bench takes twelve runs at most, so the
  mutant-31 case and the dropping-cut case stay outside it
  (`runs/mutants.rst`, `runs/carried_1_3.rst`).
- At 90 MHz sign-off's bench reaches 718 of 720 RTL lines. The two lines
  (a cut burst that drops its slot) are reached at both grades, in checked
  traffic, by the case `cut_drop_hold` (`make bench-cut-drop-hold`), which
  sign-off's bench list of twelve runs cannot take. The testbench ends a
  cut burst at the cut (Interface Specification, section 5.3).
- The SRAM port assertions run in the project's RTL bench builds only.

The reliability depth is 28, the largest that the architecture allows. The
planned size was corrected after trial synthesis to about 25,300 cells at
that depth. The netlist synthesized for 11.11 ns has 27,209 cells without
buffers and ties; the spares are not counted in it. Nothing was padded.
Cells by unit are in `runs/synthesis.rst`.

The trellis loops were first committed plainly in a529c02. `make
loop-equivalence` proves both loop units equal to the reference versions.

## Building and checking

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, mutants and coverage checks, the four-state reset simulation, the
negative runs of the bench assertions, synthesis, the layout through
placement, the placed-design checks in both modes, the equivalence proof of
the placed netlist, the early sign-off, the floorplan and scan target
check, the scan shift of the placed netlist, the trace comparison, the
loop proofs, the clock gating proofs, the proof of the restructured unit
against release 1.1 and the mutant 31 case, each with its negative run,
the bench at 90 MHz, the dropping-cut runs, and ends with a line of
passed and failed steps.

`make signoff` rebuilds both revisions from a clean checkout, the base to
GDS with its spares and then the metal-only ECO on the base's routed
database, runs the four
sign-off configurations (`signoff/sova.toml` and `signoff/sova_90mhz.toml`
for the base, `signoff/sova_eco.toml` and `signoff/sova_eco_90mhz.toml`
for the ECO revision) and every project check of each revision, and
fails if any of them fails. `make views` writes the hand-off views of
both revisions into `build/handoff/` (GDS, database, abstract LEF,
Liberty and SPEF per corner, netlists with and without power pins,
stand-alone SDC per mode and grade, manifest).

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
- `runs/grade_90mhz.rst`: the timing record of the 90 MHz grade
- `runs/release_1_2.rst`: the release runs of 1.2, with excerpts of the sign-off reports
- `runs/release_1_3.rst`: release 1.3, the spares and the metal-only ECO, with its trials, figures and excerpts of the sign-off reports
- `runs/carried_1_3.rst`: the items carried from release 1.2 (coverage at 90 MHz, mutant 31, the link's load)
