..
   ----------------------------------------------------------------------
   carried_1_3.rst
   Items carried from release 1.2 into release 1.3
   ----------------------------------------------------------------------

====================================
Items carried from release 1.2
====================================

The runs below were made on the tree of commit 54b5f2d with the sign-off
command 1.6d, its bench, coverage and mutant checks only, four jobs at a
time.

1 Coverage at 90 MHz
====================

1.1 Cause
---------

At 11.11 ns the bench reaches 718 of 720 RTL lines. The lines missed are
``hypothesis_control.sv`` 173 and 174, the branch in which a cut drops the
open burst while the next burst's first sample waits at the port with
``hold_sync`` high. Sign-off's coverage data of each run shows that at
12.12 ns only the both_resets run (seed 5) takes that branch, once, and
that no run takes it at 11.11 ns.

The branch is taken in the run's random start, before its first resets.
For seed 5 that window lasts 14 core cycles, and the block starts it from
its power-up state, with its reset synchronizer low for two edges. The
bench drives ``chan_valid`` and ``chan_first`` at random on each falling
``clk`` edge, and ``ring_hold`` at random on each falling ``ring_clk``
edge, from one common generator. The first falling ``ring_clk`` edge comes
at 103.331 ns (3.331 ns phase, 100 ns period) at both periods, but falls
between the core's falling edges 8 and 9 at 12.12 ns and between 9 and 10
at 11.11 ns, so ``ring_hold`` takes a different draw. The cycles of the
window are listed below at both periods.

=======================  =================================  =================================
Event                    12.12 ns                           11.11 ns
=======================  =================================  =================================
Burst start accepted     edge 10 (115.14 ns)                edge 10 (105.55 ns)
``ring_hold`` drawn      1 at 103.331 ns                    0 at 103.331 ns
``hold_sync`` high       from edge 12 (139.38 ns)           never in the window
First sample presented   edge 13 (151.50 ns), one sample    edge 13 (138.88 ns), one sample
                         stored                             stored
Outcome                  ``chan_ready`` low, cut drops the  accepted, a new burst starts
                         burst (lines 173 and 174)          (lines 169 and 170)
Both resets              cycle 14                           cycle 14
=======================  =================================  =================================

No judged traffic of the locked bench can take the branch. A trial case
for the ring_hold run, with a burst cut at 20 symbols while the hold of
the run's repeated ring write is up, took the branch at both periods with every beat equal
to the model's, and failed on the bench's own rule that no hold is
granted while a burst is written:

.. code-block:: text

   CUT DROP 1 at 97366.020 ns, hold_sync 1
   ERROR 97703.331 ns, cycle 8061, run ring_hold: held was reported while burst 3 was being written
   run ring_hold: 6 bursts compared, 197 beats compared, 0 beats framing only, 14467 core cycles
   BENCH FAIL: 1 errors in run ring_hold

The bench ends a cut burst only when the next burst's first sample is
accepted, while the block grants the hold once that sample has cut the
burst (Interface Specification, section 5.3). The two disagree exactly in
the state of this branch. The bench is locked, so the trial was not kept.

1.2 Fix
-------

The case ``tests/cases/cut_drop``, written by its own ``gen_case.py``
from the model, is run as the both_resets run with seed 6. Of seeds 1 to
300, 92 take the branch in the random start at 12.12 ns, 82 at 11.11 ns
and 54 at both, and seed 6 is the first of those. Of the case's five
bursts, three are compared with the model after the resets, one is
discarded by the second pair of resets and one is dropped at a cut.
``make bench-cut-drop`` builds the bench with its assertions and a
counter bound into the framing logic, runs the case at both periods, and
fails unless both runs pass and the branch is taken. Its negative run,
``make bench-cut-drop-negative``, runs the locked both_resets run at
11.11 ns, where the check must report the miss. Each target printed the
lines below.

.. code-block:: text

   PASS  +cases=tests/cases/cut_drop +test=both_resets +seed=6 at 12.12 ns: dropping cuts 1, 3 bursts compared, 57 beats compared, 0 beats framing only, 6857 core cycles
         CUT DROP 1 at 236.340 ns, hold_sync 1
   PASS  +cases=tests/cases/cut_drop +test=both_resets +seed=6 at 11.11 ns: dropping cuts 1, 3 bursts compared, 57 beats compared, 0 beats framing only, 7142 core cycles
         CUT DROP 1 at 238.865 ns, hold_sync 1

   FAIL  +test=both_resets +seed=5 at 11.11 ns: the dropping cut was not reached
   PASS  the check rejects the locked run at 11.11 ns

The counter also took the twelve locked runs at both periods. Only
both_resets at 12.12 ns reached the branch, as sign-off's coverage data
shows. The run script was seen to fail on a missing program, on a missing
period and on a log without the count, and the trial ring_hold case
failed it at both periods as a run that did not pass.

1.3 Sign-off's bench list
-------------------------

The case cannot join the bench list of ``design.json``, which holds
twelve runs. ``signoff help function`` states, under design:

.. code-block:: text

   The bench has twelve runs at most, and doesn't override parameters, reach inside dut, use DPI or write files.

Time does not bind. The twelve runs took 1.0 s of run time together at
12.12 ns and 1.5 s at 11.11 ns, against the 40 s that the same help gives
for all runs. The configuration can name a further bench instead
(``[[extra_bench]]``), which the help describes as "another bench of the
same top; counts for both checks, but not at a release". A trial copy of
each configuration under ``build/carried/signoff/`` added the testbench
with the cut_drop case and the reliability_merge case as such a bench.
Its coverage at 11.11 ns is listed below beside that of the unchanged
configuration.

=====================================  ===================  ===================
Coverage at 11.11 ns                   Bench list alone     With the extra bench
=====================================  ===================  ===================
Lines                                  718 of 720           720 of 720
Branches                               276 of 278           277 of 278
=====================================  ===================  ===================

The extra run reached lines 173 and 174 in sign-off's own coverage build.
The one branch left is the bypass of ``reset_sync.sv`` line 27 in
``test_mode``, which no run takes at either period. Sign-off noted on the
trial run:

.. code-block:: text

   note: lines: 99.7% by the design's own bench alone, which is what binds at a release
   note: branches: 99.3% by the design's own bench alone, which is what binds at a release

The runs were ``signoff run signoff/sova_90mhz.toml --only
design,bench,coverage --out build/signoff/carry_90_before -j 4`` and the
same with the trial configuration and ``carry_90_extra``. At 12.12 ns
(``carry_82_before``) the bench list alone covers 720 of 720 lines and
277 of 278 branches.

2 Mutant 31
===========

Sign-off's bench takes no thirteenth run, by the help line above, so the
mutant-31 case cannot join the bench list. Run as an extra bench, it
counts in the mutant check outside a release. The trial configuration
with both cases, ``signoff run build/carried/signoff/sova_extra.toml
--only design,bench,mutants,coverage --out build/signoff/carry_82_extra
-j 4``, gave the counts below beside the unchanged configuration
(``carry_82_mutants``).

=======================  ===================  ====================
Mutant check             Bench list alone     With the extra bench
=======================  ===================  ====================
All modules              27 of 30             27 of 30
Control logic            18 of 20             18 of 20
Survivors                10, 19, 28, 97, 102  10, 19, 28, 97, 102
=======================  ===================  ====================

Mutant 31 of the release 1.1 draw is no longer drawn since release 1.2,
so the extra bench cannot change the count. Sign-off noted that 90.0% by
the design's own bench alone is what binds at a release. The case stays
with ``make mutant-31-negative``.

3 Link load
===========

The link's driver and load, its margin under a heavier load and the
derivation are given in the Integration Notes, section 6.4. The pin
buffer of ``chan_ready`` in the placed layout (``make place``, 23 s) is
``port_buffer_chan_ready``, a ``sky130_fd_sc_hd__buf_4``. The figures
were made with::

    python3 scripts/link_load.py --lib $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
        --cell sky130_fd_sc_hd__buf_4 --slew 0.035 --margin 0.448

which printed::

   rise: 3.118 ns/pF from 0.1 to 0.2 pF, 0.448 ns used up at 0.1619 pF, transition 0.75 ns at 0.1733 pF
   fall: 1.578 ns/pF from 0.1 to 0.2 pF, 0.448 ns used up at 0.2914 pF, transition 0.75 ns at 0.3572 pF

The input transition of 0.035 ns and the edge come from the open timer on
the placed DEF with placement parasitics at 11.11 ns. There the path kept
+0.270 ns rising and +0.363 ns falling at 20 fF, and with the load set to
50, 100, 150 and 200 fF it lost 0.089, 0.247, 0.403 and 0.559 ns, 8 ps
less than the Liberty estimate at each point.

4 Not checked
=============

- The lock check was not applicable in these runs: sign-off compares with
  a lock folder beside the project, which this clone does not have.
- The branch is reached only in the unjudged random start, so its outcome
  there is not compared with the model. Seed 6 misses it at 10.0 ns and
  12.5 ns, and depends on the block's power-up state in the simulator.
- The routed layouts of release 1.2 were not rebuilt, so the link figures
  rest on the sign-off figure of +0.448 ns, the placed layout's input
  transition and the Liberty tables, not on a routed run with a heavier
  load. The effect of a weaker driver of ``chan_first`` was not estimated.
- The extra bench was tried only in copies of the configurations under
  ``build/``, and neither sign-off configuration was changed.
