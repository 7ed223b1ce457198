..
   ----------------------------------------------------------------------
   mutants.rst
   Mutant survivors and the assertions that catch them
   ----------------------------------------------------------------------

================
Mutant survivors
================

1 Draw
======

The sign-off mutant check (``signoff run signoff/sova.toml --only
mutants,coverage``) draws 30 mutants over all modules and 20 more in
control logic, and must catch 26 and 14 of them. It was first run on the
whole RTL at reliability depth 28 with the restructured add-compare-select
(commit a99bc7c). A survivor of that draw, the first stage of the ring
reset synchronizer never reset (``reset_sync.sv`` line 16), has been
caught since commit 8f41e9d by the ring_reset run, which shifts during the
ring reset and on the two ``ring_clk`` edges after it. Commit 58b42e1
changed the text of the reliability update, which moved the draw.

On the frozen RTL (commit a50786c) the check catches 28 of 30 and 18 of
20. The four survivors are listed below by the check's own numbers. The
packed row declarations of commit cd5e732 moved no mutant, and the
patched sources of the ECO revision draw the same four survivors (runs
signoff-6 and signoff-eco-1).

======  =======  ==========================================================
Mutant  Draw     Change
======  =======  ==========================================================
9       all      ``soft_stream.sv`` line 67: the value after
                 ``if (stream_start)`` stuck at 0 in the logic of
                 ``stream_busy``, which is then never set
28      all      ``soft_stream.sv`` line 84: ``stream_start`` stuck at 1 as
                 the condition of ``symbols_odd``, which then loads the
                 parity of ``stream_symbols`` in every cycle
96      control  ``hypothesis_control.sv`` line 217: ``pending == 2'd2``
                 stuck at 1 in ``survivor_ok``
100     control  ``survivor_store.sv`` line 39: ``write_enable`` is never
                 reset
======  =======  ==========================================================

The arguments below were checked with monitors on copies of the RTL over
all twelve runs. They explain why none of the four changes a port in any
bench run. Mutant 9 leaves the control free to start a burst while one is
sent, but the slot of the sent burst is not ready again before its last
beat. Mutant 28 changes the parity register only between bursts, when it
is not read. Mutant 96 differs only while three hypotheses are untraced,
and the front end is busy for that whole time. Mutant 100 repeats one
survivor write at the first edge of a core reset, and every word that a
traceback reads is written again after the reset.

2 Assertions
============

Each survivor breaks a rule that the specifications state for its unit.
Every rule is a concurrent assertion in ``tb/sova_assertions.sv``, bound
into the unit, and fails in the cycle in which the mutant first departs
from it, whether or not a port shows the change. The rules and their
assertions are listed below.

======  ===============================================  ===============================
Mutant  Rule                                             Assertion
======  ===============================================  ===============================
9       The stream is busy in every cycle in which it    ``stream_busy_while_offered``
        offers a beat, because a burst waits until the
        burst ahead of it has been completely sent
        (Interface Specification, section 6).
28      The parity of N, which zeroes the high byte of   ``symbols_odd_held``
        the last beat, is taken when a burst starts and
        holds until the next start (Interface
        Specification, section 4.2).
96      With three hypotheses started and not traced     ``survivor_rule_three_untraced``
        back, the survivor bank rule admits no start,
        since the traceback two back has not begun
        (Block Specification, section 4.2).
100     No survivor bank is written at a clock edge      ``survivor_write_off_in_reset``
        while the core reset is asserted, because
        assertion clears every control register at once
        (Block Specification, section 6.3).
======  ===============================================  ===============================

The write enable of the survivor store powers up unknown, so the last
assertion is judged from the second edge of the first reset on.

The sign-off command's design check refuses a ``bind`` among the bench's
own files (item ``bench/inside``), so the assertion file is not on the
bench list of ``design.json``. Instead ``tests/assertions/assertions.mk``
adds it to every build of the bench that the project makes: the trace
comparison (``make trace-compare``, a step of ``make ci``), the bench of
the ECO revision and the negative runs below. The bench check of the
sign-off command runs without the assertions.

A copy of the project with the file on its bench list showed that the
command's own build of the bench would enforce them. Its bench check
passed all twelve runs on the unchanged RTL, and with mutant 9 applied
all twelve runs failed on ``stream_busy_while_offered``. Its design check
failed on the three binds.

3 Negative runs
===============

``make assertions-negative`` copies the RTL into ``build/asserts``,
applies each mutant as a patch from ``tests/assertions/``, builds the
bench with the assertions through the simulator's make macro, and runs the
runs that reach the changed state. Each run must fail on its own
assertion, and the same runs must pass on an unchanged copy. The results
on the frozen RTL are listed below, together with the number of the
twelve bench runs that fail under each mutant.

======  ====================================  ========  ================
Mutant  Runs of the negative check            Result    Runs that fail
======  ====================================  ========  ================
9       workload                              Rejected  12 of 12
28      stalls seed 1, hypotheses seed 3      Rejected  2 of 12
96      long_short                            Rejected  7 of 12
100     ring_reset                            Rejected  1 of 12
======  ====================================  ========  ================

The check printed the following lines::

  PASS  stream_busy_never_set +test=workload: rejected (exit 1)
        sova_assertions.sv:24: Assertion failed in sova_tb.dut.u_soft_stream.u_assertions.stream_busy_while_offered: ...
  PASS  pending_two_stuck +test=long_short: rejected (exit 1)
        sova_assertions.sv:51: Assertion failed in sova_tb.dut.u_hypothesis_control.u_assertions.survivor_rule_three_untraced: ...
  PASS  symbols_odd_every_cycle +test=stalls +seed=1: rejected (exit 1)
  PASS  symbols_odd_every_cycle +test=hypotheses +seed=3: rejected (exit 1)
  PASS  write_enable_never_reset +test=ring_reset: rejected (exit 1)
        sova_assertions.sv:80: Assertion failed in sova_tb.dut.u_survivor_store.u_assertions.survivor_write_off_in_reset: ...
  0 failed

With the assertions left out, mutant 9 still passes the trace comparison
on all twelve runs, with every port trace equal to the reference. With
them, all twelve runs of the comparison fail. On the unchanged RTL the
twelve runs pass with the assertions, and so do the twelve runs and the
ceiling run of the ECO revision.

4 Sign-off check with the assertions
====================================

The mutant check was run again on a copy with the assertion file on its
bench list. It caught 28 of 30 and 18 of 20, with the same four
survivors. The check simulates each mutant as one flat netlist of the
top, which holds none of the units that the assertions are bound to, so
the assertions are not part of its mutant runs and cannot change its
count.

5 Proofs
========

Each mutant was compared with the original RTL for sequential
equivalence from reset by the equivalence checker in its reset mode. The
reference was the unchanged RTL and the candidate the mutated RTL after
synthesis with the project's register settings. Both designs started
after the core and ring resets held for four cycles, with scan held off,
registers paired freely and the SRAMs compared at their pins. Each run had
four threads and a budget of 1,200 s.

At the level of the changed unit every mutant is not equivalent, because
with free inputs the change reaches a port of the unit. Each argument of
section 1 rests on the rest of the block, so the proof was tried on the
top. The results are listed below.

======  ==============================  ===========================================
Mutant  Unit alone                      Top
======  ==============================  ===========================================
9       Not equivalent at               No answer. The search for a relation
        ``stream_busy``                 between the registers ended at 836 s, and
                                        at 832 s with unreset registers chosen
                                        after the reset.
28      Not equivalent at               No answer, search ended at 828 s
        ``soft_data[12]``
96      Not equivalent at               No answer, search ended at 829 s
        ``hyp_start``
100     Not equivalent at ``csb0`` of   Not equivalent at ``csb0`` of survivor
        survivor bank 1                 bank 1, after 26 s
======  ==============================  ===========================================

Mutant 100 differs at the pins of survivor bank 1 in the first cycle of a
reset, which is its extra write. The SRAMs are compared at their pins, so
the checker cannot follow whether the word is written again before a
traceback reads it, and a proof would need the contents of the macros in
the design. No survivor is settled by a proof. The checker does
sequential proofs from reset, so no open-tool stand-in was tried. These
runs were made by hand under ``build/asserts/proof`` and are not part of
the make flow.

6 Status
========

The state of each survivor is summarised below.

======  ================================  ============  ===========================
Mutant  Assertion                         Negative run  Proof
======  ================================  ============  ===========================
9       ``stream_busy_while_offered``     Rejected      No answer
28      ``symbols_odd_held``              Rejected      No answer
96      ``survivor_rule_three_untraced``  Rejected      No answer
100     ``survivor_write_off_in_reset``   Rejected      Differs at the SRAM pins
======  ================================  ============  ===========================

The counts before and after the assertions are listed below.

===========================================  ========  ========
Item                                         Before    After
===========================================  ========  ========
Sign-off check, all modules                  28 of 30  28 of 30
Sign-off check, control logic                18 of 20  18 of 20
Survivors caught by the project's bench      0 of 4    4 of 4
Survivors settled by a proof                 0 of 4    0 of 4
===========================================  ========  ========

The four mutants stay survivors of the sign-off check, which passes its
bars with them. Each is now caught by the project's own bench runs, in
the trace comparison and the negative runs, but not by the sign-off
command's bench or mutant check. The negative runs are not a step of
``make ci``.

5 Release 1.1
=============

The clock gating of release 1.1 moved the draw, because the gated units'
text changed. The first sign-off run of the gated RTL caught 25 of 30:
the mutant proofs could not map three arrays that two gates wrote, so no
survivor was tried. With one write clock for each array (commit 9c5845c)
the check catches 26 of 30 and 18 of 20 in both revisions (runs signoff-8
and signoff-eco-3). It set aside, without proof, five mutants that change only a
macro's idle pins or scan mode (11 and 18 of the draw over all modules, 91,
105 and 107 of the control draw) and drew others in their place. The survivors are listed below.

======  =======  ====================================================  ==================================
Mutant  Draw     Change                                                Answer
======  =======  ====================================================  ==================================
10      all      ``soft_stream.sv`` line 68, as mutant 9 of 1.0        ``stream_busy_while_offered``
27      all      ``soft_stream.sv`` line 85, as mutant 28 of 1.0       ``symbols_odd_held``
97      control  ``hypothesis_control.sv`` line 218, as 96 of 1.0      ``survivor_rule_three_untraced``
102     control  ``survivor_store.sv`` line 40, as 100 of 1.0          ``survivor_write_off_in_reset``
19      all      The survivor bank 0 read gate's enable stuck at 1     ``idle_edge_blocked`` (SRAM port
                                                                       assertions), seen to fail on the
                                                                       same change
31      all      ``reliability_update.sv`` line 58: bit 0 of           Case ``reliability_merge``
                 ``hard[LOWER]`` stuck at 1 for state 4, entry 4       (``make mutant-31``), seen to
                                                                       fail on the same change
======  =======  ====================================================  ==================================

Mutant 19 changes only power: the read port of survivor bank 0 takes an
edge every cycle. Mutant 31 lies in the reliability update, which release
1.1 did not change, and is new to the draw because the draw was moved. It
changes soft bits, and a case of its own catches it (section 5.1). The
sign-off bars are met with it.

5.1 Mutant 31
-------------

Mutant 31 reads the hard bit of state 2 as 1 where entry 4 of state 4 is
updated. That bit is entry 3 of state 2, the decision of state 2 one step
earlier. Wherever it is 0, the mutant inverts ``differ`` at this merge.
Where the two paths into state 4 agree on the bit, the entry takes the
minimum with the state's delta, and where they differ it keeps the
predecessor's reliability. The row changes only when the delta is below
that reliability. A soft bit changes only when, in addition, the traced
path passes state 4 at that step and the delta is below every other bound
on the bit within the 28 entries.

The runs made to find out whether the change reaches a port are listed
below. Those marked by hand are not part of the make flow.

==================================================  ==========================================
Run                                                 Result
==================================================  ==========================================
The twelve bench runs in the project's bench        12 of 12 pass
build, with the change as a patch
A copy of the model's register exchange with the    In 32,613 trellis steps of every
change, over the twelve case folders                hypothesis, ``differ`` changes in 12,598
                                                    and the row in 3,734. None of the 2,865
                                                    output beats changes
A monitor bound to the unit in the workload run,    The exit value of some state differs at
by hand                                             19 of 12,384 trellis edges. No beat
                                                    changes
The unit alone, both versions, driven with the      Each version equals the model copy with
decisions and deltas of workload burst 2,           or without the change from step 28 on
hypothesis 0, by hand
A cover on two copies of the unit from rows of      The stored rows differ after 2 steps.
zero (SBY, smtbmc with z3), by hand                 The exit cover had no answer within
                                                    1,200 s at step 25, the first step at
                                                    which the exit can differ
The model copy on 300 random bursts of 64 symbols   See the table below
for each noise level, one matched hypothesis
==================================================  ==========================================

The share of random bursts in which the change alters a soft bit rises with
the noise, as listed below.

=======================================  ===  =====  =====  =====  ======  ======
Noise                                    0    4000   6000   8000   10000   12000
=======================================  ===  =====  =====  =====  ======  ======
Bursts with a changed soft bit, of 300   0    0      1      7      19      34
=======================================  ===  =====  =====  =====  ======  ======

Of 24 changed soft bits in another 300 bursts at a noise of 10000, 22 lie
where both paths agree on the bit and the mutant lowers the reliability,
and 2 where they differ and the mutant keeps a higher one. The mutant is
therefore observable at the ports. The twelve cases miss it because most
of their bursts have less noise, and in their noisy bursts the merge never
sets a soft bit.

The case ``tests/cases/reliability_merge`` answers it. Its generator,
``gen_case.py`` in the same folder, builds four bursts of 256 symbols at a
noise of 10000 with one hypothesis and takes the first seed at which the
changed merge alters at least three soft bits. Seed 8 gives bits 140, 165
and 204 of bursts 1, 2 and 3. The testbench runs the case as its phase run
from the folder given by ``+cases``, and compares every beat with the model.
``make mutant-31`` runs it on a copy of the RTL in the bench build with the
assertions, and ``make mutant-31-negative`` also runs it with
``tests/mutants/merge_lower_stuck.patch`` applied. The negative run printed
the following lines::

  PASS  unchanged +cases=tests/cases/reliability_merge +test=phase: 4 bursts compared, 516 beats compared, 0 beats framing only, 19330 core cycles
  PASS  merge_lower_stuck +cases=tests/cases/reliability_merge +test=phase: rejected with 3 mismatched beats
        ERROR 129247.680 ns, cycle 10664, run phase: burst 1 beat 71: soft_data 1c29, model 1c1c (mismatch)
        ERROR 180151.680 ns, cycle 14864, run phase: burst 2 beat 83: soft_data f2c1, model c1c1 (mismatch)
        ERROR 231249.600 ns, cycle 19080, run phase: burst 3 beat 103: soft_data 1e3f, model 1e1e (mismatch)

Both directions of the change appear. In bursts 1 and 3 the paths differ
and the mutant keeps 41 and 63 where the model gives 28 and 30. In burst 2
they agree and the mutant gives -14 where the model gives -63. The same
case, generated in a copy with the ECO patch applied, passes on the ECO
revision and fails there with the change, on the same three beats. That
run was made by hand.

The counts before and after the case are listed below.

================================================  ========  ========
Item                                              Before    After
================================================  ========  ========
Survivors of release 1.1 caught by the project's  5 of 6    6 of 6
bench
Sign-off check, all modules                       26 of 30  26 of 30
================================================  ========  ========

The sign-off command's bench takes at most twelve runs and the project has
twelve, so the case is not on the bench list of ``design.json``. Mutant 31
therefore stays a survivor of the sign-off check, which was not run again.
The case has no recorded port trace and is not part of the trace
comparison. The ECO flow regenerates only the cases of
``model/gen_cases.py`` in its copy, so the ECO bench does not run it.
``make mutant-31-negative``, which runs ``mutant-31`` first, is a step of
``make ci``.
The run script was seen to fail on the changed RTL where a pass is
required, on the unchanged RTL where a failure is required, on a missing
case folder and on a patch that does not apply.

6 Release 1.2
=============

The restructured differential products of release 1.2 moved the draw
again. The sign-off runs of release 1.2 catch 27 of 30 over all modules
and 18 of 20 of the control logic, at both grades (runs signoff-10 and
signoff-90-1 of the base). Mutant 31 of the 1.1 draw is no longer drawn.
The survivors are listed below; each is a mutant of an earlier draw and
keeps its answer.

======  =======  ====================================================  ==================================
Mutant  Draw     Change                                                Answer
======  =======  ====================================================  ==================================
10      all      ``soft_stream.sv`` line 68, as mutant 10 of 1.1       ``stream_busy_while_offered``
19      all      The survivor bank 0 read gate's enable stuck at 1,    ``idle_edge_blocked``
                 as mutant 19 of 1.1
28      all      ``soft_stream.sv`` line 85, as mutant 27 of 1.1       ``symbols_odd_held``
97      control  ``hypothesis_control.sv`` line 218, as 97 of 1.1      ``survivor_rule_three_untraced``
102     control  ``survivor_store.sv`` line 40, as 102 of 1.1          ``survivor_write_off_in_reset``
======  =======  ====================================================  ==================================

The check set aside without proof five mutants that change only a macro's
idle pins (11 and 18 over all modules, 91, 105 and 107 of the control
draw), as in release 1.1.

Mutant 31 and the sign-off bench in release 1.3
-----------------------------------------------

Sign-off's bench takes at most twelve runs (``signoff help function``, under
design: "The bench has twelve runs at most, and doesn't override
parameters, reach inside dut, use DPI or write files."), and the twelve
locked runs fill it, so the reliability_merge case cannot join the bench
list of the design description. A configuration can add it as an extra
bench (``[[extra_bench]]``), which the help describes as counting for the
coverage and mutant checks "but not at a release". A trial configuration
with the case as an extra bench caught 27 of 30 and 18 of 20, as without
it, because mutant 31 of the release 1.1 draw has not been drawn since
release 1.2. The case therefore stays outside sign-off and is run by
``make mutant-31-negative`` in CI (``carried_1_3.rst``, section 2).
