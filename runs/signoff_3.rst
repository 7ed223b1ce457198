..
   ----------------------------------------------------------------------
   signoff_3.rst
   Sign-off from a clean checkout, and the clock trees
   ----------------------------------------------------------------------

=====================
Run signoff-3
=====================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of
commit 8f41e9d with the closure changes, at a placement density of 0.45.
It rebuilt synthesis, layout and GDS, ran the whole sign-off, and then
the project's own checks. It took 21 minutes. The verdict was SIGNOFF
OPEN: 28 checks passed, rtl stayed open under its row in
``signoff/pending``, and the run wrote ``runs/signoff.csv``. Every own
check passed.

==========================  ============================================
Own check                   Result
==========================  ============================================
equivalence-final           proved equal
scan-shift                  9 passed, 0 failed
four-state                  12 passed, 0 failed
check-floorplan             all items passed, 44.53% on the L core
power-sources               127 VPWR and 128 VGND points, as listed
clock-report                0 failures at ss, tt and ff
==========================  ============================================

2 Clock trees
=============

The plan gives ``clk`` and ``ring_clk`` one tree each. The ACS,
reliability and branch-metric registers (1,654) sit behind
``u_trellis_gate`` and are balanced against the 2,050 free registers.
The eight SRAMs are sinks of the register tree, and each clock pin is
held to the mean of its wrapper's read-data registers. Every leaf of
``ring_clk`` must keep room for the four flops that the functional ECO
adds. ``make clock-report`` measures these on the built tree with
placement wires, as listed below (ns).

==================================  ========  ========  ========
Figure                              ss        tt        ff
==================================  ========  ========  ========
clk latency, mean                   2.729     1.579     1.100
clk spread at its sinks             0.133     0.092     0.070
ring_clk latency, mean              0.901     0.531     0.381
ring_clk spread at its sinks        0.015     0.015     0.015
Trellis branch minus free, means    -0.008    -0.008    +0.004
Largest SRAM pin offset             0.065     0.049     0.043
ring_clk slew                       0.149     0.101     0.080
ring_clk slew, four more a leaf     0.187     0.110     0.087
==================================  ========  ========  ========

The script of this run held the branches to 0.050 ns, each SRAM pin to
0.100 ns, and the slew to 0.150 ns with four more flops on every leaf of
``ring_clk`` at the typical corner, where sign-off judges clock slew.
``ring_clk`` has 10 leaves of 2 to 25 sinks. The SRAM bound and the set
of leaves were changed after signoff-4 (see clock_skew). Sign-off's figures on the extracted layout were a ``clk``
latency of 2.648 ns at ss, a skew of 0.171 ns, a port skew of 0.062 ns
and a clock slew of 97 ps.

The clock gate itself is clocked 1.2 ns ahead of its registers at ss, so
its enable path, three flags into an OR, gives up that much. The gating
check passes.

3 Routing markers
=================

Sign-off's routing check found no marker on this or any earlier run, and
its KLayout deck found none either. The router's own report holds 35
short markers on met2, one at each ``chan_*`` pin. Each is a touch of no
area between the pin and the notch edge at y = 1172.32 um, where the
channelizer abuts. A plain ``drt::check_drc`` on the final DEF finds 33
others (23 on met1, 7 on li1 and 3 on met4), all slivers of 2 to 300 nm
on a few shared lines such as y = 1356.005 and 534.905 um, which are the
edges of its tiles. Sign-off leaves those out, so no clean-up stage was
added to the flow.

4 Figures
=========

The main figures of the run are listed below.

===========================  ===============
Figure                       Value
===========================  ===============
Setup slack (ss, func)       +0.494 ns
Hold slack (ff)              +0.134 ns
Static drop                  0.34% (6.0 mV)
Power (workload)             99.1 mW
Global route overflow        0
Cell area                    315,820 um2
Utilization (bounding box)   33.5%
===========================  ===============
