..
   ----------------------------------------------------------------------
   mutants.rst
   Mutant draw, survivors and their answers
   ----------------------------------------------------------------------

================
Mutant survivors
================

The sign-off mutant check (``signoff run signoff/sova.toml --only
mutants,coverage``) was first run on the whole RTL at reliability depth 28
with the restructured add-compare-select (commit a99bc7c). It passed its
bars with 28 of 30 mutants caught over all modules and 18 of 20 in control
logic. Coverage passed at the same time. Four mutants survived, and each
was answered as below.

==============================================  ======================================================
Survivor                                        Answer
==============================================  ======================================================
``reset_sync.sv`` line 16: the first stage      Caught since commit 8f41e9d. The ring_reset run now
of the ring reset synchronizer is never         shifts during the ring reset and on the first two
reset                                           ``ring_clk`` edges after release, which the interface
                                                says are ignored, and the read-back must be the reset
                                                image. The mutant reads back bit 186 as 1.
``soft_stream.sv`` line 67: ``stream_busy``     Not observable at the ports. Its only use is
never set                                       ``stream_start = ~stream_busy & slot_ready[slot]``, and
                                                while a burst is sent its slot's ready flag is clear:
                                                it is set again only after a new burst of that slot has
                                                been traced back, and a new burst takes the slot only
                                                after the sent one ends.
``hypothesis_control.sv`` line 217:             Not observable. ``survivor_ok`` differs only while
``pending == 2`` stuck at 1                     three hypotheses are untraced, which lasts at most
                                                about 19 cycles (the longest seen was 19, in
                                                long_short), while the start that caused it keeps the
                                                front end busy for N+2 >= 34 cycles. No start can
                                                fall in that window.
``soft_stream.sv`` line 84: the condition       Not observable. With the condition stuck, the parity
``stream_start`` of ``symbols_odd`` stuck       register follows ``slot_symbols[stream_slot]`` in every
at 1 (drawn again after commit 58b42e1)         cycle. That value is constant while the slot's burst
                                                is sent, since the slot takes no new burst before the
                                                last beat; it changes only after the last beat, when
                                                the register is no longer read, and the next start
                                                loads it again.
``survivor_store.sv`` line 39:                  Not observable. Its only effect is one repeated write
``write_enable`` never reset                    at the first edge after a core reset. Every survivor
                                                word that a traceback reads is written by the forward
                                                pass of its own hypothesis, after the reset.
==============================================  ======================================================

After commit 8f41e9d the check caught 29 of 30 and 18 of 20 (bars 26 and
14). Commit 58b42e1 changed the text of the reliability update, which
moved the draw: in run signoff-5 the check caught 28 of 30 and 18 of 20,
and the survivors were the three above and the ``symbols_odd`` condition.
The arguments for the remaining survivors were checked with
monitors on copies of the RTL over all twelve runs; they are reasoning,
not proofs, and the survivors stay listed here.
