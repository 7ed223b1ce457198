..
   ----------------------------------------------------------------------
   release_1_5.rst
   Clamp reserve held by repair, clock bounds with room
   ----------------------------------------------------------------------

===============================================================
Release 1.5: the clamp's reserve and clock bounds with room
===============================================================

1 Change
========

Release 1.5 builds the clamp's reserve of the Block Specification,
section 8.2, into the base by timing repair, trims the routed clock tree
of ``clk`` by cell sizes on an extraction that matches sign-off's, and
leaves the ring's spare flops where the tree's build clusters them. The
metal-only ECO is rebuilt on the new base with the rules of release 1.4.
The function and the testbench do not change: ``git diff c4b9691 --
rtl/ tb/ tests/cases/`` is empty. Release 1.4 stays buildable from commit
c4b9691.

Trials r1 to r5 below are base layouts built to GDS with the ECO on each,
timed by sign-off's timing checks alone at 11.11 ns (``--only timing``),
with the clock report and the worst paths on those runs' parasitics. The
release figures come from ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit bc7d40b beside the locked copy, whose base DEF is
byte for byte that of r5.

2 The clamp's reserve
=====================

The ECO's clamp sits in series with every path from the delta registers
into the reliability rows and, through the exit value, into the survivor
word. Release 1.4 kept 2.161 ns on the paths into the rows at 11.11 ns,
0.269 ns short of the clamp's cost of 1.930 ns plus 0.5 ns, because repair
knew nothing of the clamp and left the delta registers at drive 1, which
the ECO cannot resize.

Repair after the tree now works against a maximum delay of the period
less the reserve on those paths, set in ``flow/clamp_reserve.tcl``::

    bound = 11.11 - (1.930 + 0.5) = 8.68 ns

The cost is the largest measured on a routed layout (release 1.4), 0.5 ns
is the reserve, and 11.11 ns is the period for which the one layout is
built, so the reserve holds at 12.12 ns with 1.01 ns more. Without
``-ignore_clock_latency`` the bound is timed like the period: the launch
latency is in the arrival and the capture latency, the uncertainty, the
reconvergence credit and the setup time are in the required time. Its
slack is therefore the period's slack less 2.43 ns, which one path of the
release 1.4 base shows (5.681 ns against the period, 3.251 ns against the
bound). Repair's margin of 0.4 ns applies on top. The bound stays out of
sign-off's and the hand-off constraints, which keep the full period on
these paths, because the reserve is the project's provision for its own
ECO and no constraint of the block's user. The flow's stage constraint
files from the tree on carry it, since each stage writes what it read,
and no sign-off or hand-off step reads them: sign-off reads the committed
SDC, the ECO stage copies it, and the hand-off SDC is written from it.

The clamp classes are listed below, with release 1.4 in brackets. The
clamp's cost is the base's slack less the ECO's, and the reserve holds
where the base's slack exceeds the cost plus 0.5 ns.

=========================================  =================  =================  =================  =================
Class                                      Base 12.12 ns      Base 11.11 ns      ECO 12.12 ns       ECO 11.11 ns
=========================================  =================  =================  =================  =================
Metric difference to rows                  +4.762 (3.171)     +3.752 (2.161)     +3.017 (1.241)     +2.007 (0.231)
Metric difference through the exit value   +4.923 (4.409)     +3.913 (3.399)     +3.536 (3.135)     +2.526 (2.125)
Ceiling field into the core (bound 2 T)                                          +14.639 (12.730)   +12.619 (10.710)
=========================================  =================  =================  =================  =================

=========================================  ===============  ===============
Reserve at 11.11 ns                        Release 1.4      Release 1.5
=========================================  ===============  ===============
Clamp's cost on the rows                   1.930            1.745
Reserve on the rows (cost plus 0.5)        misses by 0.269  holds by 1.507
Clamp's cost through the exit value        1.274            1.387
Reserve through the exit value             holds by 1.625   holds by 2.026
=========================================  ===============  ===============

The worst clamp path of the ECO still starts at ``u_acs_array.delta[23]``,
a register of drive 1 (0.791 ns from clock to output). Repair gave three
more delta registers a stronger drive (16 of 48 at drive 2 or 4, against
13 in release 1.4) and raised the base's slack on the rows by 1.591 ns,
and the clamp, which the ECO puts behind those registers, costs 1.745 ns
on the rows against 1.930 ns. Trial a1 of release 1.4 (the period less
2.3 ns) kept the rows at +3.592 ns; the released bound keeps +3.752 ns.
The signed-off layout holds the reserve with 1.507 ns to spare at
11.11 ns, so no further attempt was made.

3 Timing classes
================

The worst setup path of each class at ss in ``func`` is listed below for
both revisions at both periods (``make worst-paths`` and ``make
eco-worst-paths`` on the parasitics of the release run), with release
1.4's figures in brackets.

=========================================  =================  =================  =================  =================
Class                                      Base 12.12 ns      Base 11.11 ns      ECO 12.12 ns       ECO 11.11 ns
=========================================  =================  =================  =================  =================
CIC decimator                              +1.709 (1.669)     +0.699 (0.659)     +1.709 (1.669)     +0.699 (0.659)
Into the interpolator                      +1.712 (1.796)     +0.702 (0.786)     +1.712 (1.796)     +0.702 (0.786)
NCO to derotator                           +1.530 (1.492)     +0.520 (0.482)     +1.530 (1.492)     +0.520 (0.482)
Derotator to filter                        +1.664 (1.589)     +0.654 (0.579)     +1.664 (1.589)     +0.654 (0.579)
Filter to detector                         +1.612 (1.517)     +0.602 (0.507)     +1.613 (1.518)     +0.603 (0.508)
Trellis to survivor word                   +1.683 (1.822)     +0.673 (0.812)     +1.677 (1.808)     +0.667 (0.798)
Trellis loop                               +2.343 (2.190)     +1.333 (1.180)     +2.350 (2.171)     +1.340 (1.161)
SRAM read to register                      +3.927 (4.022)     +3.422 (3.517)     +3.928 (4.022)     +3.423 (3.517)
Register to SRAM                           +2.808 (2.773)     +1.798 (1.763)     +2.805 (2.771)     +1.795 (1.761)
Channelizer link in                        +2.564 (2.092)     +1.554 (1.082)     +2.563 (2.093)     +1.553 (1.083)
``chan_first`` to ``chan_ready``           +1.496 (1.496)     +0.486 (0.486)     +1.496 (1.496)     +0.486 (0.486)
Soft stream out                            +3.924 (3.954)     +2.914 (2.944)     +3.924 (3.954)     +2.914 (2.944)
``soft_ready`` in                          +2.619 (2.336)     +1.609 (1.326)     +2.620 (2.336)     +1.610 (1.326)
Ring fields into the core (bound 2 T)      +19.786 (19.734)   +17.766 (17.714)   +14.639 (12.730)   +12.619 (10.710)
All paths                                  +1.496 (1.492)     +0.486 (0.482)     +1.496 (1.241)     +0.486 (0.231)
=========================================  =================  =================  =================  =================

The worst path of both revisions at both periods is the channelizer
link, ``chan_first`` to ``chan_ready``, whose budget is set outside the
block; its slack is that of release 1.4. Hold is +0.110 ns in both
revisions at ff (1.4: +0.114 and +0.115 ns), and shift keeps +2.976 ns at
ss.

4 Clock tree
============

4.1 Cause
---------

Release 1.4 held two of its clock bounds by 3 and 8 ps: the gated less
free mean of ``clk`` at ss (+0.047 ns against 0.05 ns) and the skew at ff
(0.112 ns against 0.12 ns). The step that mends them after routing delayed
a register leaf by a whole buffer stage, about 0.2 ns at ss, four times
the offset bound, and it refused any leaf whose latest register would
pass the tree's latest, so it delayed two leaves in release 1.4 and none
to three here. The figures were left where the routed wires put them.

4.2 Fix
-------

The routed trim now ends with a finer step. Every cell of the tree of
``clk`` may take another size of its own kind (inverters, buffers and the
clock gates, the SRAM port gates aside), one cell at a time, where the
skew at ss and ff and the gated less free mean at ss, each over its
bound, fall in the sum of their fourth powers. A size moves the registers
below it by 0.01 to 0.05 ns. Sizes that slow the slew at a load past
0.16 ns, or that push an SRAM clock pin later behind its read-data
registers, are refused. The changed nets are routed again, and a second
round runs on the new routing.

The first attempt (r2) timed the sizes on the router's own extraction.
It read the skew well inside its bounds, but sign-off measured worse skew
at tt and ff and a mean 0.04 ns past zero the other way. With sign-off's
rules of each corner the gap narrowed (r3); the router's extraction still
gave the clock nets about a quarter more capacitance than OpenROAD's on
the same rules, and read the skew 0.06 ns short at ss. The trim therefore
has OpenROAD extract the routed DEF with the kit's rules of each corner
and contact resistances (``flow/clock_extract.tcl``). Its figures before
sizing then equal sign-off's to the picosecond (r4), and a second round
takes up the change that routing the sized cells brings (r5).

=====  ==========================================  =======================  ================================  ====================
Run    Change                                      Skew ss / tt / ff (ns)   Gated less free ss / tt / ff      Result
=====  ==========================================  =======================  ================================  ====================
r1     Reserve in repair, ring spares left in      0.287 / 0.138 / 0.111    +0.045 / +0.007 / +0.008          offset holds by 5 ps
       the tree; 1.4's trim
r2     r1 with the sizing on the router's          0.271 / 0.170 / 0.119    -0.041 / -0.046 / -0.032          tt and ff skew worse,
       extraction                                                                                             offset overshoots
r3     r2 on sign-off's rules of each corner       0.245 / 0.156 / 0.108    -0.011 / -0.026 / -0.017          ff skew within 10%
r4     r3 extracted by OpenROAD                    0.226 / 0.131 / 0.094    -0.003 / -0.024 / -0.016          pass
r5     r4 with a second round                      0.184 / 0.122 / 0.090    +0.011 / -0.010 / -0.004          pass, released
=====  ==========================================  =======================  ================================  ====================

Every trial kept setup at +0.486 ns and hold between +0.103 and
+0.114 ns; the base kept +3.688 to +3.759 ns on the paths into the rows.
At the tree, before routing, the clock report on estimated wires reads a
skew of 0.199, 0.146 and 0.118 ns at ss, tt and ff and a mean of
-0.022 ns at ss. The route moves those to the r1 figures, and the trim
brings them to the release figures.

4.3 Ring spares
---------------

The ring's eight spare flops no longer move to the leaf of
``chain[187]`` after the tree. They stay where the tree's build clusters
and balances them with the ring's registers, and ``ring_clk`` spreads
0.024 ns at ss (1.4: 0.080 ns). The four that the ECO takes as ceiling
flops sit on ``clknet_leaf_1_ring_clk``, and ``chain[187]`` on
``clknet_leaf_11_ring_clk``. The ECO now requires each ceiling flop to be a
sink of a ``ring_clk`` leaf, which its checks hold to the base's net in
both layouts, and sign-off times the ceiling flops' hold into
``chain[187]``.

4.4 Figures
-----------

The clock report of the release run at 11.11 ns in ``func`` is compared
below with release 1.4, with each figure's margin to its bound. Every
figure is the same in ``shift`` and at 12.12 ns, where the tree is the
same. The ECO revision reads within 0.002 ns of its base on every figure (skew of
``clk`` 0.185, 0.123 and 0.090 ns at ss, tt and ff, gated less free
+0.012 ns at ss).

======  =================================  ===========  ===========  ===========  =======
Corner  Figure                             Bound        Release 1.4  Release 1.5  Margin
======  =================================  ===========  ===========  ===========  =======
ss      Global skew of ``clk``             0.330        0.276        0.184        44%
tt      Global skew of ``clk``             0.180        0.142        0.122        32%
ff      Global skew of ``clk``             0.120        0.112        0.090        25%
ss      Gated less free, mean              0.050        +0.047       +0.011       78%
tt      Gated less free, mean              0.050        +0.007       -0.010       80%
ff      Gated less free, mean              0.050        +0.008       -0.004       92%
ss      SRAM pin after its registers       0.222        +0.145       +0.168       24%
ss      Global skew of ``ring_clk``        1.000        0.080        0.024        98%
tt      Clock-pin slew (sign-off)          0.150        0.101        0.115        24%
======  =================================  ===========  ===========  ===========  =======

No figure lies within 10% of its bound. The SRAM pins' offset grew by
0.023 ns, because the sizing may keep any SRAM pin up to 0.15 ns or its
figure before the round behind its registers. The clock-pin slew at tt
grew by 14 ps, since some leaf drivers took smaller sizes. The mean
insertion delay of ``clk`` at ss is 2.827 ns (1.4: 2.757 ns).

The report excerpt below is from the base at ss.

.. code-block:: text

   Global skew over registers (ns: earliest, latest, skew and bound)
     clk      midway (sign-off's clock_skew_ns)   3750    2.731   2.915   0.184   0.330
     clk      midway, spare flops left out        3726    2.731   2.915   0.184
     ring_clk midway (sign-off's clock_skew_ns)    201    0.825   0.849   0.024   1.000
     gated less free, mean                                +0.011  (bound 0.050)

The routed trim's log in the release run:

.. code-block:: text

   Clock trim: 3 leaves delayed
   Tree sizing, round 1: 532 cells, 3750 register pins, skew 0.287 ns (ss) and 0.111 ns (ff), gated less free +0.035 ns
   Tree sizing, round 1: 55 cells resized, skew 0.180 ns (ss) and 0.084 ns (ff), gated less free +0.005 ns, SRAM pins within +0.164 ns
   Tree sizing, round 1: 110 nets routed again
   Tree sizing, round 2: 532 cells, 3750 register pins, skew 0.226 ns (ss) and 0.094 ns (ff), gated less free -0.003 ns
   Tree sizing, round 2: 21 cells resized, skew 0.171 ns (ss) and 0.077 ns (ff), gated less free +0.005 ns, SRAM pins within +0.168 ns
   Tree sizing, round 2: 54 nets routed again

The trim's own figures are late arrivals taken back by the derate. After
each round they read lower than sign-off's, because the sizes are judged
on the wires as they stood, and the nets of the sized cells are routed
again afterwards. The second round starts from sign-off's figures of the
first.

The picture ``doc/images/sova_clock_tree.png`` (``make clock-picture``)
frames the whole die. Each leaf driver of ``clk`` carries a ring and each
clock gate a square, coloured by the mean insertion delay of its
registers at ss in bins of 0.05 ns back from the latest leaf, and a legend
in the channelizer's notch gives each bin's range, colour and counts.

5 Power, area and spares
========================

Power is sign-off's workload figure at tt, each grade at its own period,
with release 1.4 in brackets. The standard-cell share is ``power_mw``
less ``macro_power_mw``.

=============================  ===============  ===============  ===============  ===============
Figure                         Base 82.5 MHz    Base 90 MHz      ECO 82.5 MHz     ECO 90 MHz
=============================  ===============  ===============  ===============  ===============
Workload power (goal 75.0,     69.55 (69.30)    72.08 (71.81)    69.56 (69.31)    72.09 (71.82)
78.2 mW)
Standard cells (goal 25.0,     22.97 (22.72)    24.95 (24.67)    22.99 (22.74)    24.97 (24.69)
27.3 mW)
Clock tree (``clock_power``)   5.78 (5.58)      6.29 (6.06)      5.79 (5.58)      6.29 (6.06)
IR drop                        0.24%            0.25%            0.24%            0.25%
=============================  ===============  ===============  ===============  ===============

Cell area is 323,430 um2 (1.4: 321,929 um2). Utilization at first
placement is 44.55%, as in release 1.4, since nothing before the tree
changed. The ECO uses 201 of the 851 spares (1.4: 202); every type
keeps at least half over the block and in the reliability region.

6 ECO on the new base
=====================

The metal-only ECO stage ran on the new base with the rules of release
1.4. Its log gives the steps.

.. code-block:: text

   ECO: 0 nets of the base flagged by the router's antenna check
   ECO: 184 clamp cells on spares, 1 clamped bits buffered, 80 delta loads moved to the clamps, 0 scan links kept on the registers
   ECO: 35496 nets keep their wires
   ECO: 274 nets to route
   ECO: antenna eco_ceiling_far0 at spare_kit6_9/A: layer change, met4 bridge at (942.2, 1209.4), 2.7 um from the pin
   ECO: antenna eco_clamp0_delta4 at rebuffer5771/A: layer change, met4 bridge at (954.0, 1219.6), 3.3 um from the pin
   ECO: 2 nets with antenna faults, cured in 1 rounds
   ECO: 35496 held nets routed as in the base
   ECO: 201 spares used
   ECO: 416336 cells, 0 added, 0 removed, 0 moved or resized

Both antenna faults took a layer change near the gate, and no diode
spare is used. With the stage's diode cure forced (``make
eco-antenna-negative``, run on trial r5) the same nets take
``spare_coarse73_2`` and ``spare_coarse72_3``, 123.1 and 157.9 um from
their pins, and with no round of cure the stage stops on both. Sign-off's
frozen check with base layers kept reads as follows.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         base_layers, pins, pin_order, outline, ports, clock_tree: 0 changes
         cells_added 4, cells_removed 4 (the renamed ceiling flops), cells_moved 0, cells_resized 0,
         nets_rerouted 274

The 201 spares used are the 184 clamp cells, the four ceiling flops with
their four load muxes, four near and four far ceiling buffers, and one
drive-8 buffer behind a clamped bit (1.4: two). Every type keeps at least
half of its spares over the block and in the reliability region. The
ECO's own checks pass: 563 clock nets keep exactly their base loads
(3,968 sinks) and 562 clock cells their master and place, the two
``ring_clk`` leaves of the ring's head and the ceiling flops keep their
sinks and gain none, and 35,721 nets are wired as in the base. In the
release run the clock-wire check still let both ring leaves be routed
again and compared the other 561 clock nets wire for wire (13,129
segments and 13,248 vias). It now holds a leaf that gains no sink too
(commit 662ceef, negative run 51 of 51), and on the release layouts it
reads all 563 clock nets with their 13,187 segments and 13,308 vias as in
the base.

7 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
bc7d40b, made beside the locked copy, in 68 minutes on 7 threads a
configuration, two configurations at a time, and ended with status 0. Its
verdict lines are below. The lock check passed in each (3 of 3 items in
the base, 2 of 2 in the ECO revision: 0 of 102 locked files missing or
changed, no pending row off the locked list).

.. code-block:: text

   SIGNOFF PASS sova: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sova_90mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sova_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sova_eco_90mhz: 30 passed; not applicable: rebuilt, levels, faults, record

Every project check of both revisions passed in that run, among them the
clock report at three corners, two periods and both modes, its negative
run (the moved leaf read 0.536 ns against 0.33 ns, the control 0.296 ns),
the worst paths, the final-netlist proof, the scan shift, the floorplan
check and the ECO's ten own checks. The renewed ``runs/signoff.csv`` and
the pictures are commit 1391c8f, and in the same clone at that commit
``signoff run --release`` (4 threads each, three at a time) gave the lines
below, the lock and record checks passing in each.

.. code-block:: text

   SIGNOFF PASS sova: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sova_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sova_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sova_eco_90mhz: 31 passed; not applicable: rebuilt, levels, faults

``make views`` then wrote both revisions' hand-off views in that clone in
13 minutes, each corner's timing view in a session of its own, and its SDC
checks agreed with the block's timing within 7.70 ps at every corner (8.20
ps allowed). No hand-off SDC holds the reserve's bound. CI (``.ci/run`` on
a clean clone of 8748ea9, HOME empty) passed 27 steps and failed none, in
10.8 minutes; the later commits change only documents and records.


8 Failed or unchecked
=====================

- The trim's own figures read lower than sign-off's after each round of
  sizing, by up to 0.046 ns at ss, because the sized cells' nets are
  routed again after the sizes are judged. The second round takes up the
  first's change, and its own change is left to the clock report.
- The tree sizing spends about 9 minutes of the route step on two rounds.
- The clock-wire check was tightened after the release commit (commit
  662ceef). ``make signoff`` of the release ran its earlier form, which
  compared 561 of the 563 clock nets wire for wire; the new form was run
  on the release layouts by hand and passed, with all 563.
- The tt figures are not in the trim's measure, which loads ss and ff;
  the clock report judges them.
- The control of ``make clock-report-negative``, which judges the layout
  on wires estimated from the placement, reads 0.296 ns against 0.33 ns.
  Sign-off's extraction reads 0.184 ns on the same layout.
- The tt and ff skew bounds scale the ss bound by release 1.3's latency
  ratios, not by those of the layout under report.
- The local skew of timed register pairs is reported without a bound of
  its own; the global skew bounds it.
- Sign-off's bench takes twelve runs at most, so ``cut_drop_hold`` runs in
  CI and in the project's bench only, and sign-off's coverage at 11.11 ns
  stays at 718 of 720 lines.
- SRAM views are typical-only, so the SRAM share of slack, power and IR
  drop is an estimate. DRC and LVS take the SRAMs as black boxes, and fill
  and density were not run.
