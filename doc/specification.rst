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
clocked at 82.5 MHz or, in the faster speed grade of release 1.2, at
90 MHz, with about 25,300 standard cells and eight SRAM macros. The block takes 16-bit I/Q samples from the channelizer,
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
``RELIABILITY_DEPTH``    28               Reliability window L in symbols, 12 to 28
``RING_LENGTH``          188              Ring bits (192 in the ECO revision)
``MIN_SYMBOLS``          32               Shortest burst that is searched
``MAX_SYMBOLS``          504              Largest burst limit in use
``DEFAULT_SYMBOLS``      256              Burst limit after a ring reset
``GUARD_SYMBOLS``        5                Symbols stored beyond N for the search
``HYPOTHESIS_COUNT``     8                Largest number of hypotheses per burst
=======================  ===============  ========================================

L sets the size of the reliability update and was chosen from the first
synthesis as the value from 12 to 28 that brings the block nearest the
first estimate of 36,000 cells, which is 28. Even at 28 the netlist stays
about 30% below that estimate, because the matched filter has constant taps,
the branch metrics are differential and only entries 3 to L-1 of the
register exchange are stored (section 3.8). The planned size was corrected
after trial synthesis to about 25,300 cells at L = 28, and the cell ceiling
is 51,000, twice that figure. No logic was added to reach a size.
Throughput does not depend on L.

====================
2 Units and pipeline
====================

The units, their modules, rates and register stages are listed below. The
cell and register counts come from the synthesis that keeps every module,
at reliability depth 28 with the restructured add-compare-select (commit
a99bc7c). The flat netlist of the same RTL is given in section 9.

====================  =========================  =======================  ==========  ======  =========
Unit                  Module                     Rate                     Stages      Cells   Registers
====================  =========================  =======================  ==========  ======  =========
CIC decimator         ``cic_decimator``          1 input per cycle        4           3,096   582
Sample ring           ``sample_ring``            1 write in 8 cycles,     0 write,    419     209
                                                 3 samples read a cycle   2 read
Timing interpolator   ``timing_interpolator``    2 samples per cycle      2           1,358   206
NCO                   ``nco``                    2 phases per cycle       beside      817     112
                                                                          the read
Derotator             ``derotator``              2 samples per cycle      2           3,644   138
Matched filter        ``matched_filter``         1 symbol per cycle       1           1,287   179
Branch metrics        ``branch_metric``          1 step per cycle         3           2,852   193
ACS array             ``acs_array``              1 step per cycle         1           2,009   139
Reliability update    ``reliability_update``     1 step per cycle         1           7,156   1,400
Survivor store        ``survivor_store``         1 half-word per cycle    1           188     85
Traceback             ``traceback``              1 step per cycle         2⌈N/2⌉ + 3  594     236
                                                                          cycles
Soft store            ``soft_store``             1 write, 1 read a cycle              48      22
Soft stream           ``soft_stream``            1 beat in 2 cycles                   163     56
Control               ``hypothesis_control``                                          744     143
Configuration ring    ``config_ring``            1 bit per ring cycle     1           578     191
Synchronizers, clock  ``sync_2ff``,                                                   89      6
gate and top          ``reset_sync``,
                      ``clock_gate``, ``sova``
Total                                                                                 25,042  3,897
====================  =========================  =======================  ==========  ======  =========

The CIC stages run from the transfer of input sample 8k+7 to the ring write
of decimated sample k, and the ring writer adds none. A hypothesis start is
followed by three reads that fill the matched filter, so its first trellis
step arrives 14 cycles after the start. The control holds this front
latency as a constant, and an assertion checks it in every bench run.

The two trellis recursions get no pipeline stage. The ACS loop runs from the
path-metric registers through normalization, the branch-metric add, the
compare and the select back to the registers. The reliability loop runs from
the rows through the predecessor select and the minimum against the metric
difference back to the rows. The decisions and the saturated metric
difference (delta) of every state are registered between the two loops,
outside both. The reliability update therefore works one cycle behind the
ACS, and each loop still advances one step per cycle.

The add-compare-select array was restructured after its plain version was
committed as the reference (commit a529c02), because synthesis built the
plain add and compare as a ripple that missed the loop at the slow corner.
It takes the sign of c0 - c1 from a carry-save sum and a parallel-prefix
carry, takes delta from the same sum, and computes both candidates beside
the compare, so the decision drives only the last multiplexer. The RTL
matches the recorded port traces of the reference RTL in every bench run
(``make trace-compare``), and the equivalence checker proves the ACS array
and the reliability update equal to their reference versions
(``make loop-equivalence``).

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

All registers are cleared when a burst starts. The integrators are
registers in cascade, and each adds the registered value of the stage
before it, so input sample n reaches i4 three updates after it enters i1.
With x the sign-extended input sample n, every register modulo 2^28, and
old values on the right::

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
never read. The RTL does not clear the rows at a hypothesis start and still
matches the model at every port.

Entries 0 to 2 of a row settle to (s'[0], 63), (s'[1], 63) and (s'[2], 63),
and entry 3 is (dec[s'], delta[s']), because the two predecessors always
differ in their oldest state bit. The RTL therefore stores only entries 3 to
L-1 as registers, 8 x (L - 3) x 7 = 1,400 flops at L = 28, and the
traceback takes the tail entries 0 to 2 as 63.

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

A matching hypothesis decodes a noise-free burst without error for Doppler
words f from -8,000 to 8,000 at any timing word. Beyond a magnitude of
about 8,500 the interpolation ahead of the derotator costs bits.

3.11 Best hypothesis
--------------------

Hypothesis 0 of a burst is always the best so far. Hypothesis h > 0 becomes
the best when its score is strictly below the best score, so a tie keeps the
earlier hypothesis. For \|f\| up to 6,000 the matching hypothesis scores below
every hypothesis whose Doppler word differs from it by 5,000 or more. Nearer
±8,000 such a hypothesis can score lower on a few bursts in a hundred, and
its soft bits are then sent. The index and score of the best are kept for
each burst. When a hypothesis becomes the best, the role flag of the slot is
set to the bank that its traceback wrote, once that traceback ends. The
output beats are specified in the Interface Specification, section 4.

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
hypothesis h with no gap, unless a rule of section 4.2 delays it. The parameters and a first-step flag travel with the samples, and the
trellis takes its path metrics as 0 on the flag. One traceback runs at a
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
j-L. Writes of g ascend from word 0 and reads of h descend to word 0, so word 0
binds.

The control keeps the rule by delaying the start of g. A hypothesis may
start when any of the following holds:

* Fewer than two hypotheses have started and not finished their traceback.
* The traceback two back has passed its last read, or has ended.
* The next decision row that the traceback two back reads is row 7 or lower.

Step 0 of g reaches its bank 16 cycles after the start, and the traceback
reads one decision row every two cycles, so row 0 has been read by then. An
assertion in the RTL checks in every bench run that step 0 is never written
to a bank whose row 0 is still unread.

Within a burst N is constant and the rule costs no cycle. A long burst
followed at once by a short one stalls the second hypothesis of the short
burst, by slightly less than N(h) - N(h+1) cycles. The traceback of the
short burst's first hypothesis then waits for the long burst's last
traceback, and no later stall follows. The measured stalls are listed below
(commit 58b42e1).

===============  ==========================================  ============
Bench run        Bursts                                      Stall cycles
===============  ==========================================  ============
``workload``     6 x 256 symbols, 8 hypotheses               0
``long_short``   480 then 100 symbols, 7 hypotheses          374
===============  ==========================================  ============

A burst shorter than L + 9 = 37 symbols waits for a second reason, because
the traceback keeps one tail at a time. With two hypotheses untraced, the
next start waits until a traceback ends, since its forward pass could
otherwise end before the tail ahead of it is used. This costs up to 14
cycles a hypothesis (``hypotheses`` run).

4.3 Cycle budget
----------------

The throughput figure ``burst_cycles`` is measured at the ports. It counts
the cycles from the handshake of a burst's last input sample, with the engine
idle, to the handshake of its header beat, with ``soft_ready`` held high, for
N = 256 and eight hypotheses. It must stay below 2,400 cycles.

The workload run measured 2,353 cycles at commit 58b42e1, against 2,354
planned. The eight hypotheses start N + 3 cycles apart, and the tracebacks
of the first seven run while later hypotheses are read. Only the last
traceback adds to the figure. A traceback takes 2⌈N/2⌉ + 3 cycles and waits
for the one before, so for an odd N the header comes H - 1 cycles later than
the spans give. The measured spans for N = 256 are listed below.

======================================================  ========
Span                                                    Cycles
======================================================  ========
Last input transfer to the first hypothesis start       7
Starts of hypotheses 1 to 7, 7 x (N + 3)                1,813
Front latency, last start to its first step             14
First to last trellis step, N - 1                       255
Last trellis step to the traceback start                3
Traceback, 2⌈N/2⌉ + 3                                   259
Traceback end to the header transfer                    2
Total                                                   2,353
======================================================  ========

The first span covers the CIC stages and the last ring write, the stored
flag and the search start. For a burst ended by a cut, an idle engine
starts the first hypothesis 3 cycles after the cut, or 7 cycles after the
input transfer of the burst's last stored decimated sample (input sample
8k + 7) if that is later. The three cycles after the last step are the
decision register, the tail capture and the traceback start. The traceback
writes its first soft bit 4 cycles after it starts. The header is presented
in the cycle after the traceback ends and transferred in the next.

At full input rate a burst at its limit arrives in 16 (N + 5) cycles, which
is 4,176 cycles for N = 256. Its search takes 2,353 cycles, and its beats leave
at one in two cycles, so bursts of equal length at full rate are never
held back by the engine or the stream while ``soft_ready`` stays high. The
same holds for every N from 32 to 504.

=============================
5 Memories and address maps
=============================

Every SRAM is a kit macro behind a wrapper. Port 0 writes and port 1 reads.
The macros give read data after the falling edge, so each wrapper registers
it next to the bank on the following rising edge. Read data is therefore
valid two cycles after the address is presented, and its consumers take it
only in that cycle. The soft-bank wrapper holds it until the next read, so
that the stream can keep a finished beat there while the sink stalls.

Each port is clocked through a gate of its own in the wrapper
(``u_write_gate`` on ``clk0``, ``u_read_gate`` on ``clk1``). A gate is
enabled by the port's select in the cycle of an access and by that select
registered on the free clock in the cycle after it, so every access is
followed by exactly one deselected edge at the macro. The macro latches its
select on the rising edge and keeps the word line, and on port 0 the write
driver, on while its clock is low. A port stopped straight after an access
would hold its row open for the other port to write. The select delays have
no reset, because a core reset that cleared them just after an access would
stop the gate with the row open. The core reset opens both gates of every
wrapper instead, so that every port takes deselected edges through a reset,
which also closes a row that power-up or scan shift left selected. The ring
and survivor read-data registers are clocked by the read gate, and the
soft-bank read-data register by the read gate with its load condition. The
gate that drives ``clk0`` alone stands beside that pin. A read of
the row that port 0 writes in the same cycle is not defined, and the
scheduling rules never make one. The kit has typical Liberty models only for
these macros, so their timing at the slow and fast corners is an estimate.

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

The 90 MHz grade runs ``clk`` at 11.11 ns in ``func`` and keeps everything
else in this table (section 10).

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
12.12 - 4.8 - 4.8 - 0.3 = 2.22 ns inside the block (1.21 ns at 90 MHz), so
it must be kept short and placed under the channelizer pins.

6.2 Clock-domain crossings
--------------------------

Every crossing between the two clocks is listed below.

==================  ================  ============================================
Signal              Direction         Treatment
==================  ================  ============================================
``ring_hold``       ring to core      Two-flop synchronizer (hold_sync)
held                core to ring      Two-flop synchronizer (held_sync)
Ring fields         ring to core      No copy. Written only while held or in
                                      core reset
``ring_rst_n``      ring to core      Asserts the core reset, released on ``clk``
==================  ================  ============================================

The ring fields carry no synchronizer. The hold handshake keeps them still
whenever the core can use them, and a ring reset also resets the core. This
is the reason that the constraints treat the field paths as asynchronous.
Their wires are bound to two core periods, because the host releases
``ring_hold`` only after the last shift edge and the release reaches the
core through the two-flop synchronizer, so no field is read within two core
periods of its last change.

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
by the first-step flag and its rows need none (section 3.8). The minimum
lengths below cover each synchronizer with margin. The ring minimum is 33 ``clk`` cycles,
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
``func``    0             0               Operation at 82.5 or 90 MHz and 10 MHz
``shift``   1             1               Scan shift at 25 MHz on both clocks
==========  ============  ==============  =====================================

Every flip-flop is a scan flop. Eight chains run on ``clk`` (``scan_in[7:0]``)
and one on ``ring_clk`` (``scan_in[8]``), and no chain crosses a clock. The
layout flow replaces the flops after the floorplan and stitches the chains
by location after the first global placement, which gives eight chains of
the ``clk`` flops and one of 193 on ``ring_clk``. The chain lengths of each
layout are in its chain record (``scan_chains.tsv``). A shift leaves every
register undefined until the core reset that must follow it, so the
functional assertions of the RTL and of the testbench rest from the first
shift edge to that reset.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the
``clock_gate`` wrapper, with the test enable tied to ``scan_en``, so
``shift`` opens every gate and the chains shift as without them. There is
one level of gating: every gate takes the free ``clk``. The ACS, reliability
and branch-metric output registers share one gate, so the loops see no skew
between gated and free clocks. It is enabled from the cycle before a step
reaches the branch-metric output registers until the last decision of a
hypothesis has been registered.

For power, every SRAM port (section 5) and every bank of 16 or more
flip-flops that idles on at least half of the workload's cycles has a gate
of its own. Their duty is given in section 9. A bank that had a load enable
loads in exactly the cycles of release 1.0, with the gate as its enable and
no hold multiplexer. The front-end stages have no load enable, and their
gates take the ring's reading window (``reading_delay``, the reading flag
delayed by k cycles) in the cycles in which their registers take data of a
read, fill reads included. The gates are listed below.

==========================  =======================================  =========================================
Gate                        Registers                                Enable
==========================  =======================================  =========================================
``u_trellis_gate``          ACS, reliability rows, branch metrics    Trellis steps (release 1.0)
Port gates, 16              SRAM ports, ring and survivor read data  Select, select delayed, or core reset
``u_accumulator_gate``      NCO phase and first index                Reading
``u_lookup_gate``           NCO index delay and lookup               ``reading_delay`` 1 to 3
``u_interpolator_gate``     Interpolator                             ``reading_delay`` 2 and 3
``u_derotator_gate``        Derotator                                ``reading_delay`` 4 and 5
``u_filter_gate``           Matched filter                           ``reading_delay`` 6
``u_front_gate``            Branch-metric front registers            ``reading_delay`` 7 and 8
``u_first_comb_gate``       CIC first comb pair                      Integrated sample valid or clear
``u_second_comb_gate``      CIC second comb pair and output          Partial sample valid or clear
``u_sequencer_gate``        Ring read count and address              Hypothesis start or reading
``u_parameter_gate``        Read limit, fraction, Doppler word       Hypothesis start
``u_write_gate``            Survivor write registers                 Decision valid
``u_tail_gate``             Traceback tail                           Tail capture
``u_decision_gate``         Traceback decision hold                  Decision arrival
``u_soft_write_gate``       Traceback soft write registers           Soft bit written
``u_score_gate``            Score                                    Last decision of a hypothesis
``u_best_gate``, 2          Best score and hypothesis of a slot      Score strobe of that slot, if better
``u_output_gate``           Soft stream output word                  Stream start or beat sent
==========================  =======================================  =========================================

The CIC integrators load on 85% of the workload's cycles and stay on the
free clock. So do the CIC input register and the smaller banks. The
configuration ring stays on the free ``ring_clk``, because the ECO's
ceiling flops join its clock leaf with its load multiplexers. A comb pair's
clear loads zero into its delays and leaves its partial sum and output
word as they were. Each gate's enable is timed by the gate's own setup and
hold checks at every corner in ``func``.

=========================
7 Floorplan and power
=========================

7.1 Outline
-----------

The outline is an L. The channelizer, already placed, takes the north-east
quarter of the bounding box, and the notch holds no rows, cells or wires.
Utilization is the area of standard cells, taps and macros over the area of
the L-shaped core. The target is 44% at the first placement of the
scan-inserted netlist. The outline was sized for it from the first whole
netlist and frozen at RTL freeze (commit cde7e49). The sizes are derived
below.

=========================  =======================  ======================================
Quantity                   Value                    Basis
=========================  =======================  ======================================
Ring banks                 4 x 0.2845 mm2           683.1 x 416.54 um each
Survivor banks             2 x 0.1907 mm2           479.78 x 397.5 um each
Soft banks                 2 x 0.2033 mm2           455.3 x 446.46 um each
Macros                     1.926 mm2                Sum of the above
Cells and taps             0.349 mm2                First placement of the scan-inserted
                                                    netlist, about 40,800 taps included
Die (bounding box)         2972.52 x 2341.92 um     6,961,404 um2, on the site and row grid
Notch                      From (1486.26, 1172.32)  North-east quarter of the die
Core margins               10.12 um, 10.88 um       In x and in y, inner edges included
L-shaped core              5.111 mm2                Core bounding box less the notch
Utilization on the L       44.52%                   (1.926 + 0.349) / 5.111
=========================  =======================  ======================================

The utilization was read by the floorplan check at the first placement. The
plan's outline of 3.0 x 2.36 mm assumed 0.40 mm2 of cells and taps, and the
smaller netlist (section 1.2) shrank the die to the figures above. Sign-off
measures utilization on the bounding box of the core, so the frozen outline
is locked as the bounding box's die area, and the floorplan check in CI
measures the 44% on the L. The die area is held as a goal of at most
6,961,405 um2, the bounding box of the outline frozen at RTL freeze, which
sign-off's goals check compares with the final layout.

7.2 Macro placement
-------------------

The data flow sets the placement. Every face of these macros carries signal
pins (write data and mask on the south face, read data on the north face,
port 0 controls on the west face, port 1 address on the east face), so no
face abuts the core edge. Orientations are R0 or MX only. The macros are
placed at the lower-left corners below.

=============================  ==========  ====================  ===========
Instance                       Macro       Lower-left corner     Orientation
=============================  ==========  ====================  ===========
``u_sample_ring`` bank 0       32x512      1476.14, 53.46        R0
``u_sample_ring`` bank 1       32x512      2239.28, 53.46        R0
``u_sample_ring`` bank 2       32x512      1476.14, 639.96       MX
``u_sample_ring`` bank 3       32x512      2239.28, 639.96       MX
``u_survivor_store`` bank 0    32x256      956.34, 1245.50       R0
``u_survivor_store`` bank 1    32x256      956.34, 1749.20       MX
``u_soft_store`` bank 0        8x1024      50.14, 665.24         R0
``u_soft_store`` bank 1        8x1024      50.14, 1237.94        MX
=============================  ==========  ====================  ===========

The four ring banks form a 2 x 2 array in the south-east arm. Their read
faces look into a channel of 169.96 um between the two rows, and their write
faces point out, the upper row towards the CIC. The array spans 1,446.24 um
(two banks and a column gap of 80.04 um), from the elbow to 40.02 um short of
the east core edge. The band of 104.94 um between the upper row and the
notch holds the CIC and the ring writer under the channelizer pins. The
front end lies at the west end of the read channel.

The survivor banks stand against the vertical edge of the notch, just north
of the elbow, with their read faces across a channel of 106.20 um. The ACS,
reliability and branch-metric registers are placed as one region at the
elbow below them, because the loops and the decision fanout into 8 x L rows
are the critical paths. The soft banks stand against the west edge on
either side of a channel of 126.24 um, which the stream pins enter. The ring
and test logic lie along the south edge.

Every face keeps 40 um or more from the core edge, against the 30 um that
tapped rows and routing need, and the nearest pair of macros stands
80.04 um apart, against 60 um. Every top edge lies 0.8 um above a multiple
of 6.9 um, where columns of these SRAMs routed cleanly.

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

The change is about 130 gates inside the reliability loop (estimated) and
four configuration flops at the input end of the ring, next to ``ring_in``.
The routed base stays frozen, clock tree included. The base keeps the
registered delta as the insertion point and room for four more sinks on the
``ring_clk`` leaf nets. Up to release 1.2 the ECO placed 200 new cells in
free sites near the reliability region, within the limit of 300 cells added
or moved. From release 1.3 the ECO uses spare cells of the base and changes
metal only (section 11), so no cell is added or moved, and the ceiling
flops are ring-type spares that are sinks of the ``ring_clk`` leaf at the
ring's head already.

8.2 Timing reserve
------------------

The clamp is a 4-bit compare, a select buffer and a 6-bit multiplexer in
series with every path from the delta registers into the reliability rows
and into the exit value. By Liberty arithmetic at the slow corner it was
estimated at 1.95 to 2.93 ns, or 2.0 to 3.1 ns with the 5% derate. The base
keeps setup slack of the clamp delay plus 0.5 ns on every such path.

The clamp delay was measured before RTL freeze by a trial run of the patched
RTL through synthesis and placement with the base flow, recorded with the
ECO patch (commit c99222b). Both placed layouts were timed at the slow corner
with the 5% derate, ideal clocks and wires estimated from placement. The
clamp's delay is the base's worst slack on the delta-to-row paths less the
revision's, 4.445 - 2.199 = 2.25 ns, and the median change of arrival over
the 1,200 row endpoints is 2.42 ns. The figures are listed below.

============================================  ==================  ======================
Quantity                                      Planned             Measured
============================================  ==================  ======================
Clamp delay, slow corner with derate          3.1 ns (estimate)   2.25 ns
Reserve on delta-to-row paths                 3.6 ns              2.75 ns
Worst slack on those paths in the base        3.6 ns or more      4.445 ns placed,
                                                                  4.18 ns routed
Worst slack, delta through the exit value     3.6 ns or more      3.35 ns placed,
into the survivor word, base                                      3.20 ns routed
============================================  ==================  ======================

The routed figures were measured once on the routed base, with extracted
parasitics and propagated clocks. The exit path keeps 1.93 ns with the clamp
in the trial run, so the reserve holds there as well.

In release 1.0 the delta-to-row paths kept 3.781 ns in the base and
2.243 ns after the layout ECO, so the clamp cost 1.54 ns on the routed
layout, with sign-off's extracted parasitics. That ECO added 200 cells:
the four ceiling flops and their load muxes, two buffers for each ceiling
bit and 23 clamp cells for each state. From release 1.3 the same 200
cells, with one more buffer and a diode, are spares of the base (section 11),
and at 12.12 ns the paths keep 3.262 ns in the base and 1.509 ns in the
ECO revision, so the clamp costs 1.753 ns. On the rebuilt base of release
1.4 they keep 3.171 ns and 1.241 ns, so the clamp costs 1.930 ns.

Release 1.4 missed the reserve at 11.11 ns by 0.269 ns, because repair
knew nothing of the clamp and left the delta paths small. From release 1.5
the reserve is built into the base by timing repair. After the tree is
built, repair works against a maximum delay on every path from the delta
registers into the reliability rows and the survivor word, of the faster
period less the reserve::

    bound = 11.11 - (1.930 + 0.5) = 8.68 ns

The clamp's cost is the largest measured on a routed layout (release 1.4,
paths into the rows), 0.5 ns is the reserve, and the faster period is the
one for which the layout is built, so at 12.12 ns the reserve holds with
1.01 ns more. The bound is set without ``-ignore_clock_latency``. The
launch clock's latency then enters the arrival, and the capture clock's
latency, the uncertainty, the reconvergence credit and the setup time enter
the required time, exactly as in the period's check, so the slack on the
bound is the period's slack less 2.43 ns. On one path of the release 1.4
base the two read 3.251 and 5.681 ns. Repair's setup margin of 0.4 ns
applies on top. The bound lives in the flow alone, where repair runs after
the tree. Sign-off and the hand-off constraints keep the full period on
these paths, because the reserve is the project's provision for its own
ECO and no constraint of the block's user. Release 1.5's figures are listed
below at 11.11 ns, where the reserve binds.

=========================================  ===============  ===============
Paths at 11.11 ns                          Release 1.4      Release 1.5
=========================================  ===============  ===============
Delta to rows, base                        +2.161           +3.752
Delta to rows, ECO revision                +0.231           +2.007
Clamp's cost on the rows                   1.930            1.745
Reserve on the rows (cost plus 0.5)        misses by 0.269  holds by 1.507
Delta through the exit value, base         +3.399           +3.913
Delta through the exit value, ECO          +2.125           +2.526
Clamp's cost through the exit value        1.274            1.387
Reserve through the exit value             holds by 1.625   holds by 2.026
=========================================  ===============  ===============

8.3 Verification of the revision
--------------------------------

The ECO's RTL and test changes are kept as a patch that make applies to a
copy. The test patch lengthens every ring write to 192 bits. A run with the
ceiling at its reset value compares the revision with the base's port traces
on every port but ``ring_out``, whose read-back is four bits longer. The ECO
database is proved equal to the patched RTL and signed off at the same
targets.

==================
9 Measured figures
==================

The throughput figure and its spans are given in section 4.3, the outline
and the utilization on the L in section 7.1, and the clamp's delay in
section 8.2. The other figures are listed below against their targets.

The figures are those of release 1.3, measured by the whole sign-off runs
of both revisions at both grades (runs signoff-12, grade90-3,
signoff-eco-7 and grade90-eco-3, and again in the release runs), with
release 1.2's beside them where the release moved them. Paths through the
SRAMs rest on typical-only timing views, so their slack at the slow and
fast corners is an estimate. Power and IR drop are estimates for the same
reason, because the SRAM power is only what their Liberty views state
plus the 5 mW that sign-off adds to each macro, and those views charge
every clock edge whatever the select does. One layout of each revision
serves both grades, so the figures that do not depend on the period are
given once.

==========================================  ======================  ======================  ======================
Figure                                      Target or plan          Base                    ECO revision
==========================================  ======================  ======================  ======================
Standard cells, flat netlist                about 25,300 planned,   27,209 (buffers, ties   26,266 (patched
                                            ceiling 51,000          and spares aside)       netlist)
Spare cells and their tie cells             section 11              851 and 180             202 of them used
Registers                                                           3,919                   3,923
Standard cell area, final layout                                    0.325 mm2 (1.2: 0.316)  0.325 mm2, the base's
Worst setup slack, ``func``, ss, 12.12 ns   0 ns or more            +1.497 ns, 1.2 +1.386    +1.497 ns, 1.2 +1.386
Worst setup slack, ``func``, ss, 11.11 ns   0 ns or more            +0.487 ns, 1.2 +0.376    +0.487 ns, 1.2 +0.376
Worst hold slack, ff                        0 ns or more            +0.135 ns               +0.134 ns
Worst setup slack, ``shift``, ss            0 ns or more            +2.977 ns               +2.977 ns
``chan_first`` to ``chan_ready``, 11.11 ns  +0.3 ns or more         +0.487 ns               +0.487 ns
Delta to rows, 11.11 ns                                             +2.252 ns               +0.499 ns (clamp)
Gated less free latency of ``clk``, ss      0.05 ns or less         +0.014 ns               +0.014 ns
Static IR drop, worst rail, 90 MHz          3% or less              0.25% (estimate)        0.25% (estimate)
Power, workload run, ``func``, tt, 82.5     75 mW or less           69.2 mW (1.2: 69.3)     69.2 mW (1.2: 69.3)
Standard cells in it                        25.0 mW or less         22.6 mW (1.2: 22.7)     22.6 mW (1.2: 22.8)
Power, workload run, ``func``, tt, 90       78.2 mW or less         71.7 mW                 71.7 mW
Standard cells in it                        27.3 mW or less         24.6 mW                 24.6 mW
DRC violations                              0                       0                       0
LVS                                         clean                   clean                   clean
ECO cells added, moved, removed, resized    none (metal only)                               0 (four spares renamed)
==========================================  ======================  ======================  ======================

DRC and LVS treat the SRAMs as black boxes, and density was not checked. The
power comes from activity without cell delays, so glitch power is left out.

================
10 Speed grades
================

10.1 Grades
-----------

Release 1.2 adds a faster speed grade. One layout of each revision is
signed off at two core periods, and the function, the ports and every
cycle stay as in release 1.0, so a burst still takes 2,353 cycles and the
throughput in time rises by 9% at the faster grade. The grades are listed
below.

=========  ============  =========================  ==============================
Grade      ``clk``       Workload power             Standard-cell power
=========  ============  =========================  ==============================
82.5 MHz   12.12 ns      75 mW or less              25.0 mW or less
90 MHz     11.11 ns      78.2 mW or less            27.3 mW or less
=========  ============  =========================  ==============================

The power goals of the faster grade hold the energy per workload of the
slower one. Sign-off runs the workload at the period of the constraints
that it reads, so each grade's configuration runs the testbench at its own
period and carries only its own power goals.

The ring clock, the shift mode, the uncertainty, the derates, the
external delays of the channelizer link and the stream, and the timing
exceptions are the same in both grades. Budgets and bounds that the plan
states in core periods follow the period (section 10.2).

The channelizer link's feedthrough from ``chan_first`` to ``chan_ready``
keeps T - 4.8 - 4.8 - 0.3 ns inside the block, which is 2.22 ns at
12.12 ns and 1.21 ns at 11.11 ns. With a feedthrough delay d inside the
block, the fastest grade that the link allows has a period of
9.9 ns + d. A registered ``chan_ready`` would change the port traces, so
no faster grade is open without a change of the link. The feedthrough
and the grade's ceiling of release 1.2 are given in the timing record of
the grade.

10.2 Constraints
----------------

Each mode has one constraints file. The functional mode's file takes the
core period from the variable ``CORE_PERIOD``, which the layout flow sets
to 11.11 ns and each sign-off configuration sets to its grade's period,
and stops when it is not given. The shift mode's file does not depend on
it. The limits that depend on the grade are listed below.

===========================================  ===============  ===============  ==========================
Limit                                        82.5 MHz         90 MHz           Rule
===========================================  ===============  ===============  ==========================
``clk`` period in ``func``                   12.12 ns         11.11 ns         T
Test port budgets in ``func``                5.454 ns         5.000 ns         45% of T
Bound on the asynchronous inputs             12.12 ns         11.11 ns         T (ring_clk is slower)
Bound on the ring fields into the core       24.24 ns         22.22 ns         2 T
SRAM clock pin against its read registers    0.242 ns         0.222 ns         2% of T
Gated against free mean latency of ``clk``   0.05 ns          0.05 ns          fixed
Workload power                               75 mW            78.2 mW          per grade
Standard-cell power                          25.0 mW          27.3 mW          per grade
Shift mode, both clocks                      40 ns            40 ns            fixed
===========================================  ===============  ===============  ==========================

The ring fields' bound of two core periods rests on the hold protocol
(section 6.2), whose two-flop synchronizer runs on ``clk``, so it shrinks
with the period. The 82.5 MHz configurations hold only the 82.5 MHz power
goals, and the 90 MHz configurations, which include the locked limits of
that grade, hold only the 90 MHz goals.

10.3 Restructured arithmetic
----------------------------

The differential detector of section 3.6 forms, for each symbol,

.. code-block:: text

   D_re = c_re * r_re + c_im * r_im + 2^11
   D_im = c_im * r_re - c_re * r_im + 2^11

where c is the matched filter's output and r is the previous output, or
zero for the first symbol of a hypothesis. In release 1.1 the zero was
selected into both multiplier operands, so that the first-symbol flag
drove 24 operand bits ahead of the products, and that select and its
buffers took 1.5 ns of the worst path at the slow corner. In release 1.2
the products are always formed from the previous output, and the flag
selects the rounding constant alone in place of the sum:

.. code-block:: text

   D_re = first ? 2^11 : c_re * r_re + c_im * r_im + 2^11
   D_im = first ? 2^11 : c_im * r_re - c_re * r_im + 2^11

Both forms give the same value in every cycle, so every register of the
matched filter and the branch metrics holds what it held in release 1.1,
and the latency is unchanged. The two products and the constant of each
sum are built as one carry-save tree with one final adder. No logic moves
into the trellis loops.

10.4 Clock tree
---------------

The tree is built for 11.11 ns. Each SRAM clock pin keeps within 2% of
the period of the mean latency of its read-data registers, 0.222 ns at
11.11 ns. The mean latency of the gated registers of ``clk`` keeps within
0.05 ns of that of the free ones at every corner. The routed wires move
single leaves by up to 0.12 ns against the estimate that the tree is
built on, and the free registers came out about 0.08 ns before the gated
ones at the slow corner where the estimate had them level. After the tree
is built, the free leaves of ``clk`` that it clocks earliest therefore
take one clock buffer each, one leaf at a time, until the gated mean lies
0.02 ns below the free mean by the estimate at the slow corner. Only the
clock pins of free registers move behind such a buffer. A clock gate or
an SRAM clock pin on the same leaf stays on the leaf's own net, so
neither a gated branch nor an SRAM pin is delayed. The buffer takes the
size of the leaf's driver and drives the leaf's wire, so the clock slew
at the registers is unchanged. Each buffer adds about 0.2 ns at ss, so a
target of -0.04 ns made the delayed leaves the tree's latest at ff. The
routed tree is trimmed once more after detailed routing, by buffers and
by cell sizes (section 10.5).

The functional ECO keeps room for the clamp in the grade too. The base
keeps the clamp's delay plus 0.5 ns of slack at 11.11 ns on every path
from ``delta`` into the rows and into the exit value. From release 1.5
repair holds it, with a bound derived in section 8.2.

10.5 Clock-tree bounds
----------------------

The clock report measures the latency at every clock pin of both trees, at
each corner, in both modes and at both core periods, on sign-off's
extraction. It sorts the sinks of each clock into branches: the free
leaves (registers behind no clock gate), the registers behind each clock
gate, the SRAM clock pins, the spare flops (``spare_*``) and, on
``ring_clk``, the ring (``u_config_ring.*`` and the ring's spare flops,
``spare_ring*``). Latency is the rising arrival at the clock pin. The
global skew of a clock is the latest less the earliest latency over all
of its registers, spare flops included and SRAM pins left out, which are
the sinks that sign-off counts. It is judged on the arrival midway between
early and late, which with the 5% derates on both sides is the arrival
without derates and gives sign-off's clock skew figure. The other bounds
are judged on the late arrival, as before.

The tree is built once for 11.11 ns and serves both grades. A register
pair at the two ends of the spread loses the skew from its setup budget,
on top of the 0.3 ns uncertainty, so ``clk`` keeps 3% of the faster
period, 0.333 ns, taken as 0.33 ns. That is the spread that the release
1.2 tree reached at ss, and it is 2.7% of 12.12 ns. The faster corners
scale the bound by the tree's mean register latency against ss, which
every cell and wire of the tree follows alike (0.56 at tt and 0.37 at ff
in release 1.3). ``ring_clk`` runs at 100 ns (40 ns in ``shift``) and
meets ``clk`` only on bounded crossings, so its bound is 1% of its
functional period, scaled in the same way. The bounds are listed below.

================================================  =========  =========  =========  ========
Bound                                             ss         tt         ff         Arrival
================================================  =========  =========  =========  ========
Global skew of ``clk`` over its registers         0.33 ns    0.18 ns    0.12 ns    midway
Global skew of ``ring_clk`` over its registers    1.00 ns    0.56 ns    0.37 ns    midway
SRAM clock pin against its read-data registers    2% of T    2% of T    2% of T    late
Gated against free mean latency of ``clk``        0.05 ns    0.05 ns    0.05 ns    late
================================================  =========  =========  =========  ========

The skew bounds hold in both modes and at both periods, because the tree
and its latencies are the same in each. The SRAM and branch bounds are
judged in ``func``, where the gates work. Spare flops exchange no data, so
the gated and free means leave them out, as they leave out the SRAM pins.

The tree is balanced by its construction, in four steps. The tree builder
clusters every register and spare flop of a clock, balances the branches
behind the clock gates and at the SRAM clock pins with the free leaves,
and spends no skew on purpose, so that timing repair leaves the tree as
built. An SRAM port gate whose pin still comes more than 0.1 ns after its
read-data registers by the estimate takes its clock from above its leaf
buffer, and moves beside that buffer's driver. The earliest free leaves
then take one buffer each until the gated mean lies 0.02 ns below the
free mean by the estimate. After detailed routing the flow extracts the
tree, and each register leaf that still starts more than 0.20 ns before
the latest register takes a buffer, as do the earliest free leaves while
the gated registers lie more than 0.03 ns after the free ones, as long as
the leaf's own latest register stays before the tree's latest.

A buffer stage moves a leaf by about 0.2 ns at ss, four times the bound on
the gated less free mean, so the routed trim ends with a finer step. Each
cell of the tree of ``clk`` (buffers, inverters and clock gates, the SRAM
port gates aside) may take another size of its own kind, which moves the
registers below it by 0.01 to 0.05 ns. The cells are taken one at a time,
and a size is kept where the global skew at ss and at ff and the gated
less free mean at ss, each divided by its bound, fall in the sum of their
fourth powers. A size is refused where it slows the slew at any load of
the cell or of its driver past 0.16 ns at ss, or past what it was, or
where an SRAM clock pin comes later behind its read-data registers than
0.15 ns or than before. The nets of the changed cells and of any cell that
legalisation moved are routed again, and a second round runs on the new
routing. The trim times the layout on parasitics that OpenROAD extracts
from it with the rules of each corner that sign-off uses (max at ss, min
at ff) and the kit's contact resistances, which reproduce sign-off's skew
to the picosecond. The router's own extraction read the skew 0.06 ns
short at ss.

Spare flops exchange no data, but they are clock sinks that sign-off
counts, so they are clustered like registers and never joined to a net
that drives a clock gate or a tree buffer. From release 1.5 the ring's
eight spare flops also stay on the ``ring_clk`` leaves where the tree's
build clusters them. Release 1.4 moved them to the leaf of ``chain[187]``
after the tree, and the ring's skew rose from 0.02 to 0.08 ns at ss.

The figures of release 1.5 after each step are listed below for ``clk`` in
``func`` at 11.11 ns (the skew midway, the mean difference on late
arrivals). After the tree they are estimated from the placement, the rest
are on sign-off's extraction.

=====================================  ===================  ===================  =====================
Step                                   Skew ss / tt / ff    Gated less free, ss  ``ring_clk`` skew, ss
=====================================  ===================  ===================  =====================
After the tree and its leaf buffers    0.199 / 0.146 /      -0.022               0.008
                                       0.118
Routed, before the trim                0.287 / 0.138 /      +0.045               0.024
                                       0.111
Routed and trimmed (release)           0.184 / 0.122 /      +0.011               0.024
                                       0.090
Bound                                  0.33 / 0.18 / 0.12   0.05                 1.00
=====================================  ===================  ===================  =====================

The report also gives, without a bound of its own, the worst local skew of
timed register pairs (the capture latency less the launch latency over the
worst setup and the worst hold path into every timed pin of a register of
the same clock) and the worst clock-pin slew of each branch. The global
bound limits the first, and the constraints' slew limit and sign-off's
150 ps at tt limit the second.

10.6 Port paths
---------------

Every port keeps a buffer at its pin. The link's feedthrough (the input
buffer of ``chan_first``, the logic to ``chan_ready`` and its output
buffer) is placed between the two pins, which stand side by side under
the notch, before legalization. Every port path that had less than
+1.01 ns at 12.12 ns in release 1.1 must keep at least +0.3 ns at
11.11 ns, ``soft_ready`` to the stream's read step among them.

=========================================
11 Spare cells and the metal-only ECO
=========================================

11.1 Purpose
------------

The requirements plan one late functional change, the metric difference
clamp of section 8, whose scaling the ground segment has not approved.
From release 1.3 the base carries spare cells, so that the base's masks
can be made first and the clamp, once approved, costs the metal masks
only. The spares are the block's provision for that change. They serve
no function of the base, they are tied off, and the spare flops stay out
of the scan chains, so the stuck-at faults inside unused spares are
untestable by design. No spare is counted in the cell figure that the
specification's ceiling of 51,000 cells judges, and the utilization at
first placement (section 7.1) is measured before the spares are placed.

The ECO revision is built from the spares with the same cells in the
same places. Every layer through li1 stays as in the base, and the ECO
changes only mcon, met1 to met4 and their vias. Cell pins are on li1, so
a spare pin that the ECO uses gets a new mcon.

11.2 Spare groups
-----------------

Spares are created by the layout flow right after global placement and
scan stitching, and the flow's detailed placement legalizes them. Their
places are found by query from the data flow at global placement. The
groups are listed below.

================  ============================================  ======  =======
Region            Site                                          Groups  Spares
================  ============================================  ======  =======
Clamp kits        middle of each state's six ``delta``              16      384
                  registers, two kits for each state
Reliability       50 um square with 10 or more registers of         86      141
                  ``u_acs_array`` and ``u_reliability_update``
Coarse            100 um square with 40 or more other logic         77      298
                  cells and no reliability group
Ring head         beside ``u_config_ring.chain[187]``                1       28
Total                                                              180      851
================  ============================================  ======  =======

Each group has one tie cell (``conb_1``). Inputs of spare gates go to its
low output, and the asynchronous set or reset of a spare flop to its high
output. Outputs stay open and diodes unconnected. Gates, tie cells and tie
nets are dont_touch, so that timing repair leaves them alone. Spare flops
are not, because the clock tree builder stops on a dont_touch flop. From
the start of global routing the spares are fixed in place, and each open
spare pin keeps met1 off it, 0.1 um around, during the base's route, so
that a metal-only ECO can reach it through a new mcon. The left li1 port
of each spare flop's set pin keeps contacts off it as well, because a
router contact beside the cell's own contact there reads as one contact
longer than 0.17 um (rule ct.1_b). These routing blockages are removed
once the base is routed.

A register whose clock pin is tied or open has no clock in timing
analysis, and sign-off's check of constrained endpoints fails on it (32
register clock pins without a clock in a trial layout). The spare flops
are therefore clocked: the ring group's by ``ring_clk`` and the others by
``clk``. Their data, scan data and scan enable stay tied low, so they
never change state. They sit on the clock nets from their placement on,
and the tree builder clusters and balances them like any register, so
they fall under the clock-tree bounds of section 10.5. The ring group's
flops stay on the ``ring_clk`` leaves where the tree's build puts them,
and the ECO turns four of them into ceiling flops there.

11.3 Mix
--------

The mix is derived from the clamp of one state synthesized alone on the
general spare types, which are the two- and three-input NAND and NOR,
a21oi, o21ai, a22oi and o22ai, XOR and XNOR, MUX2, inverters and buffers,
each in drives 1, 2 and 4. That netlist has 23 cells. The six cells that
drive clamped bits and the comparison node, which drives six cells of the
clamp, are raised to drive 4, and one drive-8 buffer for the ceiling is
added, which gives a kit of 24 cells. The kit is laid out twice for each
state at its delta registers, so the reliability region holds at least
twice the clamp's use of each type. A make target derives the mix again
from the clamp and compares it with the committed mix file.

The general spares are dealt over the groups in turn of type, so that a
short run of neighbouring groups holds many types. The inventory by
type and region is listed below.

================  =====  ===========  ======  =====  =====
Type              Kits   Reliability  Coarse  Ring   Total
================  =====  ===========  ======  =====  =====
inv_1                80            3       6      0     89
inv_2                32            3       6      0     41
inv_4                 0            3       6      0      9
buf_1, buf_2          0            3       6      0      9
buf_4                 0            3       6      8     17
buf_8                16            0       0      0     16
nand2_1              48            3       6      0     57
nand2_2               0            3       6      0      9
nand2_4              48            3       6      0     57
nor2_1               16            3       6      0     25
nor2_2                0            3       6      0      9
nor2_4               16            3       6      0     25
a21oi_1              32            3       6      0     41
a21oi_2               0            3       6      0      9
a21oi_4              16            3       6      0     25
o21ai_1              16            3       6      0     25
o21ai_2               0            3       6      0      9
o21ai_4              32            3       6      0     41
a22oi_1, o22ai_1     16            3       6      0     25
a22oi_2, o22ai_2      0            3       6      0      9
a22oi_4, o22ai_4      0            3       6      0      9
nand3, nor3           0            3       6      0      9
xor2, xnor2           0            3       6      0      9
mux2_1                0            3       6      8     17
mux2_2, mux2_4        0            3       6      0      9
dlygate4sd3_1         0            8      16      0     24
diode_2               0           16      24      4     44
sdfxtp_1              0            0      16      0     16
sdfrtp_1              0            0       8      0      8
sdfstp_1              0            0       0      8      8
conb_1 (ties)        16           86      77      1    180
================  =====  ===========  ======  =====  =====

Rows that name several types give the count of each one, and nand3, nor3,
xor2 and xnor2 stand for each of their drives 1, 2 and 4. The ring group
holds eight ring-type flops (``sdfstp_1``, asynchronous set, as
``chain[187]``), four for the ceiling and four for a later ring fix. Each
has a load mux and a buffer for the long wire to the trellis beside it,
and each pair a diode.

The 851 spares and 180 tie cells take 8,753 um2, 2.8% of the base's
standard-cell area, and leak 3.9 nW at the typical corner by the Liberty
tables. The spare flops draw the clock-pin power of 24 flops on ``clk``
and 8 on ``ring_clk``.

11.4 Metal-only ECO
-------------------

The ECO is a script on the base's final database. The steps are listed
below.

1. The clamp of one state is synthesized on the general spare types, as
   for the mix. Each gate of each state takes the nearest free spare of its
   function to the middle of that state's delta registers, at the drive of
   the kit, and the states take turns, so that none takes every near spare
   of a type. A type is taken only while at least half of it stays free
   over the block and within the reliability region (kits and reliability
   groups).
2. The ceiling field takes four of the ring group's flops, each with a
   spare mux2 as its load mux. They join chain 8 ahead of ``chain[187]``,
   ``ring_in`` moves to ``chain[191]``, and each takes the name of the
   ring register that it becomes, so that constraints, proofs and the
   chain record know it as a ring field. Each ceiling bit reaches the
   clamps through a buffer at the ring's head and a drive-8 buffer of the
   kits.
3. The readers of each ``delta`` bit move to the clamped bit, and the
   scan successor stays on the register. A clamped bit whose net spans
   more than 200 um (half perimeter) takes a drive-8 buffer of the kits.
4. The used spares leave their tie nets. Only nets whose pins changed lose
   their wires. Every other net is made special for the route, so that its
   wires count as fixed metal, and the router works on met1 to met4 with
   its own antenna cure left out, since that adds cells. Every held net is
   compared with the base afterwards.
5. An antenna fault on a new wire is cured by a layer change: the faulty
   run is broken on the gate's side and bridged on the next metal up, so
   that the lower metal joined to the gate is short. A net that the bridge
   does not cure takes the nearest free diode spare at the faulty pin and
   is routed again. The cure runs in at most four rounds, and the stage
   fails if a fault remains. Its log names each faulty net and its cure.
6. Nothing is placed, moved, resized or removed, fill included.

Sign-off's frozen check of the ECO configurations keeps base layers,
pins, pin order, outline, ports and the clock tree. Its only exception is
the four renamed ceiling flops, which keep cell, place and clock leaf.
The project's own count of added and moved cells is dropped, because the
frozen check fails on any such cell.
