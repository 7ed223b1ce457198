..
   ----------------------------------------------------------------------
   release_1_7.rst
   Document corrections and the shift and reset case's folder
   ----------------------------------------------------------------------

====================================================================
Release 1.7: document corrections, the shift and reset case's folder
====================================================================

1 Change
========

Release 1.7 corrects three statements of the documents and keeps the
inputs of the shift and reset case under ``tests/cases`` with those of
every other case. The RTL, the flow, the constraints and the layout do
not change. Release 1.6 stays buildable from commit 81b3bbe.

The release figures come from ``make signoff SIGNOFF_FLAGS=--record`` in
a fresh clone of commit 58a1905, made beside the locked copy.

2 Document corrections
======================

The three corrections are listed below.

==============================  ==============================================
Place                           Now states
==============================  ==============================================
Block Specification, 4.3        A traceback takes 2⌈N/2⌉ + 3 cycles and waits
                                for the one before, so for an odd N the
                                header comes H - 1 cycles after the sum of
                                the spans, not H (N = 101, H = 1: 231
                                cycles; N = 255, H = 8: 2,352 against the
                                table's 2,345)
ECO note, ceiling field         The ceiling may change under a hold or in a
                                core reset (Interface Specification, section
                                5.3), as every ring field may
Block Specification, 3.11       For \|f\| up to 6,000 the matching hypothesis
                                scores below every hypothesis 5,000 or more
                                away in Doppler; nearer ±8,000 such a
                                hypothesis can score lower on a few bursts
                                in a hundred, and its soft bits are sent
==============================  ==============================================

A run of the reference model made for this release, on 400 noise-free
bursts at each of ±6,000, ±7,000 and ±8,000 (N of 32 to 159, random
timing words, the matching hypothesis first and seven others 5,000 to
16,000 away in Doppler), found such a hypothesis lower in no burst at
±6,000 or +7,000, in 2 at -7,000, in 14 at +8,000 and in 18 at -8,000.
The run was a scratch script and is not kept in the repository.

3 The shift and reset case's folder
===================================

The case's five files (``bursts.hex``, ``cfg.hex``, ``expect.hex``,
``info.hex`` and ``samples.hex``) move from ``tests/shift_reset/traffic``
to ``tests/cases/shift_reset``. ``tests/shift_reset/gen_case.py`` writes
them there through the model's case path, so the ECO revision's patched
copy writes its own case, with 192-bit ring images, into the same folder
of the copy. The bench's default folder and the make include point at
it. The regenerated files equal the moved ones. A short README in the
folder names its generator, as the three other folders with a generator
of their own carry one; the Test cases README is a locked copy and still
says that ``model/gen_cases.py`` writes every folder (section 6).

==========================================  ====================================
Target                                      Outcome
==========================================  ====================================
``make bench-shift-reset``                  6 of 6 runs pass, 17 beats before
                                            the shift and 42 after the reset
``make bench-shift-reset-negative``         4 of 4 runs rejected with
                                            ``tail_kept_until_used`` first
``make eco-tree eco-bench-shift-reset``     the same 6 and 4 runs on the ECO
                                            revision's patched copy
==========================================  ====================================

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` ran in the fresh clone of 58a1905
in 100 minutes and ended with status 0. The run shared the machine with
a CI run for its first 15 minutes. Its verdict lines are below. The lock
check passed in each (0 of 102 locked files missing or changed).

.. code-block:: text

   SIGNOFF PASS sova: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sova_90mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sova_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sova_eco_90mhz: 30 passed; not applicable: rebuilt, levels, faults, record

The runs are signoff-17 (base, 82.5 MHz), grade90-8 (base, 90 MHz),
signoff-eco-12 (ECO, 82.5 MHz) and grade90-eco-8 (ECO, 90 MHz). Every
figure equals that of release 1.6, so ``--record`` left
``runs/signoff.csv`` as it was: setup +1.496 and +0.486 ns, hold
+0.110 ns, 69.55 and 72.08 mW in the base (69.56 and 72.09 mW in the ECO
revision), and coverage of 740 and 738 of 750 lines. The synthesized
netlist and the final DEF and netlist of both revisions are byte for
byte those of release 1.6's clone. The ECO's frozen check read 4 cells
added, 274 nets rerouted and 0 names of the exception matching no
change. Every project check of both revisions passed, among them
``make equivalence-final``, the clock report and its negative run, and
the ECO's eleven own checks, whose shift and reset case read its inputs
from ``tests/cases/shift_reset`` of the patched copy.

The release commit b34ca0c adds this record and the README and run
table to 58a1905, and changes nothing that sign-off or the flow reads. In
the same clone at that commit ``signoff run --release`` (4 threads each,
three at a time, nothing else running) gave the lines below, the lock and
record checks passing in each (record 17 of 17 items).

.. code-block:: text

   SIGNOFF PASS sova: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sova_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sova_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sova_eco_90mhz: 31 passed; not applicable: rebuilt, levels, faults

``make views`` then wrote both revisions' hand-off views in that clone
in 18 minutes, beside the last release run. Its SDC checks agreed with
the block's timing within 7.70 ps at every corner (8.20 ps allowed), as
in release 1.6, and both manifests name commit b34ca0c with a clean
tree.

5 CI
====

CI (``.ci/run`` on a clean clone, HOME empty) passed 29 steps and failed
none at 58a1905 in 14.8 minutes, beside the first 15 minutes of the
sign-off run.

6 Failed or unchecked
=====================

- The locked Test cases README says that ``model/gen_cases.py`` writes
  every folder under ``tests/cases``. The folders ``cut_drop``,
  ``cut_drop_hold`` and ``reliability_merge`` have their own generators,
  and ``shift_reset`` is written by ``tests/shift_reset/gen_case.py``.
  Each of these folders carries a README that names its generator.
- The statement on the Doppler range of the best hypothesis rests on
  random bursts of the specified arithmetic, not on a bound.
- The weaknesses of release 1.6 stand (``release_1_6.rst``, section 6).
