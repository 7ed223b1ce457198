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
hypotheses and the burst limit.

![Final layout](doc/images/sova_layout.png)

The picture shows the final layout of run signoff-5 (drawn by
`scripts/layout_picture.tcl`, `make picture`). The north-east quarter of the
bounding box is left to the channelizer.

## Targets and results

Every figure below comes from the whole sign-off run run signoff-5 on commit
4274e7c (`runs/index.rst`), unless the row names another source. Paths
into and out of the SRAMs rest on their typical-only timing views with a
10% derate, so those parts of the slack are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup at ss 100C 1.60V | 12.12 ns, 0.3 ns uncertainty, 5% OCV | +0.476 ns worst slack (func, ss) | sign-off slack |
| Hold at ff and every corner | 50 ps uncertainty, 5% OCV | +0.126 ns worst slack (ff) | sign-off slack |
| Scan shift mode | 40 ns, both clocks | +2.243 ns setup slack (shift, ss; timing run on the same layout) | sign-off slack |
| Ring clock `ring_clk` | 100 ns, asynchronous | met (ring port budgets 45%) | sign-off slack, sdc |
| Channelizer link budget | 4.8 ns in and out | met | sign-off sdc, slack |
| Soft-bit stream budget | 6.0 ns in and out | met | sign-off sdc, slack |
| Burst of 256 symbols, 8 hypotheses | at most 2,400 cycles | 2,353 cycles | bench workload run |
| Static IR drop per rail | at most 3% | 0.34% (6.1 mV) | sign-off ir |
| Signal layers | met1 to met4, met5 power only | met | sign-off routing, floorplan check |
| Utilization on the L core at first placement | 44% | 44.5% | floorplan check |
| SRAM area | at least 1,926,000 um2 | 1,926,125 um2 | sign-off goals |
| Cells (planned about 36,000) | ceiling 72,000 | 25,298 logic cells | sign-off size |
| DRC and LVS | clean | 0 DRC markers, LVS clean (SRAMs as black boxes) | sign-off drc, lvs |
| ECO reserve on metric-difference-to-row paths | clamp delay + 0.5 ns | clamp 2.25 ns (c99222b) and 1.72 ns (4274e7c); the signed-off base keeps 4.20 ns placed and 3.23 ns routed, at least 2.75 ns needed | `make eco-trial`, `eco/README.rst` |

## Status

The block is signed off: run signoff-5, a `make signoff` from a fresh
clone of commit 4274e7c, ended with SIGNOFF PASS (30 checks passed; frozen,
rebuilt, levels and faults not applicable) and every project check passed:
the equivalence proof of the final netlist, the scan shift through all nine
chains, the four-state reset simulation, the floorplan and scan target
check, the power feed points and the clock report. No item is pending.
Later commits change only records and documents, the layout picture with
its make target, and the context of the ECO patch.

What sign-off does not cover, or covers with reservations:

- The SRAMs have typical-only timing views, so every path into or out of
  them is timed at all corners from that view with a 10% derate, and the
  SRAM part of slack, power and IR drop is an estimate.
- DRC and LVS take the SRAMs as black boxes. Metal fill is not inserted
  and the density rules were not run.
- The comparison of the final netlist with the RTL rests on random runs for
  182 of its 12,161 points, the register-exchange rows among them, because
  it pairs the bits of those two-dimensional arrays with other entries.
  They are listed under `[[retimed]]` in `signoff/sova.toml`, and the
  project's own equivalence proof (`make equivalence-final`) covers the
  whole netlist.
- Four mutants of the last draw survive (28 of 30 and 18 of 20 caught).
  Each is argued to change no port in any reachable state in
  `runs/mutants.rst`; the arguments rest on reasoning and monitors, not
  on proofs.
- The ECO revision has been synthesized, placed and simulated as a trial,
  but its layout, equivalence proof and sign-off are not built yet.

The RTL is frozen at commit 58b42e1. From here on an RTL change needs a
reason from a report, a review finding or a failing test. The frozen outline
is a die of 2972.52 um x 2341.92 um (bounding box 6,961,404 um2) with the
notch from (1486.26, 1172.32) to the north-east corner; the L-shaped core
is 5.111 mm2, and utilization on it at the first placement of the frozen
RTL is 44.5%. Sign-off measures its utilization on the bounding box and
reads 33.4%.

The reliability depth is 28, the largest that the architecture allows,
because the whole netlist at depth 20 had 22,860 cells against the
planned 36,000. At depth 28 it has 25,298 logic cells, about 30% below the
plan. The matched filter has constant taps, the branch metrics are
differential, and only entries 3 to 27 of each reliability row are
registers. Nothing was padded. Cells by unit are in `runs/synthesis.rst`.

The trellis loops were first committed plainly in a529c02. The
add-compare-select was then restructured; `make trace-compare` shows every
bench run equal to the reference RTL's port traces on every port and clock
edge, and `make loop-equivalence` proves both loop units equal to the
reference versions.

The functional ECO (a clamp of the metric difference at a programmable
ceiling) is prepared as `eco/clamp.patch` with its own bench and a trial
run; see `eco/README.rst`. The ECO revision's layout and sign-off are not
built yet.

## Building and checking

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, mutants and coverage checks, synthesis, the layout through
placement, the placed-design checks in both modes, the equivalence proof of
the placed netlist, the early sign-off, the floorplan and scan target
check, the four-state reset simulation, the trace comparison and the loop
proofs, and ends with a line of passed and failed steps.

`make signoff` rebuilds every result from a clean checkout to GDS, runs the
whole sign-off in both modes at every corner, and then the project's own
checks: the equivalence proof of the final netlist, the scan shift through
all nine chains, the four-state reset simulation, the floorplan check, the
power feed points and the clock report. `make views` writes the hand-off
views (GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC).

The project needs the installed sign-off command `signoff` (only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
the sky130A PDK in `$PDK_ROOT`, and the synthesis, layout, simulation and
equivalence programs named in `tools/README.rst`, which also says which of
them runs each step.

## Documents

- `doc/specification.rst`: the block specification
- `doc/interface.rst`: ports, ring fields and the outcome where requests meet
- `doc/design_review.rst`: the review findings and what covers them
- `runs/index.rst`: the runs table and a record of each run that decided something
- `eco/README.rst`: the functional ECO
