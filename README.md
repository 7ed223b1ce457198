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

The picture shows the final layout of the base in release 1.7, which
keeps the layout of release 1.5 (drawn by
`scripts/layout_picture.tcl`, `make picture`). The north-east quarter of the
bounding box is left to the channelizer. The picture below shows the ECO
revision's rerouted wires over the spare cells (yellow) in the trellis and
reliability region (`scripts/eco_picture.tcl`, `make eco-picture`).

![ECO wires over the spares](doc/images/sova_eco_wires.png)

The picture below frames the whole die. Each leaf driver of `clk` carries a
ring and each clock gate a square, coloured by the mean insertion delay of
its registers at ss in bins of 0.05 ns back from the latest leaf, as its
legend in the notch gives (`scripts/clock_tree_picture.tcl`, `make
clock-picture`, on the parasitics of the release run).

![Clock tree of clk by insertion delay](doc/images/sova_clock_tree.png)

## Targets and results

This is release 1.7, commit b34ca0c: release 1.6 with three corrected
statements of the documents and the shift and reset case's inputs kept
under `tests/cases`. The layout is that of release 1.5. The synthesized
netlist and the final DEF and netlist of both revisions are byte for byte
those of release 1.6's release clone. Each revision is laid out once and
signed off at 12.12 ns (82.5 MHz) and 11.11 ns (90 MHz). Every figure
below comes from the runs made in a fresh clone of commit 58a1905 beside
the locked copy (`runs/release_1_7.rst`): runs signoff-17 (base, 82.5
MHz), grade90-8 (base, 90 MHz), signoff-eco-12 (ECO, 82.5 MHz) and
grade90-eco-8 (ECO, 90 MHz), unless the row names another source. Paths
into and out of the SRAMs rest on their typical-only timing views with a
10% derate, so those parts of the slack, and the SRAM share of power and
IR drop, are estimates.

| Target | Specification | Base, 82.5 MHz | Base, 90 MHz | ECO, 82.5 MHz | ECO, 90 MHz |
|---|---|---|---|---|---|
| Core clock `clk`, setup at ss 100C 1.60V | 12.12 ns or 11.11 ns, 0.3 ns uncertainty, 5% OCV | +1.496 ns | +0.486 ns | +1.496 ns | +0.486 ns |
| Hold at every corner | 50 ps uncertainty, 5% OCV | +0.110 ns (ff) | +0.110 ns (ff) | +0.110 ns (ff) | +0.110 ns (ff) |
| Clock gate enables, every corner in `func` | met | met | met | met | met |
| Scan shift mode | 40 ns, both clocks | +2.976 ns (ss) | +2.976 ns (ss) | +2.976 ns (ss) | +2.976 ns (ss) |
| Ring clock `ring_clk` | 100 ns, asynchronous | met | met | met | met |
| Channelizer link, `chan_first` to `chan_ready` | 4.8 ns outside on each side; +0.3 ns at 90 MHz | +1.496 ns | +0.486 ns | +1.496 ns | +0.486 ns |
| Soft-bit stream budget | 6.0 ns in and out | met | met | met | met |
| Ring ports | 45% of 100 ns | met | met | met | met |
| Burst of 256 symbols, 8 hypotheses | at most 2,400 cycles | 2,353 cycles | 2,353 cycles | 2,353 cycles | 2,353 cycles |
| Workload power at tt (`power_mw`, 40 mW assumed for the SRAMs) | at most 75 mW (82.5 MHz), 78.2 mW (90 MHz) | 69.55 mW | 72.08 mW | 69.56 mW | 72.09 mW |
| Standard-cell power (`power_mw` less `macro_power_mw`) | at most 25.0 mW (82.5 MHz), 27.3 mW (90 MHz) | 22.97 mW | 24.95 mW | 22.99 mW | 24.97 mW |
| Static IR drop per rail | at most 3% | 0.24% | 0.25% | 0.24% | 0.25% |
| Signal layers | met1 to met4, met5 power only | met | met | met | met |
| Outline | L, die area at most 6,961,405 um2 | 6,961,404 um2 (2972.52 um x 2341.92 um) | same | same, frozen | same |
| Utilization on the L core at first placement | 44% | 44.55% (floorplan check, spares left out) | same layout | not placed again | same layout |
| SRAM area | at least 1,926,000 um2 | 1,926,125 um2 | same | same | same |
| Cells | about 25,300 planned, at most 51,000 | 27,209 cells, buffers, ties and spares aside | same layout | 26,266 cells in the patched netlist | same layout |
| Spare cells (ECO provision, not counted above) | about 700 to 800 planned | 851 spares and 180 tie cells | same layout | 201 used, at least half of every type free | same layout |
| ECO change | metal only: mcon, met1 to met4, vias | | | sign-off's frozen check with base layers: PASS, no cell added, moved, removed or resized (four spares renamed) | same layout |
| Clock tree and its wiring | unchanged by the ECO | | | 563 clock nets keep their loads, every sink kept | same layout |
| Clamp's reserve on the delta paths (own report, Block Specification 8.2) | base slack at least the clamp's cost plus 0.5 ns | holds by 2.52 ns (rows) | holds by 1.51 ns (rows) | clamp costs 1.745 ns (rows) | same layout |
| Global skew of `clk` over its registers (own check, sign-off's measure) | 0.33 ns at ss, 0.18 at tt, 0.12 at ff | 0.184 / 0.122 / 0.090 ns | same layout | 0.185 / 0.123 / 0.090 ns | same layout |
| Gated against free mean latency of `clk` (own check) | 0.05 ns or less at every corner | +0.011 ns (ss), -0.010 (tt), -0.004 (ff) | same layout | +0.012 ns (ss) | same layout |
| SRAM clock pin against its read-data registers (own check) | 2% of the period | +0.168 ns (ss) | same layout | +0.168 ns (ss) | same layout |
| DRC and LVS | clean | 0, clean (SRAMs as black boxes) | same layout | 0, clean (SRAMs as black boxes) | same layout |

The clamp's classes at 11.11 ns: the base keeps +3.752 ns on the paths
into the rows (1.4: +2.161 ns) and +3.913 ns through the exit value, and
the ECO revision +2.007 ns and +2.526 ns (1.4: +0.231 and +2.125 ns). The
clamp costs 1.745 ns on the rows, so the reserve holds by 1.507 ns at
11.11 ns (1.4: missed by 0.269 ns) and by 2.517 ns at 12.12 ns. The
ceiling field reaches the core with +12.619 ns against a bound of
22.22 ns. Every clock figure of the Block Specification, section 10.5,
keeps at least 24% of its bound at every corner, mode and period in both
revisions, so none is within 10%. These equal release 1.5's figures, whose
record derives them (`runs/release_1_5.rst`, sections 2 to 4). The
standard-cell power at 90 MHz, 24.95 mW in the base and 24.97 mW in the
ECO revision against 27.3 mW, keeps 8.5% of its goal; it rose by 0.28 mW
with the stronger delta paths and the sized tree.

Release 1.6 is commit 81b3bbe and stays buildable from it. It was
signed off in runs signoff-16, grade90-7, signoff-eco-11 and
grade90-eco-7 with the same layouts and figures as release 1.7. It made
every functional assertion rest from a scan shift to the next core reset
(Block Specification, section 6.4), added the shift and reset case,
narrowed the ECO's frozen exception to the four spares that become
`chain[188]` to `chain[191]`, and corrected the documents on the
traceback of an odd N, the beat spacing, the search start after a cut, a
stopped `ring_clk`, ring writes in a core reset and the Doppler range of
an error-free decode (`runs/release_1_6.rst`).

Release 1.5 is commit 1391c8f and stays buildable from it. It was
signed off in runs signoff-15, grade90-6, signoff-eco-10 and
grade90-eco-6 with the same layouts and figures as release 1.7, and its
frozen check excused the whole ring spare group. Release 1.4 is commit
c4b9691 and stays buildable from it. It was signed off at both grades in
runs signoff-14, grade90-5, signoff-eco-9 and grade90-eco-5: setup
+1.492 and +0.482 ns in the base and +1.241 and +0.231 ns in the ECO
revision, hold +0.114 ns, 69.3 and 71.8 mW of workload power, and the
clamp's reserve missed by 0.269 ns at 11.11 ns.
Release 1.3 is commit dd40105, release 1.2 commit 4f11921, release 1.1
commit 5fe03b9 and release 1.0 commit d2fc233.

## Status

Release 1.7 is commit b34ca0c. In a fresh clone of 58a1905 beside the
locked copy, `make signoff SIGNOFF_FLAGS=--record` rebuilt the base to GDS
with its spares and the ECO revision in metal only on the base's routed
database; all four sign-off configurations ended with SIGNOFF PASS (29,
29, 30 and 30 checks passed, the lock check among them), every project
check of both revisions passed, and the target ended with status 0 after
100 minutes. The figures equal release 1.6's, so `runs/signoff.csv` is
unchanged. In that clone at b34ca0c `signoff run --release` then passed on
all four configurations (30, 30, 31 and 31 checks passed, the lock and
record checks among them), and `make views` built the hand-off views of
both revisions, whose SDC checks agreed within 7.70 ps. `signoff/pending`
is empty.

The commits after release 1.7 change documents only. The Test cases
README under `tests/cases` is the renewed locked copy, which leaves each
folder with a README of its own to the generator that its README names,
and the folder `shift_reset` describes its case. The lock check, run
alone on all four configurations of the later tree, passed. The same
check fails on release 1.7's tree, which holds the earlier copy of that
README. No layout or full sign-off run was made for this change, so the
verdicts and figures above are those of release 1.7 (`runs/index.rst`,
section 2).

Release 1.7 changes the following (`runs/release_1_7.rst`):

- The Block Specification, section 4.3, gives the header of an odd N
  H - 1 cycles after the sum of the spans, since each traceback waits for
  the one before; section 3.11 gives the Doppler range in which the
  matching hypothesis scores below every hypothesis 5,000 or more away in
  Doppler, and says that nearer ±8,000 such a hypothesis can win on a few
  bursts in a hundred and its soft bits are then sent.
- The ECO note lets the ceiling change under a hold or in a core reset,
  as the Interface Specification, section 5.3, lets every ring field.
- The shift and reset case's inputs stand in `tests/cases/shift_reset`,
  written there by `tests/shift_reset/gen_case.py`, in the base and in the
  ECO revision's patched copy.

The layout, from release 1.5, holds the clamp's reserve and gives the
clock bounds room at their cause (Block Specification, sections 8.2, 10.4
and 10.5, and `runs/release_1_5.rst`):

- Repair after the tree works against a maximum delay of the period less
  the reserve, 11.11 - (1.930 + 0.5) = 8.68 ns, on every path from the
  delta registers into the rows and the survivor word. The bound keeps
  clock latency at both ends, so its slack is the period's slack less
  the reserve. It lives in the flow alone (`flow/clamp_reserve.tcl`);
  sign-off's and the hand-off constraints keep the full period.
- The routed trim ends with a step finer than the offset bound: each cell
  of the tree of `clk` may take another size, one cell at a time, in two
  rounds, where the skew at ss and ff and the gated-less-free mean come
  nearer their bounds. It times the layout on parasitics that OpenROAD
  extracts with sign-off's rules of each corner, which reproduce
  sign-off's skew to the picosecond; the router's own extraction read it
  0.06 ns short.
- The ring's spare flops stay on the leaves where the tree's build
  clusters them, and `ring_clk` spreads 0.024 ns at ss (1.4: 0.080 ns).
  The ECO's ceiling flops are sinks of a `ring_clk` leaf of the base, and
  sign-off times their hold into `chain[187]`.
- The ECO is rebuilt on the new base with the rules of release 1.4. Its
  two antenna faults are cured by met4 bridges 2.7 and 3.3 um from the
  gates, and no diode spare is used.

What is open or covered with reservations:

- The trim's own figures read lower than sign-off's after each round of
  sizing (by up to 0.046 ns at ss after the first), because the sized
  cells' nets are routed again after the sizes are judged. The second
  round's change is judged by the clock report alone.
- The control layout of `make clock-report-negative`, which is judged on
  wires estimated from the placement, reads a skew of 0.296 ns against
  0.33 ns; sign-off's extraction reads 0.184 ns on the same layout.
- The SRAMs have typical-only views, which charge every clock edge whatever
  the select does, so the SRAM share of power, and of slack and IR drop,
  is an estimate.
- DRC and LVS take the SRAMs as black boxes. Metal fill is not inserted and
  the density rules were not run; fill is left to chip integration
  (`doc/integration.rst`).
- Sign-off's comparison of the final netlist with the RTL proves the next
  states of 3,767 of 3,951 registers and rests on random runs for the
  rest. The project's own proof (`make equivalence-final`) covers the
  whole netlist.
- The stuck-at faults inside the unused spares and of the spare flops,
  which stay out of the scan chains, are untestable by design.
- Five mutants of the draw survive in both revisions (27 of 30 and 18 of 20
  caught, the bars met), each answered by an assertion in the project's own
  bench builds. Sign-off's bench takes twelve runs at most, so the
  mutant-31 case and the two dropping-cut cases stay outside it
  (`runs/mutants.rst`, `runs/carried_1_3.rst`).
- Sign-off's bench reaches 740 of 750 RTL lines at 12.12 ns and 738 at
  11.11 ns. The five flags that mark a shift are set only by the case
  `shift_reset` (`make bench-shift-reset`), and the two lines of a cut
  burst that drops its slot at 11.11 ns only by the case `cut_drop_hold`
  (`make bench-cut-drop-hold`). Sign-off's bench list of twelve runs can
  take neither.
- The RTL has no scan chains, so the shift of the case `shift_reset` opens
  the clock gates but scrambles no register. The mended assertions are
  judged after a shift on a consistent state only. The tail check gated
  by the reset alone fires after the shift only for shift delays of 144 to
  149 cycles, so the negative run rests on the cycle timing of the search.
- The SRAM port assertions run in the project's RTL bench builds only.
- The Doppler range in which the matching hypothesis wins (Block
  Specification, section 3.11) rests on random noise-free bursts of the
  reference model, not on a bound.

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
the bench at 90 MHz, the dropping-cut runs, the cut-under-hold case and
the shift-and-reset case, each with its negative run, and ends with a
line of passed and failed steps.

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
- `runs/release_1_4.rst`: release 1.4, the clock tree's trace, trials and figures, the repair margin, the clamp's reserve, the ECO's antenna cure and the testbench's hold rule, with excerpts of the sign-off reports
- `runs/release_1_7.rst`: release 1.7, the document corrections and the shift and reset case's folder, with the sign-off verdicts
- `runs/release_1_6.rst`: release 1.6, the assertions after a scan shift and their case, the ECO's narrowed frozen exception and the document corrections, with the sign-off verdicts
- `runs/release_1_5.rst`: release 1.5, the clamp's reserve held by repair, the sized clock trim and its trials, the ring spares, with the clock figures' margins and excerpts of the sign-off reports
- `runs/carried_1_3.rst`: the items carried from release 1.2 (coverage at 90 MHz, mutant 31, the link's load)
