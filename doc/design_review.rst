..
   ----------------------------------------------------------------------
   design_review.rst
   Findings of the plan reviews and their cover
   ----------------------------------------------------------------------

===========================
Pascoite-SOVA Design Review
===========================

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. They worked concrete cases through the plan
and reported only faults that they could show. Findings DR-1 to DR-11 come
from that review. A second review of the plan worked five more cases
(R2-1 to R2-5), and each of them held for the plan.

The last column names the bench runs of the testbench, the make targets and
the sign-off checks that cover each finding. Figures in it were measured at
the commits that the Block Specification gives for them. The findings are
listed below with their failing case, severity, fix and cover.

======  ============================================  ========  ======================================  ==============================
ID      Failing case                                  Severity  Fix, or reason for none                 Covered by
======  ============================================  ========  ======================================  ==============================
DR-1    256 symbols, 8 hypotheses. Draining and       Serious   Hypotheses overlap in the front end,    Bench run workload, which
        refilling a 9-stage front end at every                  with parameters and a first-step flag   measures ``burst_cycles`` at
        hypothesis gives 2,304 + 7 x 14 + 5 = 2,407             beside the samples (Block               2,353 against 2,400
        cycles.                                                 Specification, section 4.3).
DR-2    The throughput figure rested on internal      Serious   ``burst_cycles`` counts at the ports,   Bench run workload, and
        events, which the bench cannot see and which            from the last input transfer to the     sign-off's goal check on
        come early when an early hypothesis wins.               header transfer.                        its figure
DR-3    7 hypotheses, 480 then 200 symbols. Banks by  Serious   The bank flag toggles at every          Bench runs long_short and
        hypothesis parity give hypothesis 6 of the              hypothesis start and is not reset at a  hypotheses (odd and even H),
        first burst and hypothesis 0 of the second              burst boundary.                         with the RTL assertion that
        bank 0, and steps 0 to 236 are overwritten                                                      no bank is written before
        before traceback.                                                                               its row 0 is read
DR-4    A 290-bit ring write fits inside one burst,   Serious   Hold handshake with held on             Bench runs ring_hold,
        and the idle status is two ring cycles                  ``ring_out``. The limit is latched at   ring_nohold and ring_reset
        stale. A burst that starts mid-write takes              the burst start, and a ring reset has
        mixed words and limit.                                  a stated outcome.
DR-5    The clamp costs 2.0 to 3.1 ns at the slow     Serious   Decisions and delta are registered      make eco-trial, which
        corner with derate, against a 1.5 ns                    between the loops. The trial run        measures the clamp and the
        reserve, and the loop cannot be rebuilt                 measured the clamp at 2.25 ns. The      base's slack, and sign-off's
        within 300 cells.                                       base must keep 2.75 ns and has 4.445    slack check on the base; in
                                                                ns placed. On the routed layouts the    the ECO revision, make
                                                                clamp costs 1.54 ns of the base's       worst-paths on both layouts
                                                                3.78 ns.
DR-6    A soft bank flush with the west edge loses    Serious   No macro face abuts the core edge. At   make check-floorplan (macro
        clk0, csb0, web0 and addr0[9:3], and a ring             least 30 um stays free on every face.   clearance), and sign-off's
        bank flush with the east edge loses csb1 and                                                    routing check (0 violations)
        addr1.
DR-7    The size check admits 1.5 x 72,000 = 108,000  Serious   Synthesis settings alone move the       Sign-off's size check, which
        cells, three times the planned 36,000.                  count by half or more. The depth L =    reads 25,331 cells against the
                                                                28 brings the block nearest the first   ceiling of 51,000, and the
                                                                estimate; the planned size was then     count by unit of make synth
                                                                corrected to about 25,300 and the
                                                                ceiling to 51,000, twice that.
DR-8    A 188-bit frame in the 192-bit ring of the    Minor     The revision states ``RING_LENGTH`` =   make eco-bench, which compares
        ECO revision misplaces every field, and                 192, and its test patch lengthens       the revision with the base's
        read-back is four bits longer.                          every ring write.                       port traces on every port but
                                                                                                        ``ring_out``
DR-9    One read port per soft bank allows one beat   Minor     The rate is stated in the Interface     Bench runs workload and
        in two cycles, so 129 beats take at least               Specification, section 4.3.             stalls, which compare every
        257 cycles.                                                                                     beat. The rate itself is not
                                                                                                        checked.
DR-10   Sign-off adds the 5 mW of each SRAM to its    Minor     None. The result is pessimistic, and    Sign-off's IR check, which
        own Liberty power.                                      the estimated drop is far below 3%.     reads 0.32% (estimate)
DR-11   Sign-off measures utilization on the          Minor     The outline is locked as the box's die  make check-floorplan (44.52%
        bounding box and reads about 33% where the L            area, and the floorplan check measures  on the L), and sign-off's
        has 44%.                                                the L.                                  placement check (33.3% on
                                                                                                        the box)
R2-1    Carrier phase. A noise-free burst that        Serious   Differential branch metrics (each       Bench run phase
        matches a hypothesis, with its carrier                  output times the conjugate of the
        turned 90 degrees, puts the symbol on the               previous one) do not depend on the
        imaginary axis in every hypothesis. A                   phase.
        residual 1/1024 cycle per symbol does the
        same.
R2-2    Ring reset alone during hypothesis 5 of 8.    Serious   A ring reset also asserts the core      Bench runs ring_reset and
        Fields change at any point of a ``clk``                 reset and discards every burst.         both_resets
        cycle, and the core can capture mixed values
        and hang.
R2-3    Short burst after a long one. A 100-symbol    Serious   A hypothesis never writes a survivor    Bench run long_short (480
        burst's second hypothesis overwrites                    word before the traceback that shares   then 100 symbols, a survivor
        survivor words that the 480-symbol traceback            its bank has read it. A slot is free    stall of 374 cycles, every
        still needs. With ``soft_ready`` low a third            once its burst was completely sent.     beat compared). Bench run
        burst overwrites unsent soft bits.                                                              stalls (random sink stalls,
                                                                                                        every beat compared)
R2-4    Stored burst during a hold. A burst stored    Serious   Held is reported only when every        Bench run ring_hold. The host
        while another is searched is searched after             accepted burst has been searched and    raises the hold at the first
        the hold with the new words and limit.                  traced back, including one that has     sample of the last burst
                                                                ended and is not yet stored.            before each change, while the
                                                                                                        burst ahead is searched, and
                                                                                                        held must wait for both.
                                                                                                        Every burst is compared with
                                                                                                        its own configuration.
R2-5    Stale held flag. The host drops the hold for  Serious   The host waits for held = 0 before      Bench runs ring_hold,
        one ring cycle and raises it again while                raising the hold again. ``chan_ready``  reset_sweep and core_reset
        ``ring_out`` still shows held. A core reset             stays low for 4 cycles after a core
        that clears the hold synchronizer opens the             reset.
        same gap.
======  ============================================  ========  ======================================  ==============================

Review of the clock gating plan
===============================

The clock gating of release 1.1 changes the clocking plan, so the plan was
reviewed again before the RTL changed. Findings P-1 to P-5 come from the
review of the architecture's plan. Two reviewers who had no part in the
gate list then got only the requirements, the architecture, the Block
Specification of release 1.0 and the gate list with its measured load
duty, and worked cases through them. Their findings are G-1 to G-8. Each
finding is listed below with its failing case, severity, fix and cover.

======  ============================================  ========  ======================================  ==============================
ID      Failing case                                  Severity  Fix, or reason for none                 Covered by
======  ============================================  ========  ======================================  ==============================
P-1     A gate that closes right after the            Serious   Each port's gate is enabled by the      Assertion
        traceback's last read of survivor row 14                select and by the select one cycle      ``deselected_edge_follows``
        leaves that row open, and hypothesis h+2                later, so every access ends with a      bound to every port of every
        writes row 14 through the other port about              deselected edge at the macro.           wrapper in every bench build
        44 cycles later. The macro model acts only                                                      of the project, seen to fail
        on edges, so the bench cannot see it.                                                           on a gate enabled by the
                                                                                                        select alone (make
                                                                                                        assertions-negative). make
                                                                                                        port-proofs, and sign-off's
                                                                                                        gate-level runs of every
                                                                                                        bench run
P-2     The workload holds six bursts, and the        Serious   The integrators stay on the free        The power record's tables of
        hypotheses read on 42% of its cycles. The               clock, each bank's duty was measured    bank duty and power by unit
        listed banks remove at most about 36% of                on the workload (make bank-activity),   and class before and after,
        the flop clock edges, short of a 22.3 mW                and the standard-cell target is 25.0    and sign-off's goals on
        standard-cell target.                                   mW.                                     ``power_mw`` and standard-
                                                                                                        cell power
P-3     A gate on the hypothesis tags would keep      Serious   The front-end gates take the ring's     make window-proofs, the trace
        hypothesis h's partial sums through the                 reading window delayed to each stage,   comparison of every bench run,
        fill reads of h+1. The derotator,                       and the units are proved equal on       and bench runs hypotheses and
        interpolator, matched filter and most NCO               what reaches the trellis.               long_short
        registers have no load enable.
P-4     The clamp cells go among the trellis clock    Minor     The ECO stage holds every base clock    make eco-check-clock-wires,
        leaves, and in 1.0 the router moved the                 net's wiring through its route, and a   seen to fail on a layout
        wires of four of those leaf nets.                       check compares every clock net's        with one moved clock wire
                                                                wires with the base.                    (make eco-checks-negative)
P-5     The plan's power split left 6 mW unaccounted  Minor     The split was taken from the release    The power record, section 1
        for.                                                    run's per-instance power, with the
                                                                clock tree and the repair buffers as
                                                                lines of their own.
G-1     A core reset asserted in the cycle after a    Serious   The select delays have no reset, and    Assertions
        read clears the select and its delay at                 the core reset opens every port gate,   ``deselected_edge_follows``
        once, the gate stops, and the row stays                 so a port takes deselected edges        and ``reset_edge_passes`` in
        open while the next burst writes it. Scan               through every reset. A row left open    the reset runs (ring_reset,
        shift can end with a selected port in the               at power-up or by scan shift is closed  core_reset, both_resets,
        same way.                                               by the reset that follows.              reset_sweep), each seen to
                                                                                                        fail on its fault. make
                                                                                                        port-proofs, with the reset
                                                                                                        free to fall at any time
G-2     After an idle gap the matched filter's        Minor     The proof compares the outputs that     make window-proofs
        partial sums hold the last burst's pairs,               reach the trellis, from the first
        so its outputs for the fill reads differ                symbol of each hypothesis.
        from 1.0, and the branch-metric front
        registers take them.
G-3     The traceback's soft write registers (17      Minor     They are gated on the steps that are    make gate-equivalence (the
        flip-flops) are taken by the soft banks on              written.                                traceback against 1.0 with
        42% of the cycles, so the rule asks for a                                                       that load condition) and make
        gate.                                                                                           soft-write-proof
G-4     The enable of the branch-metric front         Minor     The window delays were taken from the   make window-proofs and make
        registers did not match the count of its                RTL's stages, and the bank count uses   bank-activity
        bank, so a load at the end of a burst could             the same window.
        fall outside the gate.
G-5     The 25.0 mW standard-cell goal was not        Minor     None before the layout. It is measured  Sign-off's goal on standard-
        derived, and with the trunk and the gates'              on the workload run of the routed       cell power, and the power
        own power the saving may fall short.                    layout, and the power record gives      record's table before and
                                                                the split.                              after
G-6     The configuration ring idles on 95% of its    Minor     It stays on the free ring clock. The    The power record, section 3
        ring clock cycles, and a gate would cost                ECO's ceiling flops join its clock
        well under its saving.                                  leaf with the ring's load
                                                                multiplexers, as in the frozen ECO.
G-7     The bank table covered about 3,750 of the     Minor     The table lists every bank of 16        The power record, section 2
        3,897 registers, so the rule was not shown              flip-flops or more found by the
        to hold for the rest.                                   grouping of the RTL's registers by
                                                                load condition, and states the count
                                                                of the smaller groups.
G-8     The new select-delay and window registers     Minor     The chain lengths are taken from the    make scan-shift on the final
        change the chain lengths of 463 and 193.                layout's chain record and stated in     netlist
                                                                the integration notes.
======  ============================================  ========  ======================================  ==============================

The reviewers also named points that an RTL engineer could build wrongly.
They were settled in the RTL and are proved by the targets above: the soft
banks' read-data register keeps its load condition behind its port gate,
a comb pair's clear loads zero into its delays and leaves its partial sum
and output word as they were, and each best-score gate opens only on a
score strobe of its slot. The clock-gating checks are judged in ``func``.
In ``shift`` the test enable holds every gate open, so an enable has no
effect there.

Review of the 90 MHz speed grade
================================

Release 1.2 signs each layout off at two periods and restructures the
differential products, so the plan was reviewed again before the RTL
changed. Findings S-1 to S-6 come from the review of the architecture's
plan. A reviewer who had no part in the change then got only the
requirements, the architecture and the Block Specification with its
section 10, recomputed every figure of that section and worked cases
through it. The reviewer's findings are V-1 to V-5, and the points that
were checked and held are listed after the table. Each finding is listed
below with its failing case, severity, fix and cover.

======  ============================================  ========  ======================================  ==============================
ID      Failing case                                  Severity  Fix, or reason for none                 Covered by
======  ============================================  ========  ======================================  ==============================
S-1     A layout at 24.0 mW of standard-cell power    Serious   Each grade's configurations hold only   The four sign-off runs, each
        at 82.5 MHz draws about 26.2 mW at 90 MHz.              that grade's goals, and the 90 MHz      with its own goals and its
        It meets 27.3 mW, yet fails if the 25.0 mW              configurations run the bench at         workload at its own period
        goal of 82.5 MHz is carried into the 90 MHz             11.11 ns from a copy of the design
        configuration.                                          description, because sign-off takes
                                                                the activity at the constraints'
                                                                period.
S-2     ``soft_ready`` keeps +0.03 ns at 11.11 ns on  Serious   The layout is built for 11.11 ns, the   The 90 MHz sign-off runs and
        the 1.1 layout, and a tree that reaches                 stream's pin buffers and pin nets are   ``make worst-paths``, class
        ``read_step`` 30 ps earlier fails it.                   held. After synthesis at 11.11 ns the   ``soft_ready in``, at both
                                                                pin's worst path has 8 cells (to        periods
                                                                ``soft_valid``, +1.205 ns), where
                                                                1.1's had 17 (to ``read_step[8]``).
                                                                The RTL's logic from the pin is two
                                                                gates into the register enables and
                                                                was not rewritten. Every port path
                                                                must keep +0.3 ns at 11.11 ns.
S-3     Rounding moved across a register leaves an    Minor     No register's content moves: the first  ``make front-equivalence``
        unrounded value in it, and a per-unit proof             symbol's select moves after the         (the unit against release
        that pairs registers fails there.                       products inside one stage, and no       1.1, register by register)
                                                                logic moves into the trellis loops.     and its negative run, and
                                                                                                        ``make trace-compare``
S-4     The mutant 31 test was asked of a locked      Minor     The mutant changes soft bits in noisy   ``make mutant-31`` and
        bench, and the mutant may be unable to                  bursts. A new case beside the locked    ``mutant-31-negative`` in
        change any output.                                      ones (``reliability_merge``), which     ``make ci``; the mutant
                                                                the locked testbench reads, passes on   record, section 5.1
                                                                the RTL, and the bench rejects the
                                                                mutant on three beats.
S-5     Release 1.1 was described as signed off       Minor     The README states that 1.1 is SIGNOFF   README, section Status
        while a project bound stood in the pending              PASS by the sign-off command, with one
        list.                                                   listed miss of the project's own clock
                                                                bound.
S-6     The ECO revision's worst path, +0.313 ns at   Minor     The ECO revision's endpoints below      The ECO revision's 90 MHz
        12.12 ns, becomes -0.70 ns at 11.11 ns, and             +1.01 ns are listed from its own run    sign-off run and the timing
        a path made by the clamp cannot be fixed by             at 11.11 ns. They are the base's        record of the grade, section
        the base's RTL.                                         classes, and no clamp path lies below   1
                                                                +1.01 ns, so the ECO stage repairs at
                                                                11.11 ns and must close at both
                                                                periods.
V-1     The link needs +0.3 ns at 11.11 ns, so its    Minor     The ceiling is given as 9.9 ns plus     The 90 MHz sign-off runs and
        feedthrough may take 0.91 ns, which would               the achieved feedthrough delay, and     the link's path in
        open 92.5 MHz, against the plan's "about                the record states both. The +0.3 ns     ``make worst-paths``
        92 MHz" ceiling.                                        rule stands for the link.
V-2     The grade-dependent limits were stated in     Minor     Section 10.2 lists every limit and      The goals of the four sign-off
        four ways: which power goals a 90 MHz                   budget at both grades with its rule.    runs, and the constraints as
        configuration holds, whether the ring field             The ring field bound is 2 T, 22.22 ns   sign-off read them
        bound follows the period, and the SRAM pin              at 90 MHz.                              (``timing/func/*/effective.sdc``)
        bound and test port budgets in ns.
V-3     Taken literally, the earliest free leaves     Minor     Only free registers' clock pins move    The clock report's check that
        are those that drive clock gates and SRAM               behind a leaf delay buffer; gates and   every leaf delay buffer clocks
        pins, and a buffer there moves a ring                   SRAM pins stay on the leaf's net.       free registers alone, and its
        bank's clk0 by 0.29 ns, over the 0.222 ns                                                       negative run in make
        bound.                                                                                          reports-negative; the SRAM pin
                                                                                                        bound at every corner
V-4     The clamp's reserve of 2.75 ns was not        Minor     The reserve at 11.11 ns is the clamp's  ``make worst-paths``, classes
        restated for 11.11 ns, and the 1.1 figures              routed cost plus 0.5 ns, 2.04 ns, on    ``metric difference to rows``
        give the exit path 2.19 ns there.                       the rows and the exit value.            and ``trellis to survivor
                                                                                                        word``, and the ECO closing
                                                                                                        at 11.11 ns
V-5     Subtracting 1.01 ns does not screen paths     Minor     Both 1.1 layouts were timed at          The timing record of the
        under a bound of two core periods, which                11.11 ns directly, and every endpoint   grade, section 1
        lose 2.02 ns.                                           below +0.3 ns there is listed too.
======  ============================================  ========  ======================================  ==============================

The reviewer recomputed and found sound: the periods, the throughput gain
and the link's budgets at 12.12, 11.11 and 10 ns; the plan's table of
slacks at 11.11 ns; the shift mode's worst slack, which does not depend
on the grade; the identity of the restructured sums with the old ones for
every operand, the first symbol after a reset, hypotheses that follow
each other and idle gaps; the 25-bit width of the sums; the SRAM pin
bound and the half-cycle SRAM reads; the drift allowance of the leaf
delays at the slow and the fast corner; hold with delayed free leaves;
the clock gates' enable checks; the ring field bound at both grades; the
power goals of the grade; and the reset lengths. It did not check
whether sign-off passes ``CORE_PERIOD`` to the constraints, which the
sign-off runs of both grades show, or the link's real port load.

Review of the spare cells and the metal-only ECO
================================================

Release 1.3 puts spare cells into the base and builds the ECO revision
from them in metal only. Findings M-1 to M-5 come from the review of the
architecture's plan. A reviewer who had no part in the change then got
only the requirements, the architecture and the implementation plan of
the spares and the ECO (groups, mix, ECO steps and timing), recomputed
its figures (753 spares and 164 tie cells in that plan, the 23-cell
kit, the placed clamp's cost of 1.557 ns) and worked cases through it.
The reviewer's findings are R-1 to R-5. Each finding is listed below with
its failing case, severity, fix and cover.

======  ============================================  ========  ======================================  ==============================
ID      Failing case                                  Severity  Fix, or reason for none                 Covered by
======  ============================================  ========  ======================================  ==============================
M-1     One mix of at least 18 cells on a 50 um grid  Serious   The 50 um grid covers the trellis and   Specification section 11.2
        over about 0.44 mm2 of logic needs some 68              the reliability update only, a 100 um   and 11.3 (inventory by region
        groups and about 1,220 spares, 6% of the                grid the other logic. The clamp kits    and type), and the spare
        cells against a plan of 2% to 4%.                       stand at the delta registers. 851       check of the ECO
                                                                spares, derived in the specification.
M-2     Four ring-type flops all used by the ceiling  Serious   Eight ring-type flops at the ring's     The trial ECOs in the release
        leave none for a later ring fix, and the                head, and drive-8 buffers in every      record, and the spare check
        clamp's drive-8 buffers had no spare type.              kit. The clamp was timed by trial       (sdfstp_1 4 of 8 used)
                                                                ECOs before the base was frozen.
M-3     The base carries several hundred cells that   Serious   The spares are stated as the block's    Specification section 11.1,
        serve no function of the base, and spare                provision for the one late change,      the README, and the scan
        flops stay outside the scan chains.                     with count, types, area and leakage;    shift of both revisions
                                                                their faults are untestable by design
                                                                and they are not counted in the cell
                                                                figure.
M-4     Cell pins are on li1, so every spare pin      Minor     Every layer through li1 stays as in     Sign-off's frozen check (base
        that the ECO uses needs a new mcon.                     the base; the ECO changes mcon, met1    layers) and the ECO route on
                                                                to met4 and their vias.                 met1 to met4
M-5     With base layers kept, sign-off's frozen      Minor     The project's count of added and        Sign-off's frozen check; the
        check fails on any added or moved cell, so              moved cells is dropped. The release     spare table of make
        the project's own count repeats it.                     record lists the spares used by type.   eco-check-spares
R-1     The kit types were held at exactly twice the  Serious   Three of each general type beside the   make eco-check-spares (at
        clamp's use and 26 general types had one                kits, the comparison node at drive 4    least half of every type
        instance in the region, so any fix broke the            in the kit, and the ECO takes a type    unused, over the block and
        half rule.                                              only within the half rule.              in the reliability region)
R-2     The ring group held only flops: no load mux   Serious   The ring group holds eight mux2, eight  The ECO's slew and
        or driver beside them, and a drive-1 flop               buffers of drive 4 and four diodes      capacitance at sign-off, and
        would drive the ceiling 300 um or more to               beside its eight flops. Each ceiling    the ceiling class of the
        the trellis.                                            bit runs through a buffer at the head   worst-path report
                                                                and a drive-8 buffer of the kits.
R-3     The plan ties the spare flops' clocks, and a  Minor     Spare flops join leaf nets of the       Sign-off's constrained check
        trial with open clock pins failed sign-off's            built tree with data and scan tied. No  on the base; sign-off's frozen
        constrained check on all 32 spare flops.                clock net changes in the ECO, so the    check (clock tree) and make
                                                                frozen exception covers only the four   eco-check-held-wires on the
                                                                ceiling flops, by base and new name.    ECO
R-4     The held-wire method is noted to crash when   Minor     The route was run on the database and   The ECO stage's own
        run on the database, and a DEF streamed from            did not crash. Held nets are compared   comparison and make
        elsewhere loses its vias.                               with the base after the route, and the  eco-check-held-wires; LVS of
                                                                GDS is merged in the flow's folder.     sign-off
R-5     The clamp's reserve (its delay plus 0.5 ns,   Minor     The release record gives the clamp's    The clamp's classes at both
        Block Specification, section 8.2) is not                classes at both periods against the     periods in the release
        asked of release 1.3, so a clamp that closes            base's, and both revisions close on     record: the reserve holds at
        narrowly on one base may not close on the               the frozen base itself. The reserve is  12.12 ns and misses by
        next.                                                   stated as measured, not made a limit.   0.001 ns at 11.11 ns
======  ============================================  ========  ======================================  ==============================

Release 1.4: clock tree at its cause
====================================

Release 1.4 mends the clock tree of release 1.3 at its cause and closes
the other findings of that release's review. The review read the 1.3
records and layouts, and its findings are C-1 to C-6. Each finding is
listed below with its failing case, severity, fix and cover. The function
does not change.

======  ============================================  ========  ======================================  ==============================
ID      Failing case                                  Severity  Fix, or reason for none                 Covered by
======  ============================================  ========  ======================================  ==============================
C-1     Sign-off's clock skew figure grew from        Serious   The clock report gives latency by       make clock-report at every
        0.33 ns (1.2) to 0.94 ns (1.3) untraced, and            branch, global and local skew and       corner, mode and period, in
        the project's own report measured only the              slew, with bounds from the period       make signoff; make
        gated-less-free mean, so no figure of the               budget (Block Specification, section    clock-report-negative (a leaf
        project caught a wide spread.                           10.5). The trace of 1.3: five spare     moved a level up); the release
                                                                flops on nets that feed clock gates.    record, section 2
C-2     The NCO bank came 0.45 ns after the           Serious   The tree builder spends no skew on      The global skew bound at every
        derotator bank in trial t5, and a 0.4 ns                purpose and repair keeps the tree;      corner; the margin decision in
        setup margin in repair covered it, which                the global skew bound would reject      the release record, section 4
        also moved utilization.                                 such a bank. The margin stays on its
                                                                own measured reason, post-route
                                                                degradation of single paths.
C-3     Spare flops left the clock for the tree's     Moderate  Spare flops stay on the clock through   The spare-flop branch of the
        step and joined leaves after it, outside the            the tree's step and are clustered and   clock report, and its global
        balancing; a trial failed clock slew at                 balanced like registers. Only the       skew, which counts them
        157.6 ps at one of them.                                ring spares move to the leaf of
                                                                chain[187] for the ECO.
C-4     The ECO cured its one antenna fault with a    Moderate  A metal bridge to the next layer up     The ECO stage's log and change
        diode spare 105 um from the pin.                        where the gate's wire starts its long   list; make eco-antenna-negative;
                                                                run; a diode spare only where that      sign-off's antenna check on the
                                                                fails, then the nearest free one.       ECO
C-5     The clamp's reserve (delay plus 0.5 ns)       Minor     Open. The rebuilt base misses it by     The clamp's classes at both
        missed by 0.001 ns at 11.11 ns in the 1.3               0.269 ns at 11.11 ns. A trial with the  periods in the release record,
        base.                                                   reserve as a bound for repair on the    section 6, beside the trial
                                                                delta paths held it by 1.4 ns but was
                                                                not signed off in this release.
C-6     The bench ended a cut burst only when the     Moderate  The bench ends a cut burst at the cut   make bench-cut-drop-hold at
        next burst's first sample was accepted,                 and checks the hold grant both ways:    both periods (CI), and its
        while the block grants the hold once the                never while a burst is open and not     negative run on two patched
        cut has happened, so a correct block failed             cut, and within four ring cycles once   copies of the RTL
        the hold rule and no checked traffic reached            it is due. The case cut_drop_hold
        the dropping cut.                                       reaches the branch in checked traffic.
======  ============================================  ========  ======================================  ==============================

Release 1.5: the clamp's reserve and clock bounds with room
===========================================================

Release 1.5 builds the clamp's reserve into the base and gives the clock
bounds room at their cause. The review read the 1.4 records and layouts,
and its findings are D-1 to D-5. Each is listed below with its failing
case, severity, fix and cover. The function and the testbench do not
change.

======  ============================================  ========  ======================================  ==============================
ID      Failing case                                  Severity  Fix, or reason for none                 Covered by
======  ============================================  ========  ======================================  ==============================
D-1     The clamp's reserve missed by 0.269 ns at     Serious   Repair after the tree works against a   The clamp classes of both
        11.11 ns in the released base (+2.161 ns                maximum delay of the period less the    revisions at both periods in
        against 1.930 + 0.5 ns), and the ECO kept               reserve (1.930 + 0.5 ns) on the paths   the release record, sections
        +0.231 ns there. The worst clamp path starts            from the delta registers into the rows  2 and 3, from make
        at a drive-1 delta register that the                    and the survivor word, in the flow      worst-paths and make
        metal-only ECO cannot resize.                           only (Block Specification, section      eco-worst-paths in make
                                                                8.2). The reserve holds by 1.507 ns.    signoff
D-2     The gated-less-free mean of clk held by 3 ps  Moderate  The routed trim sizes the cells of the  make clock-report at every
        at ss and the ff skew by 8 ps. The routed               tree one step at a time on an           corner, mode and period, with
        trim moved a leaf by a whole buffer stage               extraction that matches sign-off's      each figure's margin in the
        (about 0.2 ns at ss), four times the offset             (OpenROAD, the kit's rules of each      release record, section 4
        bound.                                                  corner), in two rounds.
D-3     The ring's spare flops joined the leaf of     Minor     They stay where the tree's build        The ring branch of the clock
        chain[187] after the tree (ring_clk skew                clusters them. The ECO's ceiling flops  report; make eco-check-leaves
        0.080 ns), against the specification's rule             need only be sinks of a ring_clk leaf,  and eco-check-clock-wires with
        that spare flops are clustered like                     and sign-off times their hold into      their negative runs
        registers.                                              chain[187].
D-4     The clock-tree picture was cropped and had    Minor     The picture frames the whole die, with  make clock-picture, the
        no legend.                                              a ring at each leaf driver, a square    picture in the README
                                                                at each gate and a legend in the
                                                                notch.
D-5     All eight verdicts of release 1.4 read the    Minor     The release clone stands beside the     The lock line of every verdict
        lock check as not applicable, because the               locked copy.                            in the release record,
        release clone had no locked copy beside it.                                                     section 7
======  ============================================  ========  ======================================  ==============================
