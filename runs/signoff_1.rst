..
   ----------------------------------------------------------------------
   signoff_1.rst
   First whole sign-off of the routed block
   ----------------------------------------------------------------------

=====================
Run signoff-1
=====================

1 Run
=====

The first whole sign-off (``signoff run signoff/sova.toml -j 8``) was run
on the layout that ``make gds`` built from commit a99bc7c, before any
closure work. It took about 18 minutes, most of it in DRC (1,041 s) and
LVS (625 s). The verdict was SIGNOFF FAIL with 21 checks passed.

2 Failures
==========

Eight checks failed on one cause. The netlist reader stopped on the
final netlist:

.. code-block:: text

   ERROR equiv   error run: yosys exited with 1: final.v:128868: ERROR: Cannot
                 add cell `\scan_enable_1' because a signal with the same name
                 was already created
   FAIL  parasitics  70 of 32392 loaded nets have no or partial parasitics
                 (unrouted or open?): scan_enable_1, scan_enable_10 ...

The scan stitch named each buffer of the ``scan_en`` tree and its output
net alike (``scan_enable_N``). A cell and a net of one name cannot be
read, so gatesim on the final netlist, equiv, rtl, structure, crossings,
power and ir could not run, and the 70 nets lost their parasitics. The
stitch now names the buffers ``scan_enable_buffer_N`` and the nets
``scan_enable_net_N``.

The record check failed because ``runs/signoff.csv`` did not exist yet.

3 Passed
========

Timing, routing and the decks passed on this first layout. The figures
are listed below.

===========================  ===============
Figure                       Value
===========================  ===============
Setup slack (ss, func)       +0.403 ns
Hold slack (ff)              +0.131 ns
Clock latency (ss)           2.48 ns
Router markers (sign-off)    0
DRC markers (KLayout deck)   0
Cell area                    307,003 um2
Global route overflow        22 tracks
===========================  ===============

4 Unchecked
===========

Power and static drop did not run, and the drop had no feed points yet.
The router's own report held 35 markers at the ``chan_*`` pins, which
sign-off does not count (see signoff_3).
