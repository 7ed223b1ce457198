..
   ----------------------------------------------------------------------
   release_1_6.rst
   Assertions after a scan shift, the narrowed ECO exception
   ----------------------------------------------------------------------

=============================================================
Release 1.6: assertions after a shift, the frozen exception
=============================================================

1 Change
========

Release 1.6 makes every functional assertion rest from a scan shift to
the core reset that must follow it, adds a bench case that shifts between
checked traffic and that reset, narrows the ECO's frozen exception to the
four spares that the ECO renames, and corrects the documents where they
gave the design's timing and ring rules short. The layout does not
change. Release 1.5 stays buildable from commit 1391c8f.

The release figures come from ``make signoff SIGNOFF_FLAGS=--record`` in
a fresh clone of commit a35d61b, made beside the locked copy.

2 Assertions after a shift
==========================

2.1 Cause
---------

A shift opens every clock gate through ``scan_en``, so every register
behind a gate loads on every edge, and the state that it leaves is
undefined until the core reset that must follow it (Integration Notes,
section 8). The functional assertions of the RTL were disabled only while
``rst_n`` was not high. In a sequence of two bursts with eight hypotheses
and a limit of 39, a shift of 200 cycles while the second burst was
searched, and the reset three cycles after the shift, the traceback's
``tail_kept_until_used`` fired at the first functional edge after
``scan_en`` fell, before the reset.

2.2 Fix
-------

Each functional assertion of the RTL (the traceback's two, the three of
the hypothesis control, and those of the sample ring, the soft stream and
the survivor store) is now also disabled while ``scan_en`` is high, and
until the next core reset through a flag that any shift edge sets and the
core reset clears. The flag and the checks stand under ``ifndef
SYNTHESIS``, which sign-off's design check accepts as assertion code
(``rtl/tool_switches``: 0 places, assertions aside). The bench assertions
take the same gate from the locked copy of ``tb/sova_assertions.sv``.

The SRAM port checks of the project's bench builds were left as they are.
They judge each port's clock edges against its own select, which holds
from any state, and they rest while ``scan_en`` is high and on the cycle
after it.

2.3 The case
------------

The locked testbench never raises ``scan_en``, so the project's own bench
``tests/shift_reset`` runs the sequence. It sends two bursts (601 samples
cut at N = 32, then 704 samples that complete at 39) with eight
hypotheses, shifts for 200 cycles at 40 ns with random ``scan_in`` while
the second is searched, leaves shift mode, resets the core three cycles
later, writes the ring again under the hold and sends two more bursts with
three hypotheses and a limit of 44. The beats of the first burst and of
both bursts after the reset are compared with the reference model. The
targets and their outcomes are listed below.

======================================  ==========================================
Target                                  Outcome
======================================  ==========================================
``make bench-shift-reset``              6 of 6 runs pass (delays 146, 220 and 120
                                        cycles at 12.12 and 11.11 ns), 17 beats
                                        before the shift and 42 after the reset
``make bench-shift-reset-negative``     4 of 4 runs rejected with
                                        ``tail_kept_until_used`` first, with the
                                        tail check gated by the reset alone
``make eco-bench-shift-reset``          the same 6 and 4 runs on the ECO
                                        revision's patched copy
======================================  ==========================================

On the RTL before the fix the runs with delays of 146 and 220 cycles
failed on ``tail_kept_until_used`` at both periods. With the tail check
gated by the reset alone, the check fires after the shift for delays of
144 to 149 cycles and within it from 150 on. No other assertion fired at
any delay from 100 to 300 cycles before the fix.

2.4 Netlists
------------

Synthesis reads the same logic as before. The synthesized netlist of the
release clone is byte for byte that of a build of commit 3e43d48, the last
of release 1.5, made on the same machine, and so are the final DEF and
netlist of the base and of the ECO revision. Their GDS files differ only
in the date stamps. The proofs of the final netlists against the changed
RTL passed in the release run: the project's ``make equivalence-final``
for the base and ``eco-equivalence`` for the ECO revision against the
patched RTL, and sign-off's equiv and rtl checks of all four
configurations. ``eco/clamp.patch`` applies to the release commit as it
stands.

3 The ECO's frozen exception
============================

Both ECO configurations excused ``spare_ring0_*`` in their frozen check,
which matches all 29 instances of the ring's spare group, while the reason
names only the four ceiling flops. The exception now pairs each spare that
the ECO renames with its new name, as listed below.

====================  ==========================================
Base instance         ECO instance
====================  ==========================================
``spare_ring0_21``    ``u_config_ring.chain[188]$_DFFE_PP1P_``
``spare_ring0_22``    ``u_config_ring.chain[189]$_DFFE_PP1P_``
``spare_ring0_23``    ``u_config_ring.chain[190]$_DFFE_PP1P_``
``spare_ring0_20``    ``u_config_ring.chain[191]$_DFFE_PP1P_``
====================  ==========================================

The narrowed check passes in both ECO runs, and every name of the
exception matches a change. The lines below are from run signoff-eco-11
(report.json of the run).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 297 s
         base_layers, pins, pin_order, outline, ports, clock_tree: 0 changes
         listed: 0 frozen.except names that match no change
         note: clock_tree: frozen.except allows 8 changes
   cells_added 4, cells_removed 4, cells_resized 0, cells_moved 0, nets_rerouted 274

4 Document corrections
======================

The design is unchanged by these. The Block Specification gives a
traceback as 2⌈N/2⌉ + 3 cycles (sections 2 and 4.3), the search start
after a cut (section 4.3) and the Doppler range of an error-free decode
(section 3.10). The Interface Specification gives the header-to-data gap
and the beat spacing after a wait (section 4.3), a stopped ``ring_clk``
(section 5.1), and one rule for ring writes in a core reset (sections
5.3, 5.4 and 6), which the Integration Notes (sections 7.1 and 7.2) and
the Block Specification (section 6.2) now share.

5 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` ran in the fresh clone of a35d61b
in 103 minutes on 7 threads a configuration, two configurations at a
time, and ended with status 0. The run shared the machine with a CI run
for its first 14 minutes. Its verdict lines are below. The lock check
passed in each (0 of 102 locked files missing or changed).

.. code-block:: text

   SIGNOFF PASS sova: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sova_90mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sova_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sova_eco_90mhz: 30 passed; not applicable: rebuilt, levels, faults, record

Every figure of the four configurations equals that of release 1.5, as
the unchanged layout gives, so ``--record`` left ``runs/signoff.csv`` as
it was. Only coverage moved (section 6). Every project check of both
revisions passed in that run, among them the final-netlist proofs, the
clock report (0.184, 0.122 and 0.090 ns of skew at ss, tt and ff, and
+0.011 ns gated less free at ss), its negative run, the worst paths, the
scan shift and the ECO's eleven own checks with the shift and reset
case. The proofs of the final netlists against the changed RTL
(``make equivalence-final`` for the base, ``eco-equivalence`` against the
patched RTL for the ECO revision) both ended with status 0.

The release commit 81b3bbe adds this record and the documents to a35d61b
and changes nothing that sign-off or the flow reads. In the same clone at
that commit ``signoff run --release`` (4 threads each) gave the lines
below, the lock and record checks passing in each.

.. code-block:: text

   SIGNOFF PASS sova: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sova_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sova_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sova_eco_90mhz: 31 passed; not applicable: rebuilt, levels, faults

The first release run of the base failed its routing check, because the
kernel stopped one tile of the rule check for want of memory while CI ran
beside three release runs; the run of the base was made again alone and
passed, as above.

.. code-block:: text

   ERROR routing      5 of 6 items passed, 449 s
         error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 354 STEP 6614 ;; see .../routing/tile46.log
   SIGNOFF FAIL sova (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

``make views`` then wrote both revisions' hand-off views in that clone in
19 minutes, and its SDC checks agreed with the block's timing within
7.70 ps at every corner (8.20 ps allowed), as in release 1.5.

CI (``.ci/run`` on clean clones, HOME empty) passed 29 steps and failed
none at a35d61b (14.1 minutes) and at 81b3bbe (14.8 minutes), each beside
other runs.

6 Failed or unchecked
=====================

- Sign-off's coverage fell, because no run of the locked bench shifts and
  the five shift flags are never set there. At 12.12 ns the bench reaches
  740 of 750 lines and 287 of 293 branches, and at 11.11 ns 738 of 750
  lines and 286 of 293 branches (release 1.5: 720 of 720 and 718 of 720
  lines). The flags are set in the shift and reset case, which sign-off's
  bench list of twelve runs cannot take.
- The RTL has no scan chains, so the case's shift opens the clock gates
  but scrambles no register. The mended assertions are judged after a
  shift on a consistent state only, not on the undefined state of
  silicon.
- With the tail check gated by the reset alone, the case fires after the
  shift only for delays of 144 to 149 cycles. The negative run's delay of
  146 cycles rests on the cycle timing of the search.
- The weaknesses of release 1.5 stand (``release_1_5.rst``, section 8),
  but for the clock-wire check, whose present form ran in this release's
  ``make signoff``.
