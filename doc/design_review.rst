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
(R2-1 to R2-5), and each of them held for the plan. The bench runs named in
the last column are those of the testbench.

The findings are listed below with their failing case, severity, fix and
cover.

======  ============================================  ========  ======================================  ======================
ID      Failing case                                  Severity  Fix, or reason for none                 Covered by
======  ============================================  ========  ======================================  ======================
DR-1    256 symbols, 8 hypotheses. Draining and       Serious   Hypotheses overlap in the front end,    workload
        refilling a 9-stage front end at every                  with parameters and a first-step flag
        hypothesis gives 2,304 + 7 x 14 + 5 = 2,407             beside the samples (Block
        cycles.                                                 Specification, section 4.3).
DR-2    The throughput figure rested on internal      Serious   ``burst_cycles`` counts at the ports,   workload
        events, which the bench cannot see and which            from the last input transfer to the
        come early when an early hypothesis wins.               header transfer.
DR-3    7 hypotheses, 480 then 200 symbols. Banks by  Serious   The bank flag toggles at every          long_short, hypotheses
        hypothesis parity give hypothesis 6 of the              hypothesis start and is not reset at a
        first burst and hypothesis 0 of the second              burst boundary.
        bank 0, and steps 0 to 236 are overwritten
        before traceback.
DR-4    A 290-bit ring write fits inside one burst,   Serious   Hold handshake with held on             ring_hold,
        and the idle status is two ring cycles                  ``ring_out``. The limit is latched at   ring_nohold,
        stale. A burst that starts mid-write takes              the burst start, and a ring reset has   ring_reset
        mixed words and limit.                                  a stated outcome.
DR-5    The clamp costs 2.0 to 3.1 ns at the slow     Serious   Decisions and delta are registered      trial ECO run, timing
        corner with derate, against a 1.5 ns                    between the loops. A trial run          run
        reserve, and the loop cannot be rebuilt                 measures the clamp, and the base keeps
        within 300 cells.                                       it plus 0.5 ns.
DR-6    A soft bank flush with the west edge loses    Serious   No macro face abuts the core edge. At   floorplan check in CI,
        clk0, csb0, web0 and addr0[9:3], and a ring             least 30 um stays free on every face.   global routing
        bank flush with the east edge loses csb1 and
        addr1.
DR-7    The size check admits 1.5 x 72,000 = 108,000  Serious   None. Synthesis settings alone move     cell count of each
        cells, three times the planned 36,000.                  the count by half or more, so the       synthesis
                                                                locked figure is a ceiling.
DR-8    A 188-bit frame in the 192-bit ring of the    Minor     The revision states ``RING_LENGTH`` =   ECO trace comparison
        ECO revision misplaces every field, and                 192, and its test patch lengthens
        read-back is four bits longer.                          every ring write.
DR-9    One read port per soft bank allows one beat   Minor     The rate is stated in the Interface     workload, stalls
        in two cycles, so 129 beats take at least               Specification, section 4.3.
        257 cycles.
DR-10   Sign-off adds the 5 mW of each SRAM to its    Minor     None. The result is pessimistic, and    sign-off IR drop
        own Liberty power.                                      the estimated drop is far below 3%.
DR-11   Sign-off measures utilization on the          Minor     The outline is locked as the box's die  floorplan check in CI
        bounding box and reads about 33% where the L            area, and the floorplan check measures
        has 44%.                                                the L.
R2-1    Carrier phase. A noise-free burst that        Serious   Differential branch metrics (each       phase
        matches a hypothesis, with its carrier                  output times the conjugate of the
        turned 90 degrees, puts the symbol on the               previous one) do not depend on the
        imaginary axis in every hypothesis. A                   phase.
        residual 1/1024 cycle per symbol does the
        same.
R2-2    Ring reset alone during hypothesis 5 of 8.    Serious   A ring reset also asserts the core      ring_reset,
        Fields change at any point of a ``clk``                 reset and discards every burst.         both_resets
        cycle, and the core can capture mixed values
        and hang.
R2-3    Short burst after a long one. A 100-symbol    Serious   A hypothesis never writes a survivor    long_short, stalls
        burst's second hypothesis overwrites                    word before the traceback that shares
        survivor words that the 480-symbol traceback            its bank has read it. A slot is free
        still needs. With ``soft_ready`` low a third            once its burst was completely sent.
        burst overwrites unsent soft bits.
R2-4    Stored burst during a hold. A burst stored    Serious   Held is reported only when every        ring_hold
        while another is searched is searched after             accepted burst has been searched and
        the hold with the new words and limit.                  traced back.
R2-5    Stale held flag. The host drops the hold for  Serious   The host waits for held = 0 before      ring_hold,
        one ring cycle and raises it again while                raising the hold again. ``chan_ready``  reset_sweep,
        ``ring_out`` still shows held. A core reset             stays low for 4 cycles after a core     core_reset
        that clears the hold synchronizer opens the             reset.
        same gap.
======  ============================================  ========  ======================================  ======================
