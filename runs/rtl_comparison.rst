..
   ----------------------------------------------------------------------
   rtl_comparison.rst
   Row arrays in the comparison of the netlist with the RTL
   ----------------------------------------------------------------------

====================================
Row arrays in the netlist comparison
====================================

1 Finding
=========

Up to run signoff-5 the sign-off comparison of the final netlist with the
RTL (check ``rtl``) listed the register-exchange rows of the reliability
update and the traceback tail under ``[[retimed]]``, so that 182 of its
points rested on random runs. Synthesis had not moved these registers.
The entry was removed and the check run alone on the layout of commit
4274e7c with the RTL of commit 58b42e1
(``signoff run --only rtl``). It failed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 122 s
         fail registers: 350 of 2761 registers' next states differ from the RTL:
           u_reliability_update.hard[0][0], u_reliability_update.hard[0][10], ...
         note: 1152 registers of the RTL have no partner:
           u_reliability_update.reliability[7][143], ...
         note: 1152 registers of the final netlist have no partner:
           u_reliability_update.reliability[0][10][0], ...

Some lines of its ``points.txt`` are listed below.

.. code-block:: text

   differs registers u_reliability_update.hard[0][3]
   differs registers u_reliability_update.hard[0][20]
   only in the RTL: u_reliability_update.reliability[7][143]
   only in the final netlist: u_reliability_update.reliability[0][10][0]
   unmatched registers u_traceback.tail[10][0]

2 Cause
=======

The rows were declared as unpacked two-dimensional arrays,
``hard[STATE_COUNT][STORED_COUNT]`` and ``reliability[STATE_COUNT][STORED_COUNT]``
of 6-bit words. The comparison's RTL reader turns each row into one
vector with entry 0 at its most significant end, so entry e of a hard row
becomes bit 24 - e, and bit b of reliability entry e becomes bit
(24 - e) x 6 + b of a 150-bit vector. Synthesis names each flop by its
element, ``hard[s][e]`` and ``reliability[s][e][b]``. The hard-bit
registers therefore paired by name with the mirrored entry and differed,
and the reliability registers found no partner. The traceback tail and
the survivor words, which read the rows, could not be matched behind
them. A small module with the same declarations, read by the same reader,
showed the reversed order.

Synthesis can also name array bits as the reader of the comparison does
(``-arrays bits``). That was tried: it joined rows of different states
into one name (``hard[0][0..99]``) and renamed other arrays, and the check
then failed on 1,274 registers, among them the path metrics
(``u_acs_array.metric[1][0]`` differs, ``u_reliability_update.hard[7][22]``
only in the RTL).

3 Fix
=====

Each row is now a packed vector (commit cd5e732):

.. code-block:: systemverilog

   logic [STORED_COUNT-1:0]                       hard        [STATE_COUNT];
   logic [STORED_COUNT-1:0][RELIABILITY_BITS-1:0] reliability [STATE_COUNT];

A packed row has one bit order in every tool, and synthesis names the
flops ``hard[s][e]`` and ``reliability[s][e x 6 + b]``, as the reader
does. The text of every statement is unchanged. Every bench run still
matches the reference RTL's port traces (``make trace-compare``, 12
passed), and the unit proof against the plain reference of commit
a529c02 holds (``make loop-equivalence``). The ``[[retimed]]`` entry is
gone. The change moved no mutant of the draw: the same four survive.

4 Result
========

The check alone on the rebuilt layout passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 240 s
         note: not a full proof: 179 of 12161 compare points rest on 20000 random
         cycles (u_branch_metric.differential_imag[12], ...)

The points left to random runs are datapath registers of the branch
metrics, derotator, matched filter and timing interpolator, whose
next-state functions the comparison does not decide. None of the rows,
the tail or the survivor words is among them. The figures before and
after are listed below.

===============================================  ===========  ===========
Figure                                           Before       After
===============================================  ===========  ===========
``[[retimed]]`` registers                        rows, tail   none
Registers that differ (without the entry)        350          0
Registers without a partner, RTL and netlist     1152, 1152   0, 0
Points on random runs                            182          179
===============================================  ===========  ===========
