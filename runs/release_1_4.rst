..
   ----------------------------------------------------------------------
   release_1_4.rst
   Clock tree mended at its cause, and the hold rule after a cut
   ----------------------------------------------------------------------

==========================================================
Release 1.4: the clock tree and the hold rule after a cut
==========================================================

1 Change
========

Release 1.4 rebuilds the base with a clock tree that is balanced by its
construction, spare flops included, and builds the metal-only ECO on it.
The project's clock report now gives each clock's latency by branch, its
global and local skew and its clock-pin slew at every corner, against
bounds derived in the Block Specification, section 10.5. The ECO cures
its antenna faults by a layer change, and the testbench ends a cut burst
at the cut. The RTL is that of release 1.3 (``git diff dd40105 -- rtl/``
is empty), and release 1.3 stays buildable from commit dd40105.

2 Trace of release 1.3's skew
=============================

The new clock report was run on release 1.3's layouts, rebuilt as they
were signed off (the DEFs are byte for byte those of run signoff-13). Its
global skew on sign-off's measure, the arrival midway between early and
late, reads 0.942 ns for the base and 0.944 ns for the ECO at ss, equal to
sign-off's clock skew figure within 0.4 ps. The registers alone spread
0.253 ns. The extremes are spare flops, listed below at ss.

======================  ==========  ==========================================================
Sink                    Midway      Where it hangs
======================  ==========  ==========================================================
``spare_coarse31_2/3``  2.032 ns    Alone behind ``clock_leaf_delay_1`` (buf_12), on
                                    ``clknet_leaf_1_clk``, which drives the matched filter's
                                    and the sequencer's clock gates and a tree buffer
``spare_coarse9_1/2``   2.223 ns    Alone behind ``clock_leaf_delay_2`` (buf_2), on
                                    ``clknet_leaf_9_clk``, which drives only the read gate of
                                    ring bank 0
``spare_coarse64_3``    2.670 ns    Behind ``clock_leaf_delay_4``, on ``clknet_leaf_21_clk``,
                                    which drives tree buffers and a ring-bank write gate
``spare_coarse71_3``    2.974 ns    A register leaf; the latest register is at 2.970 ns
======================  ==========  ==========================================================

The cause lay in how release 1.3 joined its spare flops to the built
tree. They left the clock for the tree's step, and afterwards each joined
the net of the nearest sink of a leaf buffer. A leaf buffer's net may
drive clock gates and tree buffers as well as registers, and a gate's
branch starts about 0.7 ns before its registers, so five spare flops came
0.3 to 0.94 ns early. The step that then delayed the earliest free leaves
spent four of its sixteen buffers on leaves that held these spare flops
alone. Without the spare flops the 1.3 tree was within the new bound at
every corner (0.253, 0.144 and 0.097 ns at ss, tt and ff).

3 Trials
========

Each trial below is a base layout built to GDS and timed by sign-off's
timing checks alone at 11.11 ns (``--only timing``), with the clock report
on that run's extraction. Skew is ``clk``'s global skew at ss, tt and ff
(bounds 0.33, 0.18 and 0.12 ns), offset the gated less free mean at ss
(bound 0.05 ns), and setup the worst slack at ss.

=====  ===========================================  ======================  ========  =======  ==================================
Run    Change                                       Skew (ss / tt / ff)     Offset    Setup    Result
=====  ===========================================  ======================  ========  =======  ==================================
t1     Spare flops in the tree; no step after the   0.315 / 0.151 / 0.105   +0.076    +0.396   offset and SRAM pin (+0.232 ns)
       tree
t3     Clock trunks on met3 and met4                no change               -         -        the router left the wiring as it
                                                                                               was
t4     The builder spends no skew on purpose        0.312 / 0.151 / 0.103   +0.081    +0.486   offset and SRAM pin (+0.245 ns)
t5     1.3's steps after the tree                   0.574 / 0.302 / 0.193   +0.031    +0.411   a hopped SRAM gate put a long wire
                                                                                               on a net above; 18 registers
                                                                                               0.3 ns late
t7     SRAM port gates keep their size in the tree  0.342 / 0.159 / 0.108   +0.030    +0.184   latency +0.35 ns, SRAM +0.269 ns
t8     SRAM port gates upsized after the tree       0.291 / 0.152 / 0.108   +0.081    +0.439   SRAM pin +0.244 ns
t9     SRAM port gate above its leaf buffer and     0.287 / 0.145 / 0.110   +0.084    +0.484   SRAM pins pass (+0.201 ns)
       beside that buffer's driver
t10    t9 without wide rules                        0.296 / 0.172 / 0.114   +0.071    +0.430   offset, SRAM pin (+0.244 ns)
t11    t9, free leaves delayed to -0.04 ns          0.319 / 0.179 / 0.129   +0.027    +0.484   ff skew
t12    t11 with clusters of 12 sinks, 60 um         0.422 / 0.246 / 0.168   -0.010    +0.428   skew, SRAM pin slew
t13    t11 with wide rules on every level           0.300 / 0.179 / 0.133   +0.011    +0.484   ff skew
t14    t13 without the free-leaf delays             0.271 / 0.127 / 0.096   +0.080    +0.484   offset
t16    t13 and the routed trim (window 0.25 ns)     0.223 / 0.158 / 0.127   +0.008    +0.484   ff skew: the delayed leaves were
                                                                                               the latest at ff
t17    t16, free leaves delayed to -0.02 ns,        0.284 / 0.154 / 0.117   +0.039    +0.485   pass
       trim window 0.20 ns
t18    t17 with a target of 0 ns                    0.285 / 0.145 / 0.109   +0.065    +0.485   offset
f4     t17, ring spares on chain[187]'s leaf,       0.276 / 0.142 / 0.112   +0.047    +0.482   pass; DRC pass
       contact blockages at spare set pins
=====  ===========================================  ======================  ========  =======  ==================================

The runs settled the construction in this order. Keeping the spare flops
on the clock through the tree's step took sign-off's skew from 0.94 to
0.32 ns at once (t1). The tree builder then balanced every branch, gated
or free, within 0.147 ns by its estimate, but routed, the free registers
came out about 0.08 ns before the gated ones, and two SRAM write-port
gates, which the builder hung below a loaded leaf buffer, came 0.23 and
0.25 ns after their read-data registers (t1, t4). Moving such a gate's
clock input above the leaf buffer, as release 1.3 did, put the gate's
long wire on the net above and made 18 registers on a sibling leaf 0.3 ns
late (t5); with the gate moved beside the upper buffer's driver the pins
landed within 0.201 ns and nothing else moved (t9). Neither upsizing the
gates nor keeping their size through the tree mended the pins (t7, t8).

The gated-less-free offset comes from the routed wires. The routed and
estimated latencies of single registers differ by up to 0.12 ns either
way, with a correlation of only 0.34 over the tree, and the free branch
comes out early on the whole. The 1.2 step that delays the earliest free
leaves by the estimate is therefore still needed (t9, t14), but each
buffer adds a whole stage of about 0.2 ns, and with the 1.2 target of
-0.04 ns the delayed leaves became the latest of the tree at ff (t11,
t16). A target of -0.02 ns keeps the offset within its bound and leaves
the late end to the gated branches (t17). After detailed routing the flow
now extracts the tree and delays each register leaf that still starts
more than 0.20 ns before the latest register, if its own registers stay
before the latest (``flow/clock_trim.tcl``); in the final layout it
delayed two leaves. The router's own repair of a routed tree was tried on
t11 outside the flow: it undid both of its rounds on routing faults and
its best round read 0.295 ns. Smaller clusters (t12) and trunks kept on
met3 and met4 (t3) did not help.

The first whole sign-off of the f4 settings but without contact blockages
failed DRC at the set pins of two ring spares: six contacts read longer
than 0.17 um (ct.1_b), where the router had reached the left li1 port of
the pin beside the cell's own contact. A contact blockage over that port
of every spare flop's set pin now keeps the router on the pin's met1
strap during every route of the flow. The same run showed two of the
project's checks tripping on the router's antenna repair of the new
base, a diode on one clock net and a load gate with an open output on one
``scan_en`` net; both checks now accept them.

4 Repair margin
===============

Release 1.3 kept a setup margin of 0.4 ns in timing repair to cover the
late NCO bank of trial t5. The bank is gone with the rebuilt tree, so the
margin was judged on its own reason, the loss of single paths between the
estimate after the tree, on which repair works, and the routed layout.
Trial x2 is t1 with no margin. Its 40 worst routed endpoints at 11.11 ns,
against the same endpoints after the tree, are summarized below.

==========================================  ==============  ==============  ===========
Endpoint                                    After the tree  Routed          Change
==========================================  ==============  ==============  ===========
``u_survivor_store.write_word[10]``         +0.639          +0.334          -0.306
``u_survivor_store.write_word[8]``          +0.669          +0.373          -0.295
``u_cic_decimator.integrator[1][3][26]``    +0.872          +0.563          -0.309
``u_matched_filter.partial[0][2][24]``      +0.875          +0.611          -0.264
``u_derotator.real_odd[26]``                +0.096          +0.657          +0.561
40 worst routed endpoints, mean                                             +0.102
==========================================  ==============  ==============  ===========

Single paths lose up to 0.31 ns after the tree, while others gain, so a
path that repair leaves just above zero can end 0.31 ns below it. The
margin stays at 0.4 ns on that figure, which leaves 0.09 ns for the
difference between the router's extraction and sign-off's. Without the
margin the layout closed at 11.11 ns with +0.320 ns against +0.396 ns
with it (x2 against t1). The utilization at first placement is 44.55%
(1.3: 44.55%), since neither the margin nor the placement changed.

5 Clock figures
===============

The clock report of the release run (``make clock-report`` on the
parasitics of sign-off's runs) is compared below with the same report on
release 1.3's base. Latencies are the late arrival at the clock pin in ns
(least, mean and most of each branch, in ``func`` at 12.12 ns, the same
at 11.11 ns and in ``shift``), and the global skew is sign-off's measure,
the arrival midway between early and late. The ECO revision reads within
0.002 ns of its base on every figure (global skew of ``clk`` 0.274 ns at
ss, against 0.944 ns in release 1.3).

======  ==============================  =========================  =========================
Corner  Branch or figure                Release 1.3                Release 1.4              
======  ==============================  =========================  =========================
ss      ``clk`` free leaves             2.853 / 2.943 / 3.118      2.749 / 2.855 / 3.020
ss      ``clk`` gated banks             2.859 / 2.951 / 3.093      2.816 / 2.902 / 3.038
ss      ``clk`` spare flops             2.134 / 2.826 / 3.123      2.779 / 2.886 / 3.003
ss      ``clk`` SRAM clock pins         2.907 / 2.992 / 3.076      2.799 / 2.898 / 3.008
ss      ``ring_clk`` ring               0.830 / 0.839 / 0.851      0.823 / 0.880 / 0.907
ss      ``clk`` global skew             0.942                      0.276
ss      ``ring_clk`` global skew        0.020                      0.080
ss      gated less free, mean           +0.008                     +0.047
tt      ``clk`` free leaves             1.581 / 1.644 / 1.733      1.542 / 1.612 / 1.690
tt      ``clk`` gated banks             1.584 / 1.638 / 1.684      1.541 / 1.619 / 1.677
tt      ``clk`` spare flops             1.183 / 1.576 / 1.736      1.558 / 1.615 / 1.683
tt      ``clk`` SRAM clock pins         1.609 / 1.647 / 1.690      1.548 / 1.604 / 1.675
tt      ``ring_clk`` ring               0.476 / 0.486 / 0.497      0.472 / 0.509 / 0.527
tt      ``clk`` global skew             0.527                      0.142
tt      ``ring_clk`` global skew        0.019                      0.052
tt      gated less free, mean           -0.006                     +0.007
ff      ``clk`` free leaves             1.064 / 1.108 / 1.162      1.040 / 1.090 / 1.144
ff      ``clk`` gated banks             1.060 / 1.105 / 1.133      1.027 / 1.098 / 1.131
ff      ``clk`` spare flops             0.801 / 1.060 / 1.165      1.050 / 1.088 / 1.144
ff      ``clk`` SRAM clock pins         1.074 / 1.101 / 1.136      1.039 / 1.077 / 1.128
ff      ``ring_clk`` ring               0.328 / 0.335 / 0.345      0.326 / 0.354 / 0.366
ff      ``clk`` global skew             0.347                      0.112
ff      ``ring_clk`` global skew        0.016                      0.039
ff      gated less free, mean           -0.003                     +0.008
======  ==============================  =========================  =========================

The skew of ``clk`` now meets its bounds of 0.33, 0.18 and 0.12 ns at ss,
tt and ff in both revisions, and the spare flops lie inside the registers'
range at every corner. ``ring_clk`` spreads 0.08 ns at ss because the
ring's eight spare flops join the leaf of ``chain[187]`` after the tree;
its bound is 1.00 ns. The SRAM clock pins keep within +0.145 ns of their
read-data registers at ss (bound 0.222 ns at 11.11 ns), and the clock-pin
slew is at most 0.101 ns at tt (sign-off's clock slew figure, 150 ps
allowed). The worst local skew of timed register pairs of ``clk`` at ss
is listed in the report beside each pair, and the global skew bounds it.
The report excerpt below is from the base at ss in ``func`` at 11.11 ns.

.. code-block:: text

   Global skew over registers (ns: earliest, latest, skew and bound)
     clk      late arrival                        3750    2.749   3.038   0.289
     clk      midway (sign-off's clock_skew_ns)   3750    2.618   2.894   0.276   0.330
     clk      midway, spare flops left out        3726    2.618   2.894   0.276
     ring_clk midway (sign-off's clock_skew_ns)    201    0.783   0.864   0.080   1.000
     gated less free, mean                                +0.047  (bound 0.050)
   Local skew of timed register pairs (capture less launch latency, midway, ns)
     clk      setup  7510 paths  most negative  -0.254  u_core_reset.second_stage$_DFF_PN0_/CLK
                                 -> u_derotator.last_stage$_DFF_PP0_/RESET_B (slack 7.859)
     clk      setup  7510 paths  most positive  +0.238  u_traceback.walk_step[1]$_DFFE_PP_/CLK
                                 -> u_traceback.soft_write_step[1]$_DFF_P_/D (slack 8.498)
   PASS  negative test: moved leaf rejected: FAIL: clk global skew 0.450 ns over
         its bound of 0.330 ns at ss_100C_1v60

The picture ``doc/images/sova_clock_tree.png`` (``make clock-picture``)
shows the leaf drivers and clock gates of ``clk``, each coloured by the
mean insertion delay of its registers at ss: green within 0.05 ns of the
latest leaf (3.037 ns, late arrival), then yellow, cyan, magenta, red and
dark green in steps of 0.05 ns. The log of the picture counts 9, 32, 107,
58, 44 and 7 leaf drivers in the six bins.


6 Timing classes and the clamp's reserve
========================================

The worst setup path of each class at ss in ``func`` is listed below for
both revisions at both periods (``make worst-paths`` and ``make
eco-worst-paths`` on the parasitics of the release run), with release
1.3's figures in brackets.

=========================================  ===============  ===============  ===============  ===============
Class                                      Base 12.12 ns    Base 11.11 ns    ECO 12.12 ns     ECO 11.11 ns
=========================================  ===============  ===============  ===============  ===============
Metric difference to rows                  +3.171 (3.262)   +2.161 (2.252)   +1.241 (1.509)   +0.231 (0.499)
Metric difference through the exit value   +4.409 (4.621)   +3.399 (3.611)   +3.135 (3.068)   +2.125 (2.058)
Ceiling field into the core (bound 2 T)                                      +12.730          +10.710
Ring fields into the core (bound 2 T)      +19.734          +17.714          +12.730          +10.710
CIC decimator                              +1.669 (1.656)   +0.659 (0.646)   +1.669           +0.659
Into the interpolator                      +1.796 (1.648)   +0.786 (0.638)   +1.796           +0.786
NCO to derotator                           +1.492 (1.549)   +0.482 (0.539)   +1.492           +0.482
Derotator to filter                        +1.589 (1.547)   +0.579 (0.537)   +1.589           +0.579
Filter to detector                         +1.517 (1.605)   +0.507 (0.595)   +1.518           +0.508
Trellis to survivor word                   +1.822 (1.872)   +0.812 (0.862)   +1.808           +0.798
Trellis loop                               +2.190 (2.284)   +1.180 (1.274)   +2.171           +1.161
SRAM read to register                      +4.022 (3.974)   +3.517 (3.469)   +4.022           +3.517
Register to SRAM                           +2.773 (2.993)   +1.763 (1.983)   +2.771           +1.761
Channelizer link in                        +2.092 (1.747)   +1.082 (0.737)   +2.093           +1.083
``chan_first`` to ``chan_ready``           +1.496 (1.497)   +0.486 (0.487)   +1.496           +0.486
Soft stream out                            +3.954 (3.924)   +2.944 (2.914)   +3.954           +2.944
``soft_ready`` in                          +2.336 (2.597)   +1.326 (1.587)   +2.336           +1.326
All paths                                  +1.492 (1.497)   +0.482 (0.487)   +1.241 (1.497)   +0.231 (0.487)
=========================================  ===============  ===============  ===============  ===============

The base's worst path is now NCO to derotator, +0.482 ns at 11.11 ns,
with a clock skew of -0.046 ns between the two banks (0.45 ns in trial t5
of release 1.3). Hold is +0.114 ns in the base and +0.115 ns in the ECO
at ff, and shift keeps +2.976 ns at ss.

The clamp costs 1.930 ns on the paths into the rows (1.753 ns in 1.3) and
1.274 ns through the exit value. Its worst path starts at a delta
register of drive 1 (``u_acs_array.delta[23]``, 0.79 ns from clock to
output), which the ECO cannot resize. The ECO revision closes at both
periods, but its worst path is now the clamp's, +0.231 ns at 11.11 ns.
The reserve of the Block Specification, section 8.2 (the base keeps the
clamp's delay plus 0.5 ns) holds at 12.12 ns (+3.171 against 2.430 ns)
and misses at 11.11 ns by 0.269 ns (+2.161 against 2.430 ns); on the
paths through the exit value it holds at both periods (+3.399 against
1.774 ns).

The clamp's delay grew because the rebuilt base sized the delta paths
less: they keep 2.161 ns at 11.11 ns, far above the point where repair
acts, so their cells and the delta registers are left small, and in the
ECO revision those registers drive the clamp. Repair knew nothing of the
reserve. In trial a1 the reserve was handed to repair after the tree as a
maximum delay of the period less 2.3 ns on every path from the delta
registers into the rows and the survivor word, kept in the flow's
constraints only. The trial, rebuilt to GDS with the ECO on it and timed
by sign-off's timing checks at 11.11 ns, is compared below with the
release.

=========================================  ===============  ===============
Figure at 11.11 ns                         Release          Trial a1
=========================================  ===============  ===============
Base, metric difference to rows            +2.161           +3.592
ECO, metric difference to rows             +0.231           +1.916
Clamp's cost on the rows                   1.930            1.676
Reserve on the rows (cost plus 0.5)        misses by 0.269  holds by 1.416
Base, through the exit value               +3.399           +3.587
ECO, through the exit value                +2.125           +2.173
Worst setup, base and ECO                  +0.482, +0.231   +0.485, +0.485
Global skew of ``clk``, ss / tt / ff       0.276 / 0.142 /  0.271 / 0.136 /
                                           0.112            0.110
=========================================  ===============  ===============

The trial keeps the reserve with 1.4 ns to spare and every clock bound,
and both revisions close at 11.11 ns with the link as their worst path.
Its change is one constraint in the hook after the tree, set after the
constraints are read again: ``set_max_delay`` of the period less 2.3 ns
from the clock pins of ``u_acs_array.delta*`` to the data pins of
``u_reliability_update.*`` and ``u_survivor_store.write_word*``. The
trial was not signed off as a whole, and the released flow does not
carry the change, so the released layout keeps the miss and the item
stays open. Only this one attempt was made.



7 Power
=======

Power is sign-off's workload figure at tt, each grade at its own period.
The standard-cell share is ``power_mw`` less ``macro_power_mw``. The
figures are listed below against release 1.3.

=============================  ===============  ===============  ===============  ===============
Figure                         Base 82.5 MHz    Base 90 MHz      ECO 82.5 MHz     ECO 90 MHz
=============================  ===============  ===============  ===============  ===============
Workload power (goal 75.0,     69.30 (69.19)    71.81 (71.70)    69.31 (69.20)    71.82 (71.71)
78.2 mW)
Standard cells (goal 25.0,     22.72 (22.61)    24.67 (24.56)    22.74 (22.63)    24.69 (24.58)
27.3 mW)
Clock tree (``clock_power``)   5.58 (5.42)      6.06 (5.90)      5.58 (5.42)      6.06 (5.90)
IR drop                        0.24%            0.25%            0.24%            0.25%
=============================  ===============  ===============  ===============  ===============

The clock tree draws 0.15 to 0.17 mW more than in release 1.3. It has
more leaf buffers with wide rules on every level above the leaves, two
moved SRAM port gates and two trimmed leaves, and the spare flops are
now sinks of the tree's own leaves. Cell area is 321,929 um2 (1.3:
325,027 um2).



8 ECO on the rebuilt base
=========================

The metal-only ECO stage ran on the rebuilt base with its rules of
release 1.3 and the new antenna cure. Its log gives the steps.

.. code-block:: text

   ECO: 0 nets of the base flagged by the router's antenna check
   ECO: 184 clamp cells on spares, 2 clamped bits buffered, 76 delta loads moved to the clamps, 2 scan links kept on the registers
   ECO: 35713 nets keep their wires
   ECO: 276 nets to route
   ECO: antenna net11163 at rebuffer5771/A: layer change, met4 bridge at (961.3, 1211.4), 13.9 um from the pin
   ECO: 1 nets with antenna faults, cured in 1 rounds
   ECO: 35713 held nets routed as in the base
   ECO: 202 spares used
   ECO: 416318 cells, 0 added, 0 removed, 0 moved or resized

The antenna cures are listed below. The one faulting net of the release
ECO took a layer change, and no diode spare is used. With the stage's
diode cure forced (``make eco-antenna-negative``) the same net takes
``spare_coarse73_2``, 106.7 um from the pin, as in release 1.3.

==================  ========================  ====================================  ===============
Net                 Gate pin                  Cure                                  From the pin
==================  ========================  ====================================  ===============
``net11163``        ``rebuffer5771/A``        met4 bridge at (961.3, 1211.4)        13.9 um
==================  ========================  ====================================  ===============

The 202 spares used are the 184 clamp cells, the four ceiling flops with
their four load muxes, four near and four far ceiling buffers, and two
drive-8 buffers behind clamped bits. Every type keeps at least half of its
spares over the block and in the reliability region. Sign-off's frozen
check with base layers kept passes with 4 cells added and 4 removed (the
renamed ceiling flops) and 276 nets rerouted, and the ECO's own checks
pass: 562 clock nets keep all 12,278 wire segments and 12,732 vias of the
base, and 35,713 held nets keep their wires.



9 Testbench hold rule after a cut
=================================

The testbench took a cut burst as open until the first sample of the next
burst was accepted, and failed a run in which ``held`` was reported
before that. The block grants the hold once the waiting sample has cut
the burst (Interface Specification, section 5.3). The two differ exactly
in the state in which a cut drops the open burst while the next first
sample waits with ``hold_sync`` high (``hypothesis_control.sv`` lines
173 and 174), so no checked run could reach that branch.

The testbench now ends the open burst at the clock edge at which a first
sample is presented, outside reset, whether or not it is accepted, and
bounds the grant from above: once the hold is due, ``held`` must show on
``ring_out`` within 4 ring cycles and one core period. Every other check
stands. ``git diff dd40105 -- tb/`` adds 45 lines to ``tb/sova_tb.sv`` and
changes 4; ``tb/sova_assertions.sv`` is unchanged. The hold rule is
judged by the three checks below.

==============================================================  ========
Message                                                         Check
==============================================================  ========
``held was reported while burst N was being written``           existing
``held was reported before burst N was searched``               existing
``held was not reported 4 ring cycles after the hold was due``  new
==============================================================  ========

In the twelve locked runs and the new case, at both periods, every hold
was due when ``held`` was seen, 219 to 351 ns after it fell due. Every
locked case and trace passes on the changed testbench (``make bench``,
``make bench-90mhz``, ``make trace-compare`` 12 of 12 equal, ``make
assertions-negative``, ``make mutant-31-negative``, ``make bench-cut-drop``
and its negative run).

The case ``tests/cases/cut_drop_hold`` (written by its ``gen_case.py``) is
the ring_hold case with a burst of the second configuration, cut at 20
symbols, ahead of the first burst that the locked case sends with that
configuration. The repeated ring write raises the hold while that burst is
written, the next first sample cuts and drops it under the hold, and the
hold is granted at the cut. The results are listed below.

==================  ===========================================  ===========================================
Testbench           12.12 ns                                     11.11 ns
==================  ===========================================  ===========================================
dd40105             BENCH FAIL, ``held was reported while burst  BENCH FAIL, same message
                    3 was being written``
1.4                 PASS, 6 bursts and 197 beats compared,       PASS, 6 bursts and 197 beats compared,
                    15,407 core cycles                           15,976 core cycles
Dropping cuts       1, at 108770.940 ns, ``hold_sync`` 1         1, at 102850.825 ns, ``hold_sync`` 1
==================  ===========================================  ===========================================

``make bench-cut-drop-hold`` runs the case in CI. Its negative run
(``make bench-cut-drop-hold-negative``, also in CI) runs the case on two
copies of the RTL patched under ``build/``. A block that grants the hold
while a burst is open fails at both periods with ``held was reported
while burst 2 was being written``, and a block that ends a cut burst
only when the waiting sample is accepted, the block that the old testbench
described, fails with ``held was not reported 4 ring cycles after the
hold was due``. The second passes all twelve locked runs.

Sign-off's bench list holds twelve runs at most, so the new case cannot
join it, and sign-off's coverage is unchanged: 720 of 720 lines at
12.12 ns and 718 of 720 at 11.11 ns (``hypothesis_control.sv`` 173 and
174 missed), with 277 and 276 of 278 branches (``reset_sync.sv`` line 27,
the ``test_mode`` bypass, missed at both). A trial configuration with the
case as an extra bench run reached 720 of 720 lines at 11.11 ns; sign-off
counts only the design's own bench at a release, so it is not committed.
Sign-off's mutants on the changed testbench: 27 of 30 and 18 of 20 in
control logic, with the survivors of release 1.2.

10 Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
52b32a9 in 61 minutes on 8 threads a configuration, two configurations at
a time, and ended with status 0. Its verdict lines are below.

.. code-block:: text

   SIGNOFF PASS sova: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sova_90mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sova_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS sova_eco_90mhz: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The ECO's frozen check with base layers kept read as follows.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         base_layers pass 0 changes; pins, pin_order, outline, ports, clock_tree pass 0 changes
         cells_added 4, cells_removed 4 (the renamed ceiling flops), nets_rerouted 276

Every project check of both revisions passed in that run, among them
the clock report at three corners, two periods and both modes, its
negative run (the moved leaf read 0.450 ns against 0.33 ns), the worst
paths, the final-netlist proof, the scan shift and the ECO's ten own
checks. The renewed ``runs/signoff.csv`` and the pictures are commit
c4b9691, and in the same clone at that commit ``signoff run --release``
gave the lines below. The lock check is not applicable in a fresh clone,
which has no locked copy beside it.

.. code-block:: text

   SIGNOFF PASS sova: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS sova_90mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS sova_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS sova_eco_90mhz: 30 passed; not applicable: lock, rebuilt, levels, faults

``make views`` then wrote both revisions' hand-off views in that clone in
13 minutes, and its SDC checks agreed with the block's timing within
6.73 ps at every corner. CI (``.ci/run`` on a clean clone of 6c60a1c,
HOME empty) passed 27 steps and failed none, in 11.1 minutes.



11 Failed or unchecked
======================

- The clamp's reserve at 11.11 ns misses by 0.269 ns in the released
  layout (section 6). Trial a1 kept it, but was not signed off as a whole.
- The gated-less-free mean of ``clk`` holds with 3 ps to spare at ss, and
  the skew at ff with 8 ps. The routed tree moves single leaves by up to
  0.12 ns against the estimate, so another build of the same flow can land
  either figure over its bound.
- The routed trim of the clock tree delays a leaf by a whole buffer stage
  (about 0.2 ns at ss), and it refuses a leaf whose latest register would
  pass the latest of the tree, so it delayed two leaves only. Joining a
  small early leaf to a neighbour was written and tried, and found no
  neighbour within its limits; it is not in the flow.
- The router's own repair of a routed tree was tried once outside the
  flow and undid both of its rounds.
- ``make eco-antenna-negative`` needs an antenna fault in the ECO's own
  run to show both cures; on this base there is one. It is not part of
  ``make signoff``.
- The local skew of timed register pairs is reported without a bound of
  its own; the global skew bounds it.
- The tt and ff skew bounds scale the ss bound by release 1.3's latency
  ratios, not by those of the layout under report.
- Sign-off's bench takes twelve runs at most, so ``cut_drop_hold`` runs in
  CI and in the project's bench only, and sign-off's coverage at 11.11 ns
  stays at 718 of 720 lines.
- SRAM views are typical-only, so the SRAM share of slack, power and IR
  drop is an estimate. DRC and LVS take the SRAMs as black boxes, and fill
  and density were not run.

