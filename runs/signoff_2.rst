..
   ----------------------------------------------------------------------
   signoff_2.rst
   Whole sign-off after the scan names and feed points
   ----------------------------------------------------------------------

=====================
Run signoff-2
=====================

1 Run
=====

The second whole sign-off ran on commit 8f41e9d with these layout
changes: the scan enable buffers and nets named apart, antenna repair
with a 30% ratio margin after global routing, the clock tree arguments of
the plan, and the supply feed points at the met5 strap ends in
``signoff/sova.toml``. It took about 19 minutes. The verdict was SIGNOFF
FAIL with 28 checks passed, and rtl and record failed.

2 Comparison with the RTL
=========================

The rtl check failed on the register exchange:

.. code-block:: text

   FAIL  rtl  fail registers: 326 of 2764 registers' next states differ from
              the RTL: u_reliability_update.hard[0][10], ... and 321 more
   note: 1176 registers of the final netlist have no partner:
         u_reliability_update.hard[0][25], ...

The rows were declared from entry 3 (``[3:27]``). Synthesis named their
bits by the declared entry and sign-off's reading of the RTL counted them
from 0, so equal names stood for different entries. The final netlist
was proved equal to the RTL by the project's own equivalence check
(``make equivalence-final``, proved equal in 29 s). The rows were
later renumbered from 0 in the RTL (commit 58b42e1), and the check still
failed on the flattened arrays (see signoff_4).

3 Global routing
================

Global routing ended 21 tracks over the adjusted capacity on 19 gcell
edges, all of which still had free tracks, and detailed routing finished
with no marker. The tightest area, (883, 1228) to (911, 1256) um, was
filled to 109% of what detailed routing can use. Every overflowing edge
lay between x = 897 and 959 um and y = 1221 and 1256 um, at the
south-west corner of survivor bank 0, where the placement had packed the
trellis logic at a density of 0.60. The placement density was studied
next (see place_density). The router's lines are kept in the tools
folder.

4 Figures
=========

The main figures of the run are listed below.

===========================  ===============
Figure                       Value
===========================  ===============
Setup slack (ss, func)       +0.385 ns
Hold slack (ff)              +0.129 ns
Static drop                  0.32% (5.7 mV)
Power (workload)             98.1 mW
Router markers (sign-off)    0
DRC markers (KLayout deck)   0
Cell area                    307,067 um2
===========================  ===============
