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
in a new 4-bit ring field.

![Final layout](doc/images/sova_layout.png)

The picture shows the final layout of the base in release 1.2 (drawn by
`scripts/layout_picture.tcl`, `make picture`). The north-east quarter of the
bounding box is left to the channelizer.

## Targets and results

This is release 1.2, commit 4f11921: release 1.1 with a faster
speed grade. Each revision is laid out once, and that one layout is
signed off at 12.12 ns (82.5 MHz, every target of release 1.1) and at
11.11 ns (90 MHz). Function, ports and every cycle are those of release
1.0, so a burst still takes 2,353 cycles and throughput in time rises by
9% at 90 MHz. Every figure below comes from the runs made on that commit
in a fresh clone (`runs/release_1_2.rst`): runs signoff-11 (base, 82.5
MHz), grade90-2 (base, 90 MHz), signoff-eco-6 (ECO, 82.5 MHz) and
grade90-eco-2 (ECO, 90 MHz), unless the row names another source. Paths into and out
of the SRAMs rest on their typical-only timing views with a 10% derate,
so those parts of the slack, and the SRAM share of power and IR drop,
are estimates.

| Target | Specification | Base, 82.5 MHz | Base, 90 MHz | ECO, 82.5 MHz | ECO, 90 MHz |
|---|---|---|---|---|---|
| Core clock `clk`, setup at ss 100C 1.60V | 12.12 ns or 11.11 ns, 0.3 ns uncertainty, 5% OCV | +1.386 ns | +0.376 ns | +1.386 ns | +0.376 ns |
| Hold at every corner | 50 ps uncertainty, 5% OCV | +0.138 ns (ff) | +0.138 ns (ff) | +0.138 ns (ff) | +0.138 ns (ff) |
| Clock gate enables, every corner in `func` | met | met | met | met | met |
| Scan shift mode | 40 ns, both clocks | +2.938 ns (ss) | +2.938 ns (ss) | +2.938 ns (ss) | +2.938 ns (ss) |
| Ring clock `ring_clk` | 100 ns, asynchronous | met | met | met | met |
| Channelizer link, `chan_first` to `chan_ready` | 4.8 ns outside on each side; +0.3 ns at 90 MHz | +1.458 ns | +0.448 ns | +1.458 ns | +0.448 ns |
| Soft-bit stream budget | 6.0 ns in and out | met | met | met | met |
| Ring ports | 45% of 100 ns | met | met | met | met |
| Burst of 256 symbols, 8 hypotheses | at most 2,400 cycles | 2,353 cycles | 2,353 cycles | 2,353 cycles | 2,353 cycles |
| Workload power at tt (`power_mw`, 40 mW assumed for the SRAMs) | at most 75 mW (82.5 MHz), 78.2 mW (90 MHz) | 69.3 mW | 71.8 mW | 69.3 mW | 71.8 mW |
| Standard-cell power (`power_mw` less `macro_power_mw`) | at most 25.0 mW (82.5 MHz), 27.3 mW (90 MHz) | 22.7 mW | 24.7 mW | 22.8 mW | 24.7 mW |
| Static IR drop per rail | at most 3% | 0.24% | 0.24% | 0.24% | 0.24% |
| Signal layers | met1 to met4, met5 power only | met | met | met | met |
| Outline | L, die area at most 6,961,405 um2 | 6,961,404 um2 (2972.52 um x 2341.92 um) | same | same, frozen | same |
| Utilization on the L core at first placement | 44% | 44.89% (floorplan check) | same layout | not placed again | same layout |
| SRAM area | at least 1,926,000 um2 | 1,926,125 um2 | same | same | same |
| Cells | about 25,300 planned, at most 51,000 | 27,209 cells, buffers and ties aside | same layout | 26,266 cells; the layout adds 200 to the base | same layout |
| ECO size | at most 300 cells added or moved | | | 200 added, 0 moved | same layout |
| Clock tree and its wiring | unchanged by the ECO | | | unchanged but the ring clock leaf that takes the 4 new flops | same layout |
| Gated against free mean latency of `clk` (own check) | 0.05 ns or less at every corner | -0.015 ns (ss) | same layout | -0.015 ns (ss) | same layout |
| DRC and LVS | clean | 0, clean (SRAMs as black boxes) | same layout | 0, clean (SRAMs as black boxes) | same layout |

Release 1.1 is commit 5fe03b9 and stays buildable from it. It was signed
off at 82.5 MHz in runs signoff-9 and signoff-eco-4: setup +0.331 ns
(base) and +0.313 ns (ECO), hold +0.128 ns, 68.8 mW of workload power
with 22.2 mW in the standard cells, 25,494 cells in the flat netlist.
Release 1.0 is commit d2fc233 and drew 98.8 mW, 27.9 mW of it in the
standard cells.

## Status

Release 1.2 is commit 4f11921. In a fresh clone of it, `make signoff`
rebuilt the base to GDS and the ECO revision on the base's routed
database, and all four sign-off configurations ended with SIGNOFF PASS
(29, 29, 30 and 30 checks passed; the lock check had no locked copy
beside the fresh clone and passed in the working-tree runs signoff-10,
grade90-1, signoff-eco-5 and grade90-eco-1, which renewed
`runs/signoff.csv`). Every project check of both revisions passed, and
`make signoff` ended with status 0. `signoff run --release` then passed
on all four configurations, and `make views` built the hand-off views of
both revisions with a functional SDC for each grade
(`runs/release_1_2.rst`). The layouts are byte for byte those of the
working-tree runs. Later commits change only documents and records.
`signoff/pending` is empty: the clock plan's bound on gated against free
latency, which release 1.1 missed, holds at -0.015 ns.

Release 1.1 (commit 5fe03b9) is SIGNOFF PASS by the sign-off command in
both revisions (runs signoff-9 and signoff-eco-4), with one listed miss
of the project's own clock bound (+0.075 ns against 0.05 ns), which
release 1.2 closes.

Release 1.2 adds the 90 MHz grade with the function, the ports and every
cycle unchanged:

- The functional constraints take the core period from the grade, and
  four sign-off configurations judge each revision's one layout at both
  periods, each with its own grade's power goals and its workload run at
  its own period.
- Before any change, both 1.1 layouts were timed at 11.11 ns, and every
  class of paths that failed there is listed with its cause in
  `runs/grade_90mhz.rst`. Most were the repair's stopping point at
  12.12 ns and closed once synthesis and layout worked to 11.11 ns.
- The differential detector selects the first symbol's rounding constant
  after its products instead of zeroing their operands, at the same
  latency and with every register's content unchanged (`make
  front-equivalence` proves the unit equal to release 1.1).
- Every switching port keeps a buffer of its own and a held pin net, and
  the channelizer link's feedthrough sits between its two pins under the
  notch: +0.448 ns at 90 MHz, so the link would allow a period down to
  10.66 ns.
- The free leaves of `clk` that the tree clocks earliest are delayed one
  by one until the gated registers' mean latency lies just below the
  free ones'. This closes the clock plan's own bound that release 1.1
  left open: -0.015 ns at ss against 0.05 ns.
- The ECO stage runs again on the new base with the same rules; the
  cells that drive a clamped bit take the quadruple drive.
- Mutant 31 of the 1.1 draw, which had no test, changes soft bits in
  noisy bursts, and a new case beside the locked ones catches it (`make
  mutant-31-negative`).

Release 1.1 gated the clock for power, with the function, the ports and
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
- The ECO stage holds the base's clock wiring through its route. `make
  eco-check-clock-wires` compares every clock net's wires with the base
  and fails on any change but the ring clock leaf that takes the four new
  flops.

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
- Five mutants of the draw survive in both revisions (27 of 30 and 18 of 20
  caught, the bars met). Each has an assertion that fails on it in the
  project's own bench builds, which the sign-off command does not take.
  Mutant 31 of the 1.1 draw has a case of its own, which the sign-off
  command's bench does not run, because it takes twelve runs at most
  (`runs/mutants.rst`).
- At 90 MHz the bench runs reach 718 of 720 RTL lines: the branch of a
  cut burst that drops its slot (`rtl/hypothesis_control.sv`, lines 173
  and 174) is reached at 12.12 ns but not at 11.11 ns. The ring clock
  keeps its 100 ns in both, so the runs' ring and core events meet in
  other cycles; which run loses the branch was not traced. Both grades
  meet the coverage bar.
- The SRAM port assertions run in the project's RTL bench builds only. On
  the netlists the gates are covered by sign-off's gate-level runs of
  every bench run, not by these assertions.

The reliability depth is 28, the largest that the architecture allows. The
planned size was corrected after trial synthesis to about 25,300 cells at
that depth. The netlist of release 1.2, synthesized for 11.11 ns, has
27,209 cells without buffers and ties (release 1.1: 25,494 at 12.12 ns).
Nothing was padded. Cells by unit are in `runs/synthesis.rst`.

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
the bench at 90 MHz, and ends with a line of passed and failed steps.

`make signoff` rebuilds both revisions from a clean checkout, the base to
GDS and then the ECO on the base's routed database, runs the four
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
