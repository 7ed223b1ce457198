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
