..
   ----------------------------------------------------------------------
   signoff_5.rst
   Whole sign-off that passed
   ----------------------------------------------------------------------

=====================
Run signoff-5
=====================

1 Run
=====

``make signoff`` was run in a fresh clone holding the tree of commit
4274e7c, with the row arrays listed under ``[[retimed]]`` and no pending
row. It rebuilt synthesis, layout and GDS, ran the whole
sign-off in both modes at all three corners, and then the project's own
checks. It took 23 minutes, of which DRC took 1,264 s and LVS 747 s. The
verdict was SIGNOFF PASS: 30 checks passed, with frozen, rebuilt, levels
and faults not applicable, and the record check found the figures of
signoff-4 in ``runs/signoff.csv``. Make ended with status 0.

2 Project checks
================

Every own check passed. The results are listed below.

==========================  ============================================
Own check                   Result
==========================  ============================================
equivalence-final           proved equal
scan-shift                  9 chains passed, 0 failed
four-state                  12 passed, 0 failed
check-floorplan             all items passed, 44.5% on the L core
power-sources               127 VPWR and 128 VGND points, as listed
clock-report                0 failures at ss, tt and ff
==========================  ============================================

3 Clock trees
=============

The clock report of this layout is summarized below (ns, placement
wires).

==================================  ========  ========  ========
Figure                              ss        tt        ff
==================================  ========  ========  ========
clk latency, mean                   2.666     1.546     1.077
clk spread at its sinks             0.213     0.165     0.136
ring_clk latency, mean              1.175     0.693     0.488
Trellis branch minus free, means    +0.004    -0.001    +0.008
Largest SRAM pin offset             0.130     0.098     0.077
ring_clk slew                       0.123     0.079     0.062
ring_clk slew, four more a leaf     0.132     0.085     0.066
==================================  ========  ========  ========

4 Figures
=========

The main figures are listed below. They equal those of signoff-4, since
the layout was built from the same inputs.

===========================  ===============
Figure                       Value
===========================  ===============
Setup slack (ss, func)       +0.476 ns
Hold slack (ff)              +0.126 ns
Clock latency, clk (ss)      2.565 ns
Clock skew                   0.270 ns
Port skew                    0.136 ns
Clock slew (tt)              95 ps
Static drop                  0.34% (6.1 mV)
Power (workload)             98.9 mW
Global route overflow        0
Router markers (sign-off)    0
DRC markers (KLayout deck)   0
Cell area                    308,866 um2
Burst cycles                 2,353
Mutants caught               28 of 30, 18 of 20
===========================  ===============

5 Unchecked
===========

Paths through the SRAMs rest on their typical timing views at every
corner, with a 10% derate, and are estimates. The rtl check compares
182 of 12,161 points, those of the row arrays among them, over random
cycles, and the project's equivalence check proves them. Metal fill was
not inserted, and sign-off's density rules were not run. The hand-off
views (``make views``) were built and are not judged by sign-off.
