..
   ----------------------------------------------------------------------
   specification.rst
   Block specification of the SOVA equalizer
   ----------------------------------------------------------------------

=================================
Pascoite-SOVA Block Specification
=================================

==========
1 Design
==========

Pascoite-SOVA (block ``sova``) is the soft-output Viterbi equalizer for GMSK
bursts of a spaceborne AIS and VDES receiver. It is one flat sky130hd block
clocked at 82.5 MHz, with about 36,000 standard cells (estimated) and eight
SRAM macros. The block takes 16-bit I/Q samples from the channelizer,
decimates them by 8 to two samples per symbol, stores each detected burst and
searches it over up to eight Doppler and timing hypotheses. The soft bits of
the best hypothesis leave on a 16-bit stream behind a header beat that names
the hypothesis and its score. Hypothesis parameters and burst limits are set
through a daisy-chained configuration ring on its own clock. Ports, ring
fields and handshakes are specified in the Pascoite-SOVA Interface
Specification.

1.1 Data flow
-------------

A burst passes through four phases:

#. Writing. The CIC decimator filters every accepted input sample, and one
   decimated sample in eight is written into one half (slot) of the sample
   ring.
#. Search. Once the burst is stored, each hypothesis reads it from the ring
   through the timing interpolator, the NCO and derotator, the matched filter
   and the branch metrics into the trellis. The add-compare-select (ACS)
   array and the reliability update advance one trellis step per cycle. The
   decisions and the exit reliability of every step are written into a
   survivor bank.
#. Traceback. After the last step of a hypothesis the traceback walks its
   survivor bank from the last step to the first, one step per cycle, and
   writes the soft bits into the soft store. The hypothesis with the lowest
   score keeps its soft bits.
#. Output. After the traceback of the last hypothesis the burst leaves on the
   soft-bit stream.

Two bursts can be in the block at a time, one per slot, and the phases of consecutive
bursts overlap. The hypotheses of a burst follow each other through the front
end without a gap, and the traceback of one hypothesis runs while the next
one is searched.

1.2 Parameters
--------------

The following parameters are shared by the RTL, the reference model and the
testbench.

=======================  ===============  ========================================
Parameter                Value            Meaning
=======================  ===============  ========================================
``RELIABILITY_DEPTH``    20               Reliability window L in symbols, 12 to 28
``RING_LENGTH``          188              Ring bits (192 in the ECO revision)
``MIN_SYMBOLS``          32               Shortest burst that is searched
``MAX_SYMBOLS``          504              Largest burst limit in use
``DEFAULT_SYMBOLS``      256              Burst limit after a ring reset
``GUARD_SYMBOLS``        5                Symbols stored beyond N for the search
``HYPOTHESIS_COUNT``     8                Largest number of hypotheses per burst
=======================  ===============  ========================================

L sets the size of the reliability update (8 x L entries of 7 bits) and is
chosen from the first synthesis against the planned cell count. Throughput
does not depend on it.

====================
2 Units and pipeline
====================

The units, their modules and their rates are listed below, with the
latencies that this specification fixes. The remaining stage counts are set
by the RTL and are entered in the last column at RTL freeze.

====================  ========================  =====================  ==============================  ============
Unit                  Module                    Rate                   Fixed here                      RTL stages
====================  ========================  =====================  ==============================  ============
CIC decimator         ``cic_decimator``         1 input per cycle      Integrators update in the       to be filled
                                                                       transfer cycle
Ring writer           ``sample_ring``           1 write in 8 cycles                                    to be filled
Hypothesis reader     ``sample_ring``           3 samples per cycle    Read data 2 cycles after        2
                                                                       the address
Timing interpolator   ``timing_interpolator``   2 samples per cycle                                    to be filled
NCO and derotator     ``nco``, ``derotator``    2 samples per cycle                                    to be filled
Matched filter        ``matched_filter``        1 symbol per cycle     3 fill cycles per hypothesis    to be filled
Branch metrics        ``branch_metric``         1 step per cycle       Output register is the step     to be filled
                                                                       register of the trellis
ACS array             ``acs_array``             1 step per cycle       One stage, closed loop, then    1
                                                                       decisions and delta registered
Reliability update    ``reliability_update``    1 step per cycle       One stage, closed loop          1
Survivor store        ``survivor_store``        1 half-word per cycle                                  to be filled
Traceback             ``traceback``             1 step per cycle       Read data 2 cycles after        to be filled
                                                                       the address
Soft store            ``soft_store``            1 write per cycle                                      to be filled
Soft stream           ``soft_stream``           1 beat in 2 cycles     One read port per bank          to be filled
Control               ``hypothesis_control``                                                           to be filled
Configuration ring    ``config_ring``           1 bit per ring cycle                                   1
====================  ========================  =====================  ==============================  ============

The two trellis recursions get no pipeline stage. The ACS loop runs from the
path-metric registers through normalization, the branch-metric add, the
compare and the select back to the registers. The reliability loop runs from
the rows through the predecessor select and the minimum against the metric
difference back to the rows. The decisions and the saturated metric
difference (delta) of every state are registered between the two loops,
outside both. The reliability update therefore works one cycle behind the
ACS, and each loop still advances one step per cycle.

======================
3 Bit-exact arithmetic
======================

3.1 Conventions
---------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
which rounds towards minus infinity. ``sat_n(x)`` clamps x to the range
-2^(n-1) to 2^(n-1)-1. Products and sums are exact at full width unless a
width is stated. The constants below are generated by the reference model
into the package ``sova_tables_pkg``, and the model is the authority for
their values.

====================  ==================  ========================================
Constant              Format              Use
====================  ==================  ========================================
``MF_TAP[0:6]``       8-bit signed        Matched-filter taps
``SINE_QUARTER``      65 x 12-bit         round(2047 sin(2 pi k / 256)), k = 0..64
``BM_REF_RE[0:15]``   10-bit signed       Branch reference, real part
``BM_REF_IM[0:15]``   10-bit signed       Branch reference, imaginary part
``MF_SHIFT``          11                  Matched-filter output shift
``DIFF_SHIFT``        12                  Differential product shift
====================  ==================  ========================================

3.2 CIC decimator
-----------------

The decimator has order 4, ratio 8 and differential delay 1, for I and Q
alike. Its registers grow by the order times log2 of the ratio, which is
4 x 3 = 12 bits over the 16-bit input, so they are 28 bits wide. The growth
follows from the DC gain (RM)^N of the transfer function given in "myHDL
Implementation of a CIC Filter", section Complete CIC Filter, and the
decimating example of the CIC filter Python examples (Example 2) sizes its
registers from the same order, ratio and delay. The gain is exactly 2^12, so
the output is bits 27 to 12.

All registers are cleared when a burst starts. With x the sign-extended
input sample n, every register modulo 2^28, and old values on the right::

    i4 <= i4 + i3     i3 <= i3 + i2     i2 <= i2 + i1     i1 <= i1 + x[n]

    if n mod 8 == 7:
        v = new i4
        for k = 1..4:   t = v - d_k    d_k <= v    v = t
        s[(n - 7) / 8] = v[27:12]

Decimated sample k comes from input sample 8k+7. A burst of N symbols uses
S = 2N + 10 decimated samples (k = 0 to 2N+9). A burst that ends by a cut can
store one more, which is not used.

3.3 Timing interpolator
-----------------------

The timing word tau of a hypothesis (6 bits) gives a whole-sample offset
mi = tau[5:4] and a fraction mf = tau[3:0] in sixteenths. For m = 0 to 2N+5,
on each of I and Q::

    x0 = s[m + mi]        x1 = s[m + mi + 1]               (x1 - x0 is 17 bits)
    u[m] = sat16( x0 + ((mf * (x1 - x0) + 8) >>> 4) )

The largest sample index read is 2N+9, the last stored sample.

3.4 NCO and derotator
---------------------

The Doppler word f of a hypothesis (16-bit signed) is in cycles per decimated
sample times 2^16. The phase of sample m is ``phase = (f * m) mod 2^16``,
unsigned. With kk = phase[15:8], quadrant = kk[7:6], r = kk[5:0] and
Q = ``SINE_QUARTER``, the sine and cosine are read as follows.

==========  ==========  ==========
Quadrant    sin         cos
==========  ==========  ==========
0           Q[r]        Q[64-r]
1           Q[64-r]     -Q[r]
2           -Q[r]       -Q[64-r]
3           -Q[64-r]    Q[r]
==========  ==========  ==========

The derotator multiplies by e^(-j phase)::

    zr[m] = sat16( (ur * cos + ui * sin + 1024) >>> 11 )
    zi[m] = sat16( (ui * cos - ur * sin + 1024) >>> 11 )

3.5 Matched filter
------------------

The filter is the main Laurent pulse at two samples per symbol, with constant
real taps. For symbol t = 0 to N-1, on each of I and Q::

    acc  = sum over k = 0..6 of MF_TAP[k] * z[2t + k]
    y[t] = sat12( (acc + 2^(MF_SHIFT-1)) >>> MF_SHIFT )

Symbol t needs z[2t] to z[2t+6], so a hypothesis reads N+3 pairs of samples
(m = 0 to 2N+5) for N symbols.

3.6 Differential branch metrics
-------------------------------

Each matched-filter output is multiplied by the conjugate of the previous
one, which removes the carrier phase. The metrics therefore do not depend on
the received phase, and a residual frequency error turns (er, ei) by a fixed
angle per symbol. With y[-1] = 0 and t = 0 to N-1::

    dr = yr[t] * yr[t-1] + yi[t] * yi[t-1]
    di = yi[t] * yr[t-1] - yr[t] * yi[t-1]
    er = sat10( (dr + 2^(DIFF_SHIFT-1)) >>> DIFF_SHIFT )       ei likewise
    bm[j] = min(127, (|er - BM_REF_RE[j]| + |ei - BM_REF_IM[j]|) >> 2)

The 16 metrics bm[j] (j = 0 to 15) are 7 bits unsigned, and the branch index
is j = (predecessor state << 1) | input bit. The channelizer delivers a
constant-envelope burst at a nominal amplitude of 8192, because gain control
is upstream. ``BM_REF_RE`` and ``BM_REF_IM`` are the model's mean (er, ei)
of each branch at that amplitude. Four entries of ``BM_REF_RE`` sit at the
limit 511, because er saturates for the alternating bit patterns.

3.7 Add-compare-select
----------------------

The trellis has eight states of 3 bits. Input bit u takes state s to
s' = ((s << 1) | u) & 7, so s' has the predecessors p0 = s' >> 1 (branch
j0 = s') and p1 = (s' >> 1) | 4 (branch j1 = s' + 8). The path metrics pm[s]
are 10 bits unsigned and are taken as 0 at the first step of a hypothesis::

    norm    = every pm[s] >= 512                 (AND of bit 9 of each register)
    pmn[s]  = norm ? pm[s] - 512 : pm[s]
    c0      = pmn[p0] + bm[j0]                   (11 bits)
    c1      = pmn[p1] + bm[j1]
    dec[s'] = c1 < c0                            (a tie takes p0)
    pm'[s'] = dec[s'] ? c1 : c0
    delta[s'] = min(63, |c0 - c1|)               (6 bits)

The number of normalizations within a hypothesis is counted as
``norm_count``.

The new metrics never reach 1024, which is shown in three steps:

#. After normalization the smallest metric is below 512. When norm is taken,
   every metric below 1024 drops below 512. When it is not taken, some metric
   has bit 9 clear and is kept.
#. The spread of the metrics of any step (largest less smallest) is at most
   3 x 127 = 381. The state holds the last three input bits, so every state
   is reached from the best state of three steps earlier by one path of three
   branches, each at most 127. The survivor into a state is no worse than
   that path, and no metric falls below that best state's metric, because
   branch metrics are not negative. Normalization subtracts the same amount
   from every state and leaves the spread unchanged. In the first three steps
   of a hypothesis every metric starts at 0 and the spread is at most 127
   per step taken.
#. Every candidate is therefore c <= 511 + 381 + 127 = 1019, and so is
   pm'[s'].

The score of a hypothesis is the unnormalized best metric, kept as 17 bits
unsigned. It is at most 127 N (64,008 for N = 504), so it never wraps.

3.8 Reliability update
----------------------

Each state s has a row R[s][j] of L entries (j = 0 to L-1), each a hard bit
and a 6-bit reliability. Entry j of a row at step k concerns the decided bit
c(k-j). The rows are taken as (0, 63) in every entry at the first step of a
hypothesis. The update uses the registered dec and delta of the step::

    p = dec[s'] ? p1 : p0          q = dec[s'] ? p0 : p1
    R'[s'][0] = (s'[0], 63)
    for j = 1..L:
        differ    = R[p][j-1].hard != R[q][j-1].hard
        R'[s'][j] = (R[p][j-1].hard,
                     differ ? min(R[p][j-1].rel, delta_used[s']) : R[p][j-1].rel)

In the base revision ``delta_used`` is the registered delta. Entry j = L is
not stored. It is the exit value X[s'] of the state. The exit of step k is
E(k) = X[b(k)], where b(k) is the state of least pm'(k) (the lowest index on a
tie), and E(k) concerns bit c(k-L).

Entry j at step k depends only on steps k-j to k. A row value from before
the first step therefore reaches only the survivor words k < L, which are
never read, so an implementation need not clear the rows and still matches
the model at every port.

3.9 Traceback and soft bits
---------------------------

After step N-1 the end state s_end is the state of least pm'(N-1) (the
lowest index on a tie), and the score is
``pm'(N-1)[s_end] + 512 * norm_count``. The row R(N-1)[s_end] is captured as
the tail. The traceback then runs from k = N-1 down to 0, one step per cycle,
starting at s = s_end::

    c(k)    = s[0]
    mag(k)  = k >= N-L ? tail[N-1-k].rel : rel of survivor word k+L
    soft(k) = c(k) ? +mag(k) : -mag(k)                   (8 bits)
    s       = (s >> 1) | (dec(k)[s] << 2)

Each soft bit is written once into the current soft bank of the burst's slot
(section 5.3), so the soft store is never read and written at one address in
one cycle.

3.10 Bit alignment
------------------

Soft bit k decides transmitted bit k. The reference model places the
frequency pulse of bit k at input sample 16k + 22 + tau/2, counted from the
sample that carries ``chan_first``, where tau is the timing word of the
hypothesis that matches the burst. The main Laurent pulse of bit k-1 then
lies on matched-filter output k, and branch j of step k covers bits k-3
(j[3]) to k (j[0]).

3.11 Best hypothesis
--------------------

Hypothesis 0 of a burst is always the best so far. Hypothesis h > 0 becomes
the best when its score is strictly below the best score, so a tie keeps the
earlier hypothesis. The index and score of the best are kept for each burst.
When a hypothesis becomes the best, the role flag of the slot is set to the
bank that its traceback wrote, once that traceback ends. The output beats
are specified in the Interface Specification, section 4.

=============================
4 Scheduling and cycle budget
=============================

4.1 Order of work
-----------------

The search of a burst starts when the burst is stored and every hypothesis of
the previous burst has started, so bursts are searched in arrival order. The
number of hypotheses H is latched when the search starts, and hypothesis h
takes its Doppler and timing words when it starts. Each hypothesis reads
N+3 cycles, and the first read of hypothesis h+1 follows the last read of
hypothesis h with no gap, unless the survivor bank rule (section 4.2) delays
it. The parameters and a first-step flag travel with the samples, and the
trellis clears its metrics and rows on the flag. One traceback runs at a
time, in hypothesis order. A burst leaves after the traceback of its last
hypothesis, and bursts leave in arrival order. Burst framing and the use of
the two slots are specified in the Interface Specification, sections 3
and 6.

4.2 Survivor bank rule
----------------------

A hypothesis writes the survivor bank named by the flag F, which toggles at
every hypothesis start. F is cleared only by the core reset, so the first
hypothesis after a reset writes bank 0, and F is not reset at a burst
boundary. A flag taken from the hypothesis index would give the last
hypothesis of a burst with an odd H and the first of the next burst the same
bank.

The hypothesis g that starts two after h, across bursts too, writes the bank
of h. Hypothesis g must not write survivor word j in or before the cycle of the
last read that the traceback of h makes of word j. That traceback reads the
decisions of word j at its step j and the reliability of word j at its step
j-L. The control delays the first ring read of g as little as the rule needs,
and an assertion in the RTL checks the rule.

Writes of g ascend from word 0 and reads of h descend to word 0, so word 0
binds. Let r(h) be the first read cycle of h, and B the cycles from the write
of the last word of h to the first traceback read of it, including any wait
for an earlier traceback. The rule then needs::

    r(g) - r(h) >= 2 N(h) - 1 + B

Without a stall, r(g) - r(h) = N(h) + N(h+1) + 6, which gives the stall::

    stall(g) = max(0, N(h) - N(h+1) + B - 7)

Within a burst N is constant and the stall is zero while B <= 7 (planned
B = 3). A long burst followed at once by a short one stalls the second
hypothesis of the short burst, by 376 cycles for 480 then 100 symbols at
B = 3. The traceback of the short burst's first hypothesis then waits for the
long burst's last traceback, and no later stall follows in the planned
pipeline.

4.3 Cycle budget
----------------

The throughput figure ``burst_cycles`` is measured at the ports. It counts
the cycles from the handshake of a burst's last input sample, with the engine
idle, to the handshake of its header beat, with ``soft_ready`` held high, for
N = 256 and eight hypotheses. It must stay below 2,400 cycles.

The eight hypotheses read back to back, and the tracebacks of the first seven
run while later hypotheses are read, because a traceback takes N cycles and a
hypothesis is read for N+3. Only the last traceback adds to the figure::

    burst_cycles = 8 (N + 3) + N + S + L_in + L_fe + L_tb + L_hdr

The terms are given in the table below for N = 256. The latencies are set by
the RTL, and their planned values are shown until they are measured.

==========  ====================================================  =========  ============
Term        Span                                                  Planned    RTL
==========  ====================================================  =========  ============
8 (N+3)     Ring reads of eight hypotheses                        2,072      2,072
N           Traceback of the last hypothesis                      256        256
S           Stalls of the survivor bank rule                      0          to be filled
L_in        Last input transfer to the first ring read            8          to be filled
L_fe        Last ring read to the last trellis step               10         to be filled
L_tb        Last trellis step to the first traceback step         5          to be filled
L_hdr       Last traceback step to the header handshake           3          to be filled
Total                                                             2,354      to be filled
==========  ====================================================  =========  ============

L_in covers the CIC, the last ring write, the stored flag and the search
start. L_fe covers the 2-cycle ring read and the interpolator, derotator,
matched filter and branch metrics. L_tb covers the decision register, the
exit selection, the last survivor write and the 2-cycle survivor read. The
fixed terms take 2,328 cycles, which leaves 71 cycles for latencies and
stalls. The planned sum of 26 leaves a margin of 45 cycles.

At full input rate a burst at its limit arrives in 16 (N + 5) cycles, which
is 4,176 cycles for N = 256. Its search takes about 2,354 cycles and its 129
beats at least 257 cycles, so bursts of equal length at full rate are never
held back by the engine or the stream while ``soft_ready`` stays high. The
same holds for every N from 32 to 504.

=============================
5 Memories and address maps
=============================

Every SRAM is a kit macro behind a wrapper. Port 0 writes and port 1 reads.
The macros give read data after the falling edge, so each wrapper registers
it next to the bank, and read data is valid two cycles after the address.
The kit has typical Liberty models only for these macros, so their timing at
the slow and fast corners is an estimate.

==============  ====================================  ======  ============  ============
Memory          Macro                                 Count   Writer        Reader
==============  ====================================  ======  ============  ============
Sample ring     sky130_sram_2kbyte_1rw1r_32x512_8     4       CIC           Hypotheses
Survivor store  sky130_sram_1kbyte_1rw1r_32x256_8     2       Trellis       Traceback
Soft store      sky130_sram_1kbyte_1rw1r_8x1024_8     2       Traceback     Stream
==============  ====================================  ======  ============  ============

5.1 Sample ring
---------------

The ring holds 2,048 samples as {I[15:0], Q[15:0]}, with I in bits 31:16.
Sample k of the burst in slot p has the ring address a = 1024 p + k, which is
kept in bank a[1:0] at row a[10:2]. Slot p therefore takes rows 256 p to
256 p + 255 of every bank. Any three consecutive samples lie in three
different banks, so the interpolator reads its samples in one cycle. The
longest burst (N = 504) stores 2N + 10 = 1,018 of the 1,024 samples of a
slot.

5.2 Survivor store
------------------

Bank F of the survivor store takes the steps of a hypothesis. Each row of
32 bits holds two steps, so a bank holds 512 steps, against the largest N of
504. Step k is written as a half-word under the byte write mask.

==========  ==========================================================
Item        Value
==========  ==========================================================
Bank        F (section 4.2)
Row         k >> 1
Half        bits 31:16 for odd k, bits 15:0 for even k
Bits 15:14  0
Bits 13:8   E(k).rel, the exit reliability of the step
Bits 7:0    dec(k), bit s for state s
==========  ==========================================================

For k < L the reliability written is whatever the update gives, and the
traceback never reads it.

5.3 Soft store
--------------

The soft store has banks A (index 0) and B (index 1) of 1,024 bytes. Soft bit
k of the burst in slot p is kept at address 512 p + k in either bank. For
each slot a role flag best(p) names the bank that holds the best soft bits of
its burst, and the other bank is current. A traceback writes the current
bank, and the stream reads the best bank. The flag changes only when a
traceback that wrote a new best has ended (section 3.11).

============================
6 Clocks, resets and modes
============================

6.1 Clocks and timing targets
-----------------------------

The block has two clocks, asynchronous to each other, and sign-off times two
modes. Timing is closed at the slow corner (ss, 1.60 V, 100 C) for setup and
at the slow and fast corners for hold. The periods in each mode are listed
below.

============  ===============  ================  ==========================
Clock         ``func``         ``shift``         Uncertainty (setup, hold)
============  ===============  ================  ==========================
``clk``       12.12 ns         40 ns             0.3 ns, 50 ps
``ring_clk``  100 ns           40 ns             0.3 ns, 50 ps
============  ===============  ================  ==========================

The external delays at the ports are listed below. The channelizer abuts the
block, which sets its short budget.

===================  ===============================  ==================
Port group           External delay                   Mode
===================  ===============================  ==================
Channelizer link     4.8 ns                           ``func``
Soft-bit stream      6.0 ns                           ``func``
Configuration ring   45% of the ``ring_clk`` period   ``func``
Every port           45% of 40 ns                     ``shift``
===================  ===============================  ==================

``chan_ready`` depends on ``chan_first`` through logic only. That path has
12.12 - 4.8 - 4.8 - 0.3 = 2.22 ns inside the block, so it must be kept short
and placed under the channelizer pins.

6.2 Clock-domain crossings
--------------------------

Every crossing between the two clocks is listed below.

==================  ================  ============================================
Signal              Direction         Treatment
==================  ================  ============================================
``ring_hold``       ring to core      Two-flop synchronizer (hold_sync)
held                core to ring      Two-flop synchronizer (held_sync)
Ring fields         ring to core      No copy. Static while held or in core reset
``ring_rst_n``      ring to core      Asserts the core reset, released on ``clk``
==================  ================  ============================================

The ring fields carry no synchronizer. The hold handshake keeps them still
whenever the core can use them, and a ring reset also resets the core. This
is the reason that the constraints treat the field paths as asynchronous.

6.3 Resets
----------

The core reset is ``rst_n`` AND ``ring_rst_n``. It is asserted
asynchronously and released through a two-flop synchronizer on ``clk``. The
ring reset is ``ring_rst_n`` alone, asserted asynchronously and released
through a two-flop synchronizer on ``ring_clk``. In ``test_mode`` both
synchronizers are bypassed, so the resets follow the pins.

Assertion clears every control register at once. Data registers have no
reset, and their contents are discarded by the cleared valid flags. The
trellis needs no clearing after a reset, because its metrics are forced to 0
by the first-step flag and its rows need none (section 3.8). The minimum lengths below
cover each synchronizer with margin. The ring minimum is 33 ``clk`` cycles,
so it also covers the core reset that it drives. After a ring reset the core
is released first, and the fields keep their reset values until the host
shifts the ring.

==================  ===========================  =================================
Reset pin           Minimum low time             Clears
==================  ===========================  =================================
``rst_n``           4 ``clk`` cycles (48.5 ns)   Every burst and the core control
``ring_rst_n``      4 ``ring_clk`` cycles        Ring fields, ring output, and the
                    (400 ns)                     core as for ``rst_n``
==================  ===========================  =================================

After the core reset is released, ``chan_ready`` stays low for 4 ``clk``
cycles, so that hold_sync carries the present ``ring_hold`` before a burst can
start. The outcome of each reset at the ports is specified in the Interface
Specification, section 7.

6.4 Modes, scan and clock gating
--------------------------------

The two modes are set by the test pins as follows.

==========  ============  ==============  =====================================
Mode        ``scan_en``   ``test_mode``   Use
==========  ============  ==============  =====================================
``func``    0             0               Operation at 82.5 MHz and 10 MHz
``shift``   1             1               Scan shift at 25 MHz on both clocks
==========  ============  ==============  =====================================

Every flip-flop is a scan flop. Eight chains run on ``clk`` (``scan_in[7:0]``)
and one on ``ring_clk`` (``scan_in[8]``), and no chain crosses a clock. Clock
gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the ``clock_gate``
wrapper, with the test enable tied to ``scan_en``. The ACS, reliability and
branch-metric output registers share one gate, so the loops see no skew
between gated and free clocks. It is enabled while a step is in the front end
or the trellis.

=========================
7 Floorplan and power
=========================

7.1 Outline
-----------

The outline is an L. The channelizer, already placed, takes the north-east
quarter of the bounding box, and the notch holds no rows, cells or wires.
Utilization is the area of standard cells, taps and macros over the area of
the L. It is 44% at the first placement of the scan-inserted netlist, and the
outline is frozen at RTL freeze. The sizes are derived below from the planned
cell area and the macro sizes of the kit.

=========================  ==================  ======================================
Quantity                   Value               Basis
=========================  ==================  ======================================
Ring banks                 4 x 0.2845 mm2      683.1 x 416.54 um each
Survivor banks             2 x 0.1907 mm2      479.78 x 397.5 um each
Soft banks                 2 x 0.2033 mm2      455.3 x 446.46 um each
Macros                     1.926 mm2           Sum of the above
Standard cells and taps    0.40 mm2            36,000 cells, estimated
L at 44%                   5.29 mm2            (1.926 + 0.40) / 0.44
Bounding box               3.00 x 2.36 mm      The L is three quarters of the box
Notch                      1.50 x 1.18 mm      North-east quarter
Utilization on the L       43.8%               2.326 / 5.31
Utilization on the box     32.9%               2.326 / 7.08
=========================  ==================  ======================================

Sign-off measures utilization on the bounding box, so the frozen outline is
locked as the bounding box's die area. The project's floorplan check measures
the 44% on the L. The cell area is replaced by the figure of the first
synthesis before the outline is frozen.

7.2 Macro placement
-------------------

The data flow sets the placement. Every face of these macros carries signal
pins (write data and mask on the south face, read data on the north face,
port 0 controls on the west face, port 1 address on the east face), so no
face abuts the core edge. Macros stand at least 60 um apart, and at least
30 um stays free on every face, which holds tapped rows (14 um or more) and
room to route. Orientations are R0 or MX only.

=================  ==========================================  =============
Macros             Place                                       Orientation
=================  ==========================================  =============
Ring banks         2 x 2 array in the south-east arm           Lower row R0,
                                                               upper row MX
Survivor banks     Beside the trellis region at the elbow      R0 or MX
Soft banks         Column along the west edge, near the        R0 or MX
                   stream pins
=================  ==========================================  =============

The ring banks face their read data into a shared channel between the two
rows, and their write faces point out, the upper row towards the CIC. The
array is 2 x 683.1 + 60 = 1,426 um wide, which fits the 1,500 um arm with
30 um to the east edge. Its two rows take 833 um of the 1,180 um arm height,
and the rest holds the channel, the south clearance, and the CIC and ring
writer under the channelizer pins. The front end lies at the west end of the
channel. The ACS, reliability and branch-metric registers are placed as one
region at the elbow of the L, next to the survivor banks, because the loops
and the decision fanout into 8 x L rows are the critical paths. The ring and
test logic lie along the south edge.

7.3 Pins
--------

The channelizer link is placed on the inner north-facing edge under the
notch, the soft-bit stream on the west edge, and the ring, clocks, resets and
test ports on the south edge.

7.4 Power grid
--------------

The grid runs met1 rails along the rows, met4 straps and met5 straps. Every
SRAM's met4 supply pins are joined from met5. Signals are routed on met1 to
met4 only, and met5 carries power only. Static IR drop must stay within 3% of
the supply on each rail. It is computed with the feed points at the met5 strap
ends on the outer edges of the L, taking 5 mW for each SRAM (40 mW in all)
and the standard-cell power from the workload activity. Sign-off adds the
5 mW to each SRAM's own Liberty power, which makes the result pessimistic.

=================
8 Functional ECO
=================

8.1 Change
----------

The ECO revision clamps the metric difference fed to the reliability update
at a programmable ceiling, so that the soft bits match the ground decoder's
LLR scaling. The clamp acts on the registered delta of each state::

    delta_used[s'] = min(delta_reg[s'], {ceiling[3:0], 2'b11})

A ceiling c clamps at 4c + 3, from 3 to 63. The ceiling is a new 4-bit ring
field at bits 191:188, so the ECO revision has ``RING_LENGTH`` = 192. Its
reset value 15 clamps at 63, which leaves the behaviour of the base unchanged,
because delta never exceeds 63.

The change is about 130 gates inside the reliability loop and four
configuration flops at the tail of the ring. The routed base stays frozen,
clock tree included. At most 300 cells are added or moved, and the new flops
go on existing ``ring_clk`` leaves and into the ring's scan chain. The base
keeps the registered delta as the insertion point, free placement sites near
the reliability region, and room for four more sinks on the ``ring_clk``
leaf nets.

8.2 Timing reserve
------------------

The clamp is a 4-bit compare, a select buffer and a 6-bit multiplexer in
series with every path from the delta registers into the reliability rows.
By Liberty arithmetic at the slow corner it costs 1.95 to 2.93 ns, or 2.0 to
3.1 ns with the 5% derate (estimated). The base keeps setup slack of the
clamp delay plus 0.5 ns on every such path. The clamp delay is measured by a
trial run of the patched RTL through the base flow before RTL freeze.

==========================================  ==================  ============
Quantity                                    Planned             Measured
==========================================  ==================  ============
Clamp delay, slow corner with derate        3.1 ns (estimate)   to be filled
Reserve kept on delta-to-row paths          3.6 ns              to be filled
Time left on those paths in the base        8.22 ns             to be filled
==========================================  ==================  ============

The time left is the period less the setup uncertainty and the reserve,
12.12 - 0.3 - 3.6 = 8.22 ns.

8.3 Verification of the revision
--------------------------------

The ECO's RTL and test changes are kept as a patch that make applies to a
copy. The test patch lengthens every ring write to 192 bits. A run with the
ceiling at its reset value compares the revision with the base's port traces
on every port but ``ring_out``, whose read-back is four bits longer. The ECO
database is proved equal to the patched RTL and signed off at the same
targets.

==========================
9 Figures to be measured
==========================

The figures below are planned or estimated. The measured column is filled
from the runs at RTL freeze and at sign-off.

==========================================  ====================  ============
Figure                                      Planned or estimated  Measured
==========================================  ====================  ============
``burst_cycles`` (N = 256, 8 hypotheses)    2,354                 to be filled
Standard cells                              36,000                to be filled
Standard-cell area                          0.40 mm2              to be filled
Utilization on the L                        44%                   to be filled
Worst setup slack, ``clk``, slow corner     0 ns or more          to be filled
Worst hold slack, fast corner               0 ns or more          to be filled
Static IR drop, worst rail                  below 3%              to be filled
ECO cells added or moved                    about 134             to be filled
==========================================  ====================  ============
