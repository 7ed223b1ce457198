..
   ----------------------------------------------------------------------
   interface.rst
   Ports, fields and handshakes of the SOVA block
   ----------------------------------------------------------------------

=======================================
Pascoite-SOVA Interface Specification
=======================================

============
1 Interface
============

The block ``sova`` takes bursts of I/Q samples from the channelizer on a
valid/ready link, and sends the soft bits of each burst on a valid/ready
stream. Both run on ``clk`` and are sampled on its rising edge. A host sets
the hypotheses and the burst limit through a serial configuration ring on
``ring_clk``, which is asynchronous to ``clk``. The arithmetic, the cycle
budget, the timing targets and the reset lengths are given in the
Pascoite-SOVA Block Specification.

========
2 Ports
========

The ports of the block are listed below. Port sides and external delays are
given in the Block Specification, sections 6.1 and 7.3.

================  =====  =====  ============  ================================================
Port              Dir    Width  Clock         Meaning
================  =====  =====  ============  ================================================
``clk``           in     1                    Core clock
``rst_n``         in     1                    Core reset, active low
``chan_valid``    in     1      ``clk``       Input sample valid
``chan_ready``    out    1      ``clk``       Input sample accepted when valid and ready
``chan_first``    in     1      ``clk``       First sample of a burst
``chan_i``        in     16     ``clk``       In-phase sample, two's complement
``chan_q``        in     16     ``clk``       Quadrature sample, two's complement
``soft_valid``    out    1      ``clk``       Output beat valid
``soft_ready``    in     1      ``clk``       Output beat accepted when valid and ready
``soft_last``     out    1      ``clk``       Final beat of a burst
``soft_data``     out    16     ``clk``       Header, or two soft bits
``ring_clk``      in     1                    Ring clock
``ring_rst_n``    in     1                    Ring reset, active low, also resets the core
``ring_hold``     in     1      ``ring_clk``  Host requests a configuration hold
``ring_en``       in     1      ``ring_clk``  Shift enable
``ring_in``       in     1      ``ring_clk``  Serial data in
``ring_out``      out    1      ``ring_clk``  Serial data out, or the held flag
``scan_en``       in     1                    Scan shift enable, 0 in ``func``
``test_mode``     in     1                    Test mode, 0 in ``func``, bypasses the reset
                                              synchronizers
``scan_in``       in     9                    Scan chain inputs, [7:0] on ``clk``, [8] on
                                              ``ring_clk``
``scan_out``      out    9                    Scan chain outputs, as ``scan_in``
================  =====  =====  ============  ================================================

====================
3 Channelizer link
====================

3.1 Transfers
-------------

A sample is transferred on a rising edge of ``clk`` at which ``chan_valid``
and ``chan_ready`` are both high. Once the channelizer raises ``chan_valid``
it must keep it high, with ``chan_first``, ``chan_i`` and ``chan_q``
unchanged, until the transfer. ``chan_ready`` never depends on
``chan_valid``, but it depends on ``chan_first`` through logic only::

    chan_ready = started & (~chan_first | start_ok)
    start_ok   = (next slot free) & (hold_sync == 0)

``started`` is low while the core is in reset and for the first 4 ``clk``
cycles after the core reset is released. ``hold_sync`` is ``ring_hold`` after
a two-flop synchronizer on ``clk``. The next slot is the slot that the new
burst would take. It is the slot of the open burst when the cut drops that
burst, and the other slot otherwise (section 6).

3.2 Burst framing
-----------------

The ring writer is either idle or writing. Each transfer is handled by the
writer's state and ``chan_first`` as follows.

=========  ===========  =========================================================
Writer     chan_first   Outcome of the transfer
=========  ===========  =========================================================
Idle       0            The sample is discarded.
Idle       1            A burst starts in the next slot (start, below).
Writing    0            The sample is sample n of the burst (n = 1, 2, ...).
                        At n = 16 (Nmax + 5) - 1 the burst is complete with
                        N = Nmax, and the writer becomes idle.
Writing    1            The open burst has been cut (below), and a burst starts
                        in the next slot.
=========  ===========  =========================================================

At a start the writer latches Nmax, which is the ring field ``burst_limit``
clamped to 32..504. It clears the CIC and the write index, and the sample is
sample n = 0 of the new burst. A burst cut after n_recv samples gets
N = floor(n_recv / 16) - 5. When N is below 32 the burst is dropped. It gives
no output, and its slot is free again at once. Otherwise it is a normal burst
of N symbols, and any extra stored samples are unused. A cut burst always has
N below its Nmax.

The cut takes place in the first cycle in which ``chan_valid`` and
``chan_first`` are high while a burst is open, whether or not the sample is
accepted in that cycle. No sample is accepted in between, so N is the same
as for a cut at the transfer. While the next slot is not free, or while
``hold_sync`` is high, the first sample then waits at the port with
``chan_ready`` low.

=================
4 Soft-bit stream
=================

4.1 Transfers
-------------

A beat is transferred on a rising edge of ``clk`` at which ``soft_valid`` and
``soft_ready`` are both high. Once ``soft_valid`` is high, ``soft_data`` and
``soft_last`` hold until the transfer, and ``soft_valid`` stays high. The only
exception is a core reset, which drops ``soft_valid`` at once. ``soft_valid``
does not depend on ``soft_ready``, and the sink may hold ``soft_ready`` low for
any time.

4.2 Beat format
---------------

A burst of N symbols leaves as a header beat followed by ceil(N / 2) data
beats, in the format below.

=============  =====================  ========================================  ===========
Beat           soft_data[15:8]        soft_data[7:0]                            soft_last
=============  =====================  ========================================  ===========
0 (header)     {index[2:0],           score[11:4]                               0
               score[16:12]}
i (1 to        soft(2i - 1), or 0     soft(2i - 2)                              1 on beat
ceil(N/2))     when 2i - 1 = N                                                  ceil(N/2)
=============  =====================  ========================================  ===========

The header holds the index of the best hypothesis (bits 15:13) and bits 16:4
of its 17-bit score (bits 12:0), which never saturates. Each soft bit soft(k) is 8-bit two's
complement. Its sign gives the decided bit (positive for 1) and its magnitude,
0 to 63, the reliability. A soft bit of 0 carries no decision. For N = 256 a
burst is 129 beats.

4.3 Order and rate
------------------

Bursts leave in the order in which their first samples were accepted, and a
dropped burst leaves nothing. A burst leaves after the traceback of its last
hypothesis. Each soft bank has one read port, and the stream reads one soft
bit per cycle, so while ``soft_ready`` stays high the data beats of a
burst are two cycles apart, and the first follows the header by four
cycles. With ``soft_ready`` held high, the last beat of a 256-symbol burst
is transferred 258 cycles after its header. After the sink has held
``soft_ready`` low, a beat that waited can be followed by the next in the
following cycle, because reads go on while a beat waits. Once
``soft_ready`` is high again, each beat follows the one before within three
cycles, or four after the header. The header of a burst is transferred two
cycles or more after the last beat of the burst ahead of it.

======================
5 Configuration ring
======================

5.1 Shifting
------------

The ring is a shift register ``chain`` of ``RING_LENGTH`` bits (188, or 192
in the ECO revision) with a registered output. On a rising edge of
``ring_clk``::

    ring_en = 1:   chain <= {ring_in, chain[RING_LENGTH-1:1]}    ring_out <= chain[0]
    ring_en = 0:   chain holds                                   ring_out <= held_sync

The host therefore sends ``chain[0]`` first. A read-back is a shift as well.
After the k-th shift edge ``ring_out`` shows the old ``chain[k-1]``, so a
full read-back takes ``RING_LENGTH`` edges. With ``ring_en`` low,
``ring_out`` shows the held flag after a two-flop synchronizer on
``ring_clk``.

``ring_clk`` may stop while the host does not use the ring. After a ring
reset the ring then keeps its reset fields until ``ring_clk`` has run two
edges.

5.2 Fields
----------

The fields of the ring are listed below, with h = 0 to 7. The core reads them
directly, without a second copy.

=================  ===============  =====  ====================================================
Bits               Field            Reset  Meaning
=================  ===============  =====  ====================================================
22h+15 : 22h       ``doppler[h]``   0      Doppler word f of hypothesis h, signed, cycles per
                                           decimated sample times 2^16
22h+21 : 22h+16    ``timing[h]``    0      Timing word of hypothesis h, [5:4] whole samples,
                                           [3:0] sixteenths
178 : 176          ``hypotheses``   0      Number of hypotheses H less 1
187 : 179          ``burst_limit``  256    Largest burst in symbols, used clamped to 32..504
191 : 188          ``ceiling``      15     ECO revision only. Clamp of the metric difference
                                           at {ceiling, 2'b11}
=================  ===============  =====  ====================================================

``burst_limit`` is latched when a burst starts, ``hypotheses`` when its
search starts, and ``doppler[h]`` and ``timing[h]`` when hypothesis h starts.
``ceiling`` is used at every trellis step. After a ring reset a burst is
searched with one hypothesis at zero Doppler and zero timing offset, up to
256 symbols.

5.3 Hold handshake
------------------

The fields must not change while the core uses them, so the host writes the
ring only under a hold or in a core reset. The core keeps a register
``held``, which is set when all of the following are true:

* ``hold_sync`` is high.
* The writer is idle.
* Every accepted burst that was not dropped has been searched and traced
  back. No burst has ended with its last samples still on the way to the
  ring, and none is waiting to be searched, in the front end or the trellis,
  or waiting for or in traceback.

The stream may still be sending while ``held`` is high. While ``hold_sync``
is high no burst starts (section 3.2), so ``held`` stays high until
``ring_hold`` is released or the core is reset. The host follows these rules:

#. Raise ``ring_hold`` with ``ring_en`` low.
#. Shift only after ``ring_out`` shows held = 1 with ``ring_en`` low.
#. Keep ``ring_hold`` high to the last shift edge, then lower ``ring_en`` and
   release ``ring_hold``.
#. After releasing ``ring_hold``, wait until ``ring_out`` shows held = 0 with
   ``ring_en`` low before raising ``ring_hold`` again.

The last rule is needed because ``held`` returns through two ``ring_clk``
flops and the output register. A release of one ring cycle lets the core
start a burst, and a host that raised ``ring_hold`` again at once could see
the old held = 1.

A write made while ``rst_n`` is low, with its last shift edge before
``rst_n`` rises, needs no hold. The core uses no field in reset, and
``chan_ready`` stays low for six cycles after the release (section 7).

While a burst is open, a hold is granted only after that burst has ended,
at its limit or by a cut. A first sample that waits at the port during the
hold cuts the open burst (section 3.2), so the hold is granted without it
and the sample is accepted after the release.

5.4 Shifting without a hold
---------------------------

Shifting without a hold outside a core reset is not supported, because the
fields then change under a running core at any point of a ``clk`` cycle.
Bursts that have left the block before the first shift edge are not
affected, and bursts whose first sample is accepted after the last shift
edge use the new fields. The values of every other burst are not specified,
but each still leaves as one complete frame of 1 + ceil(N / 2) beats, or is
dropped.

=============================
6 Shared resources
=============================

A burst takes one slot, which is one half of the sample ring and one half of
each soft bank. Bursts take slots 0 and 1 alternately, starting with slot 0
after a core reset. A dropped burst gives its slot back at once, and the
burst that cut it takes that slot, so the bursts that are kept alternate. A
slot is free after a reset, and again once the burst in it has been
completely sent on the stream.

The table below gives the outcome wherever two requests can meet on one
address or resource.

==========================  ===================================================================
Resource                    Requests and outcome
==========================  ===================================================================
Ring bank ports             The CIC writes its slot on port 0 while a hypothesis reads another
                            slot on port 1. The slot rule keeps the two in different halves,
                            so the order is free.
Ring halves (slots)         A new burst meets a slot still in use. Its first sample waits with
                            ``chan_ready`` low until the slot is free (section 3.2).
Ring reads                  One hypothesis reads at a time. The three samples of a read lie in
                            three banks.
Survivor banks              A hypothesis writes the bank named by a flag that toggles at every
                            hypothesis start and is cleared only by the core reset. The
                            hypothesis two starts later, across bursts too, shares the bank.
                            It never writes a survivor word in or before the cycle in which
                            the earlier hypothesis's traceback last reads that word. Its
                            start is delayed until the rule holds.
Tracebacks                  One traceback runs at a time, in hypothesis order. A traceback that
                            is ready early waits.
Soft-store halves           A traceback writes its burst's half of the current bank while the
                            stream reads another burst's half of the best bank. The halves
                            differ, so the order is free. A slot is not reused before its
                            burst is sent, so unsent soft bits are never overwritten.
Soft-store roles            The role flag of a slot changes only when the traceback of a new
                            best hypothesis has ended. The stream reads a burst only after its
                            last traceback, so the flag is stable while the burst is sent.
Stream order                A burst whose last traceback has ended waits until the burst ahead
                            of it has been completely sent.
Ring fields                 The host shifts only under a hold or in a core reset (section 5.3).
Hold and burst start        While ``hold_sync`` is high, the first sample of a burst waits.
                            Samples of an open burst are still accepted.
==========================  ===================================================================

The survivor rule costs no cycle between hypotheses of one burst. A short
burst that follows a long one at once waits before its second hypothesis. The
stall is given in the Block Specification, section 4.2.

==========
7 Resets
==========

Each reset pin must be held low for at least the minimum length given in the
Block Specification, section 6.3. Assertion acts at once, and release is
synchronized to the clock of the logic that it frees. The outcome of each
reset, in mid-traffic or idle, is given below.

=====================  ==================================================================
Reset                  Outcome
=====================  ==================================================================
``rst_n`` alone        Every burst in the block is discarded, whether being written,
                       stored, searched or sent. ``chan_ready`` and ``soft_valid`` go low
                       at once, and the rest of a burst being sent is lost. The
                       ring fields and any shift in progress are not affected. ``held``
                       is cleared and shows on ``ring_out`` after the synchronizer.
``ring_rst_n`` alone   The ring fields take their reset values, and ``ring_out`` is low.
                       The core is reset as for ``rst_n``, so every burst is discarded.
Both together          As for ``ring_rst_n``. The core is released after the later of
                       the two pins rises.
=====================  ==================================================================

The first cycles after each release behave as follows:

* Channelizer link. ``chan_ready`` stays low for the two ``clk`` cycles of
  the reset synchronizer and four more, so at least six cycles after the last
  of ``rst_n`` and ``ring_rst_n`` rises. ``hold_sync`` then carries the
  present ``ring_hold``. The first burst takes slot 0, and its first
  hypothesis writes survivor bank 0.
* Hold. While ``ring_hold`` is high, ``held`` is set again once
  ``hold_sync`` is high, because the block is empty.
* Soft-bit stream. ``soft_valid`` stays low until a new burst has been
  searched.
* Ring. Shift edges are ignored while the ring is in reset and on the first
  two ``ring_clk`` edges after ``ring_rst_n`` rises, which the ring reset
  synchronizer takes. A third edge can be lost when ``ring_rst_n`` rises
  within the recovery time of the first. A host that follows section 5.3
  waits for held = 1 in any case.

While the core reset is asserted, every SRAM port is clocked on every
``clk`` edge with its select off, so no access is left open through a
reset. Outside a reset an SRAM port takes an edge only in the cycle of an
access and in the cycle after it, and the registers behind the other clock
gates load only in their own cycles (Block Specification, section 6.4). None
of this is seen at the ports.

A sink that holds part of a burst without its ``soft_last`` when a core
reset occurs must discard that part. In ``test_mode`` the synchronizers are bypassed and the resets follow the pins.

=============
8 Test ports
=============

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1, both clocks run at 25 MHz, and the scan chains shift from ``scan_in``
to ``scan_out``. Chains 0 to 7 run on ``clk`` and chain 8 on ``ring_clk``.
``scan_out`` is tied to 0 in the RTL and is driven once the chains are
stitched. In ``shift`` mode ``scan_en`` holds every clock gate open, so the
chains shift through gated registers as through free ones. A shift can
leave an SRAM port selected, and the core reset that must follow a scan
test closes it.
