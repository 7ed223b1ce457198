..
   ----------------------------------------------------------------------
   release_1_3.rst
   Spare cells and the clamp ECO in metal only
   ----------------------------------------------------------------------

=============================================
Release 1.3: spare cells and metal-only ECO
=============================================

1 Change
========

Release 1.3 puts 851 spare cells and 180 tie cells into the base and
builds the ECO revision from them in metal only, so that a later approval
of the clamp costs the metal masks only. The spare groups, the mix and
the ECO's steps are specified in section 11 of the Block Specification.
Both revisions are signed off at 82.5 MHz and at 90 MHz from one layout
each, with the goals of release 1.2. Function, ports and every cycle stay
as in release 1.0, and release 1.2 stays buildable from commit 4f11921.

2 Trials before the base was frozen
===================================

The spare layout and the metal-only clamp were judged together, by
sign-off's timing, frozen and antenna checks alone (``--only``) on each
new base and ECO database, at 11.11 ns unless stated. The runs that
decided something are listed below, in order. Runs t1 to t9 are base
layouts, e1 to e5 ECO layouts on the base before them.

====  ==========================================  ==========================================================
Run   Change                                      Result
====  ==========================================  ==========================================================
t1    Spares placed, spare flop clocks open       constrained FAIL: "32 register clock pins have no clock";
                                                  setup +0.412 ns
t2    Spare flops on the clock before the tree    setup -0.471 ns, NCO to derotator (the tree changed)
t3    Spare flops join the nearest leaf buffer    clock slew FAIL, 157.6 ps at a spare flop's clock pin
      after the tree                              (limit 150 ps); setup +0.231 ns
t4    They join the leaf of the nearest free      timing PASS, setup +0.330 ns, hold +0.126 ns (+1.340 ns
      register                                    at 12.12 ns)
e1    Clamp kits dealt over the whole             frozen FAIL (the router's antenna cure added a buf_1 and
      reliability region                          changed fill); 395 pins over the slew limit (2.22 ns);
                                                  setup -5.494 ns; ceiling paths -13.59 ns at 12.12 ns, as
                                                  the spare flops' names fell outside the ring-field
                                                  exception; the clamp cost 7.2 ns
t5    Two kits at each state's delta registers    setup -0.675 ns, NCO to derotator: the routed tree put the
                                                  NCO bank 0.45 ns after the derotator bank
e2    Ceiling flops renamed, router's antenna     frozen FAIL on the clock tree (four renamed sinks, no
      cure left out                               exception yet)
t6    Repair aims 0.4 ns above zero               setup +0.482 ns, hold +0.124 ns
e3    ECO on t6, exception for the renamed flops  frozen PASS; setup -0.112 ns, delta to rows; slew FAIL,
                                                  0.893 ns on one clamped bit of a 243 um net; 82.5 MHz
                                                  slack PASS; the clamp cost 1.80 ns
t7    Kit's comparison node at drive 4            setup +0.480 ns, hold +0.125 ns
e4    Long clamped bits take a drive-8 buffer     frozen and timing PASS, setup +0.386 ns
t8    First whole sign-off of the base            antenna FAIL, 16 nets: the router counted 2,231 wires
                                                  beside the spare pin blockages, rested, and skipped its
                                                  antenna repair
t9    Blockages off the rails, route again after  antenna PASS; setup +0.480 ns, hold +0.124 ns
      their removal
e5    ECO on t9                                   frozen, antenna and timing PASS, setup +0.365 ns,
                                                  hold +0.124 ns
====  ==========================================  ==========================================================

The first trial showed the cause of the clamp's cost plainly: its cells
came from groups up to 545 um apart, and a drive-1 inverter drove 119 fF.
The clamp goes in at the registered delta, so its kits now stand at the
middle of each state's delta registers, where the clamp's outputs drive
the delta's fanout as the register did (median distance from a cell's
target 13 um). The comparison node, which drives six cells of the clamp,
took 0.41 ns at drive 2, and a 243 um clamped net took 0.89 ns of slew
behind an o21ai_4. Both were fixed inside the rules of the plan: the kit
holds that node at drive 4, and a clamped bit over 200 um takes a drive-8
buffer of the kits.

The base's own miss at t5 came from the clock tree, not from the spares'
cells: the NCO bank's gate hung below a loaded leaf buffer and its
registers were clocked 0.45 ns after the derotator bank's, on a path of
10.85 ns of logic. Repair after the tree saw the two banks level by its
estimate. A setup margin of 0.4 ns for repair made it size that path
(full adders at drive 2), and the base kept +0.48 ns at 11.11 ns in the
later builds.

The first whole sign-off of the spare base (t8) also failed sign-off's
DRC at one place: two mcons 0.18 um apart at the set pin of a ring-type
spare flop, read as one mcon longer than 0.17 um (ct.1_b). The blockage
over the flop's open output, 0.2 um around, had left the router one way
into the set pin, beside the cell's own contact. The blockages now reach
0.1 um around each open pin, which still keeps a new contact's met1 at
its spacing.

3 Metal-only ECO
================

The ECO stage (``eco/eco_layout.tcl``, Metric Difference Clamp ECO,
section 7.1) ran on the frozen base in 35 s with 8 threads. Its log gives
the steps and what each did.

.. code-block:: text

   ECO: 0 nets of the base flagged by the router's antenna check
   ECO: 184 clamp cells on spares, 1 clamped bits buffered, 79 delta loads moved to the clamps, 0 scan links kept on the registers
   ECO: 36098 nets keep their wires
   ECO: 273 nets to route
   ECO: 772 blockages keep the spacing of held clock wires with a non-default rule
   ECO: 36098 held nets routed as in the base
   ECO: 202 spares used

Each step fixed a fault of an earlier trial. The kits at the delta
registers took the clamp from 7.2 ns to 1.80 ns (e1 to e3). Renaming the
ceiling flops put them under the ring fields' exception, which the spare
names had missed (e1, -13.59 ns at 12.12 ns). Leaving out the router's
antenna cure kept every cell of the base (e1 failed the frozen check on a
buf_1 and three fill cells). The drive-4 comparison node and the buffer on
the long clamped bit closed the last setup and slew misses (e3). Holding
every untouched net kept the base's wiring: the stage compares each held
net with the base after the route, and ``make eco-check-held-wires``
compares every net of the final DEFs.

The 202 spares are the 184 clamp cells, the four ceiling flops with their
four load muxes, four near and four far ceiling buffers, one drive-8
buffer behind a clamped bit whose net spans 334 um, and one diode, which
the antenna check asked for on a clamped bit at a reader 105 um from the
nearest free diode.

4 Timing classes
================

The worst setup path of each class at ss in ``func`` is listed below for
both revisions at both periods (``make worst-paths`` and ``make
eco-worst-paths`` on the sign-off parasitics of runs signoff-12 and
signoff-eco-7), with release 1.2's figures (runs signoff-11, grade90-2,
signoff-eco-6 and grade90-eco-2) beside them. The class through the exit
value and the class from the ceiling field are new in this release.

=========================================  ===============  ===============  ===============  ===============
Class                                      Base 12.12 ns    Base 11.11 ns    ECO 12.12 ns     ECO 11.11 ns
=========================================  ===============  ===============  ===============  ===============
Metric difference to rows                  +3.262 (3.302)   +2.252 (2.292)   +1.509 (1.745)   +0.499 (0.735)
Metric difference through the exit value   +4.621           +3.611           +3.068           +2.058
Ceiling field into the core (bound 2 T)                                      +13.002          +10.982
Ring fields into the core (bound 2 T)      +19.736          +17.716          +13.002          +10.982
                                           (20.089)         (18.069)         (13.036)         (11.016)
CIC decimator                              +1.656 (1.414)   +0.646 (0.404)   +1.656           +0.646
Into the interpolator                      +1.648 (1.715)   +0.638 (0.705)   +1.648           +0.638
NCO to derotator                           +1.549 (1.429)   +0.539 (0.419)   +1.549           +0.539
Derotator to filter                        +1.547 (1.386)   +0.537 (0.376)   +1.547           +0.537
Filter to detector                         +1.605 (1.485)   +0.595 (0.475)   +1.605           +0.595
Trellis to survivor word                   +1.872 (1.646)   +0.862 (0.636)   +1.870           +0.860
Trellis loop                               +2.284 (2.327)   +1.274 (1.317)   +2.284           +1.274
SRAM read to register                      +3.974 (4.003)   +3.469 (3.498)   +3.966           +3.461
Register to SRAM                           +2.993 (2.921)   +1.983 (1.911)   +2.987           +1.977
Channelizer link in                        +1.747 (2.399)   +0.737 (1.389)   +1.746           +0.736
``chan_first`` to ``chan_ready``           +1.497 (1.458)   +0.487 (0.448)   +1.497           +0.487
Soft stream out                            +3.924 (4.073)   +2.914 (3.063)   +3.926           +2.916
``soft_ready`` in                          +2.597 (2.215)   +1.587 (1.205)   +2.595           +1.585
All paths                                  +1.497 (1.386)   +0.487 (0.376)   +1.497 (1.386)   +0.487 (0.376)
=========================================  ===============  ===============  ===============  ===============

The clamp built from spares costs 1.753 ns on the paths from the metric
difference into the rows, against 1.557 ns for the placed clamp of 1.2,
and 1.553 ns on the paths through the exit value. In the delivered ECO it
leaves +0.499 ns at 11.11 ns on the rows, where the placed clamp left
+0.735 ns, and +2.058 ns through the exit value. The reserve of the
Block Specification, section 8.2 (the clamp's delay plus 0.5 ns kept by
the base) holds at 12.12 ns and misses by 0.001 ns at 11.11 ns: the base keeps
2.252 ns there against 1.753 + 0.5 = 2.253 ns. Both revisions close at
both periods, the ECO's worst path is the base's (the link), and the
ceiling field keeps +10.982 ns within its bound of two core periods.

The classes of the base moved by up to 0.16 ns against 1.2, in both
directions, with the new tree and the setup margin of repair; the
channelizer link's input class lost 0.65 ns and keeps +0.737 ns.

Hold is +0.135 ns in the base and +0.134 ns in the ECO revision at ff.
The clock report found no fault at any corner, mode or period: the mean
latency of the gated registers of ``clk`` lies +0.014 ns after the free
ones at ss (-0.003 tt, -0.001 ff) against the bound of 0.05 ns.
Sign-off's clock skew figure reads 0.94 ns (0.33 ns in 1.2), with its
clock checks passed; it was not traced to a register pair.

5 Power
=======

The workload power at tt (sign-off's ``power_mw``, 5 mW assumed for each
SRAM) is listed below. The SRAM share rests on their typical-only views
and is an estimate.

============================  =============  =============  =============  =============
Figure                        Base 82.5 MHz  Base 90 MHz    ECO 82.5 MHz   ECO 90 MHz
============================  =============  =============  =============  =============
Workload power (goal)         69.19 (75)     71.70 (78.2)   69.20 (75)     71.71 (78.2)
Standard cells (goal)         22.61 (25.0)   24.56 (27.3)   22.63 (25.0)   24.58 (27.3)
Clock power                   5.42           5.90           5.42           5.90
Leakage                       0.109          0.109          0.109          0.109
Release 1.2, workload power   69.31          71.83          69.33          71.84
============================  =============  =============  =============  =============

The spares leak 3.9 nW by the Liberty tables, too little to show. The
clock pins of the 32 spare flops are inside the clock power, which fell
against 1.2 with the rebuilt tree; they were not separated.

6 Spares used and left
======================

``make eco-check-spares`` counts the spares of both final DEFs and
compares them with the ECO's change list. Its table is copied below.
Types that the ECO did not use are summed on one line.

.. code-block:: text

                                 block           reliability groups
     master                 total  used  left     total  used  left
     a21oi_1                   41    16    25        35    16    19
     a21oi_4                   25     8    17        19     8    11
     a22oi_1                   25     8    17        19     8    11
     buf_4                     17     4    13         3     0     3
     buf_8                     16     5    11        16     5    11
     diode_2                   44     1    43        16     0    16
     inv_1                     89    40    49        83    40    43
     inv_2                     41    16    25        35    16    19
     mux2_1                    17     4    13         3     0     3
     nand2_1                   57    24    33        51    24    27
     nand2_4                   57    24    33        51    24    27
     nor2_1                    25     8    17        19     8    11
     nor2_4                    25     8    17        19     8    11
     o21ai_1                   25     8    17        19     8    11
     o21ai_4                   41    16    25        35    16    19
     o22ai_1                   25     8    17        19     8    11
     sdfstp_1                   8     4     4         -     -     -
     28 masters unused        273     0   273        83     0    83
     all                      851   202   649       525   189   336
   PASS  half_block: every master keeps at least half its spares over the block
   PASS  half_reliability: every master keeps at least half its spares in the reliability groups

The tightest types keep 11 of 19 in the reliability region. Four of the
eight ring-type flops stay free for a later ring fix.

7 Sign-off
==========

The release commit is dd40105. Its code equals that of the working-tree
runs signoff-12, grade90-3, signoff-eco-7 and grade90-eco-3, which renewed
``runs/signoff.csv`` (the base's run at 82.5 MHz had its routing check
stopped by the machine's memory limit while four sign-off runs shared the
machine, and was run again alone on the same layout). In a fresh clone of
dd40105, ``make signoff`` took 57 minutes, rebuilt the base to GDS with
its spares and the ECO revision in metal only, and ended with status 0.
The layouts are byte for byte those of the working-tree runs (the DEFs
agree but for their header). The verdicts are listed below.

==================  =======================  ===================  ===================
Configuration       ``make signoff``         Run                  ``--release``
==================  =======================  ===================  ===================
Base, 82.5 MHz      SIGNOFF PASS, 29 passed  signoff-13           PASS
Base, 90 MHz        SIGNOFF PASS, 29 passed  grade90-4            PASS
ECO, 82.5 MHz       SIGNOFF PASS, 30 passed  signoff-eco-8        PASS
ECO, 90 MHz         SIGNOFF PASS, 30 passed  grade90-eco-4        PASS
==================  =======================  ===================  ===================

Not applicable in the fresh clone: lock (no locked copy beside it; it
passed in the working-tree runs), rebuilt, levels and faults, and frozen
for the base. Every project check passed: the final-netlist proof, scan
shift through all nine chains, the four-state run, the floorplan check,
the power feed points, the clock report at every corner, mode and
period, the worst paths equal to sign-off's, the gate, soft-write, port
and window proofs, the proof of the branch metrics against release 1.1,
and the ECO's ten checks (spares, leaves, clock wires, held wires,
chains and scan shift, equivalence, four-state run, feed points,
floorplan, ceiling runs). ``signoff run --release`` then ran on each
configuration with its own output folder, the two base runs while
``make signoff`` was still running its later checks.

``make views`` in the same clone wrote both revisions' views into
``build/handoff/base`` and ``build/handoff/eco``, 15 files each with a
manifest, from a clean tree of commit dd40105, in 12 minutes. Each
hand-off SDC read cleanly into a fresh timer at every corner, and its port
slacks agreed with the original constraints within 5.06 ps at worst,
inside the allowance of each check (82 ports, 18 checks, all passed). The
first lines of the base manifest are listed below (hashes cut short).

.. code-block:: text

   file      bytes      sha256            revision  commit
   sova.def  85130441   728efe464ee07669  base      dd40105
   sova.gds  113257058  183d0c967fd73230  base      dd40105
   sova.lef  50237      b7fe6a0561be21bc  base      dd40105
   sova.odb  190392213  5e6154542d0d9943  base      dd40105


The release run of the ECO revision at 90 MHz (grade90-eco-4, with
``--release``) read as below (excerpt).

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 95 s
   PASS  frozen       7 of 7 items passed, 180 s
   PASS  slack        45 of 45 items passed, 206 s
   PASS  lvs          12 of 12 items passed, 645 s
   PASS  drc          3 of 3 items passed, 1009 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sova_eco_90mhz: 30 passed; not applicable: lock, rebuilt, levels, faults

The frozen check of the ECO configurations, with base layers kept, read
as below (run signoff-eco-7). Its figures count the four renamed ceiling
flops as four cells removed and four added, which the exception covers:
they keep cell, place and clock leaf.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 204 s
           note: clock_tree: frozen.except allows 8 changes
   figures: cells_added 4, cells_moved 0, cells_removed 4, cells_resized 0, nets_rerouted 273

The ECO's own checks read as below (excerpts).

.. code-block:: text

   PASS  held_wiring: 36323 nets compared (36321 nets, 2 special), every one wired as in the base
   PASS  clock_wiring: 568 clock nets keep all 11652 wire segments and 12463 vias of the base, with their widths and rules
   PASS  ring_leaf: clknet_leaf_2_ring_clk at the ring's head takes no new sinks
   PASS  leaf_net: the ceiling flops are sinks of clknet_leaf_2_ring_clk with u_config_ring.chain[187], driven by clkbuf_leaf_2_ring_clk, in both layouts
   PASS  ring_chain: chain 8 is 193 + 4 = 197 long, ... ahead of u_config_ring.chain[187]
   PASS  chain 8 (ring_clk): length 197, pattern after 197 shifts, 0 output and 0 cell mismatches, 0 cells not toggled
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

8 Failed or unchecked
=====================

- The base's first whole run (t8) failed sign-off's antenna check and, at
  its first DRC, one mcon rule (section 2); both were fixed in the flow.
- The base's sign-off run at 82.5 MHz in the working tree lost its
  routing check to the machine's memory limit (the router was killed
  while four sign-off runs shared the machine) and was run again alone
  with the same layout (SIGNOFF PASS, 29 passed).
- The clamp's reserve (Block Specification, section 8.2) misses by
  0.001 ns at 11.11 ns (section 4); it is not among the specification's
  limits, and both revisions close.
- The utilization at first placement reads 44.55% (spares left out),
  where release 1.2 read 44.89%: the floorplan step's timing repair takes
  the setup margin of 0.4 ns too and sizes cells differently. The target
  of 44% holds.
- The spare count is 851 against the plan's about 700 to 800, because
  the review (R-1, R-2) asked for three of each general type in the
  reliability region and for muxes, buffers and diodes at the ring's head.
- The stuck-at faults inside the unused spares, and of the spare flops
  outside the chains, are untestable by design. No capture patterns were
  generated.
- The router's own antenna check flags no net of the base; the ECO took
  one diode spare 105 um from its pin, which passed sign-off's antenna
  check, but a diode that far from its gate is a weak cure.
- Sign-off's clock skew figure (0.94 ns) was not traced.
- DRC and LVS take the SRAMs as black boxes, density was not checked, and
  the SRAM views are typical only (estimates), as in release 1.2.
