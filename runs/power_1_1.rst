..
   ----------------------------------------------------------------------
   power_1_1.rst
   Workload power of release 1.0 and the clock gates of 1.1
   ----------------------------------------------------------------------

============================================
Power recovery by clock gating (release 1.1)
============================================

1 Release 1.0
=============

Release 1.0 draws 98.8 mW in the workload run at tt (sign-off run signoff-7,
commit d2fc233). Sign-off adds 5 mW to each of the eight SRAMs for the IR
analysis, so 40.0 mW of the total is assumed, and the block's own power is
58.8 mW. The split below is made by ``scripts/power_split.py`` from that
run's per-instance power (``power/instances.tsv``) and its final netlist.
Flip-flops, SRAMs and clock gates carry their unit in their names. Other
logic cells are charged to the unit of the first register, SRAM or output
that they feed. The clock tree and the top-level repair and hold buffers
are lines of their own. The SRAM figures are the typical-only views'
estimates, and these views charge every clock edge at the same energy
whatever the select does.

The split by class is as follows.

===============================  =========  ======
Class                            Instances  mW    
===============================  =========  ======
SRAM views                               8   30.92
Clock tree and gates                   373    6.80
Flip-flops                           3,897   11.72
Repair and hold buffers              6,214    3.75
Other logic                         20,542    5.62
Fill, tap, decap and diodes        381,347    0.00
Block total                                  58.80
Standard cells                               27.89
Assumed SRAM power (8 x 5 mW)                40.00
``power_mw``                                 98.80
===============================  =========  ======

The split by unit is as follows. The clock tree, repair buffers and SRAM
views are not shared out among the units that they serve.

===================  =====  ==========  =====  ==============  =====
Unit                 SRAM   Flip-flops  Logic  Clock, repair   Total
===================  =====  ==========  =====  ==============  =====
sample_ring          18.34        0.83   0.02            0.00  19.19
clock tree            0.00        0.00   0.00            6.80   6.80
survivor_store        6.36        0.32   0.03            0.00   6.71
soft_store            6.22        0.09   0.00            0.00   6.31
top-level repair      0.00        0.00   0.00            3.75   3.75
cic_decimator         0.00        2.60   1.13            0.00   3.73
reliability_update    0.00        2.44   0.70            0.00   3.15
derotator             0.00        0.62   1.26            0.00   1.88
branch_metric         0.00        0.56   0.89            0.00   1.46
timing_interpolator   0.00        0.88   0.41            0.00   1.29
matched_filter        0.00        0.72   0.40            0.00   1.12
traceback             0.00        0.98   0.06            0.00   1.05
acs_array             0.00        0.29   0.44            0.00   0.73
nco                   0.00        0.48   0.19            0.00   0.67
hypothesis_control    0.00        0.56   0.06            0.00   0.62
soft_stream           0.00        0.22   0.00            0.00   0.22
config_ring           0.00        0.09   0.00            0.00   0.09
other                 0.00        0.02   0.02            0.00   0.04
===================  =====  ==========  =====  ==============  =====

Only the trellis registers (ACS, reliability rows and branch-metric
outputs, 1,651 flip-flops) sit behind a gate in 1.0, and it is enabled on
42.0% of the workload's cycles (sign-off's activity of its enable). Every
other register and all sixteen SRAM port clocks see every edge.

2 Load duty of the banks
========================

Each register bank of release 1.0 was found from the registers that share a
load condition (Yosys ``opt_dff`` on the RTL), and its load duty was counted
on the workload run by ``make bank-activity``, which binds
``tests/power/bank_activity.sv`` into release 1.0's RTL. The run has 29,460
cycles out of core reset. A bank with no load enable loads on every cycle,
so its line gives the cycles in which the next stage takes its output
instead: the front-end stages are counted on the ring's reading window
delayed to the stage, and the traceback's soft write registers on the
steps that are written. An SRAM port line counts the cycles in which a gate
enabled by the select and the select delayed by one cycle would be open.
The flip-flop counts are those of the RTL bits. Grouped by load condition
(Yosys ``opt_dff`` on the RTL), every other register of release 1.0 belongs
to the trellis, to the configuration ring or to a group of fewer than 16
flip-flops, such as the tags and handshakes, the burst sample count (13),
the slot lengths (2 x 9), the ring write address (11) and the stream's low
byte (8).

=======================================  ======  ========  ======
Bank                                     Flops   Loads     Duty
=======================================  ======  ========  ======
ring bank 0 write port                        0      1572    5.3%
ring bank 1 write port                        0      1572    5.3%
ring bank 2 write port                        0      1560    5.3%
ring bank 3 write port                        0      1560    5.3%
ring bank 0 read port and read data          32     12438   42.2%
ring bank 1 read port and read data          32     12438   42.2%
ring bank 2 read port and read data          32     12438   42.2%
ring bank 3 read port and read data          32     12414   42.1%
survivor bank 0 write port                    0      6168   20.9%
survivor bank 1 write port                    0      6168   20.9%
survivor bank 0 read port and read data      32      6168   20.9%
survivor bank 1 read port and read data      32      6168   20.9%
soft bank 0 write port                        0      6425   21.8%
soft bank 1 write port                        0      5911   20.1%
soft bank 0 read port and read data           9      1285    4.4%
soft bank 1 read port and read data           9       257    0.9%
nco phase accumulator                        32     12432   42.2%
nco lookup pipeline                          64     12444   42.2%
interpolator                                200     12438   42.2%
derotator                                   176     12438   42.2%
matched filter                              180     12432   42.2%
branch metric front registers                96     12438   42.2%
cic integrators                             224     25056   85.1%
cic first comb pair                         168      3138   10.7%
cic second comb pair and output             144      3138   10.7%
cic input register                           32     29460  100.0%
read sequencer                               20     12438   42.2%
hypothesis parameters                        29        48    0.2%
survivor write registers                     24     12288   41.7%
traceback tail                              150        48    0.2%
traceback decision hold                      16      6144   20.9%
traceback walk                               13     12336   41.9%
traceback row                                13     12288   41.7%
traceback soft write registers               17     12288   41.7%
score                                        17        48    0.2%
best scores                                  40        48    0.2%
normalization count                           7     12288   41.7%
burst sample count                           13     25056   85.1%
soft stream read step                         9      1542    5.2%
soft stream output word                      16       774    2.6%
soft stream staging                           8       768    2.6%
=======================================  ======  ========  ======

3 Gates chosen
==============

Every SRAM port gets a gate in its wrapper, whatever its duty, because the
views charge every edge. A register bank gets a gate of its own where it has
at least 16 flip-flops and idles on at least half of the workload's cycles.
The gates are listed below with the enable that each one takes.

==================================  ======  ==========================================
Gate                                Flops   Enable
==================================  ======  ==========================================
16 SRAM ports, one each             192     Port select, or select one cycle earlier
NCO phase accumulator               32      Ring reading
NCO lookup pipeline                 64      Reading window, delayed 1 to 3 cycles
Interpolator                        200     Reading window, delayed 2 and 3 cycles
Derotator                           176     Reading window, delayed 4 and 5 cycles
Matched filter                      180     Reading window, delayed 6 cycles
Branch-metric front registers       96      Reading window, delayed 7 and 8 cycles
CIC first comb pair                 168     Integrated sample valid, or clear
CIC second comb pair and output     144     Partial sample valid, or clear
Read sequencer                      20      Hypothesis start, or reading
Hypothesis parameters               29      Hypothesis start
Survivor write registers            24      Decision valid
Traceback tail                      150     Tail capture
Traceback decision hold             16      Decision arrival
Traceback soft write registers      17      Soft bit written
Score                               17      Last decision of a hypothesis
Best score of each slot (two)       2 x 20  Score of that slot is better, or first
Soft stream output word             16      Stream start, or beat sent
==================================  ======  ==========================================

The delays of the front-end windows are those of release 1.0's pipeline,
taken from the RTL's stages (read at cycle n, ring data at n + 2,
interpolated samples and oscillator outputs at n + 4, derotated samples at
n + 6, filtered symbols at n + 8). The gate list first given to the review
had the matched filter at 6 and 7 and the branch-metric front at 8 and 9,
and left the soft write registers out (findings G-3 and G-4).

The following banks stay on the free clock:

- The CIC integrators (224 flip-flops) load on 85.1% of the cycles, and the
  input register and the burst sample count follow the link on every
  accepted sample.
- The other traceback banks, the normalization count, the soft stream's
  read step and staging registers have fewer than 16 flip-flops.
- The configuration ring (188 flip-flops) is on ``ring_clk`` and not on the
  workload's core cycles. It loads only while ``ring_en`` is high, 5.3% of
  the ring clock's cycles, and draws 0.09 mW in all. It stays on its free
  clock because the ECO's ceiling flops join its clock leaf with its load
  multiplexers, as the frozen ECO was planned (finding G-6).
- The trellis gate stays as it is, with the ACS, reliability and
  branch-metric output registers behind one gate.

4 Results
=========

The figures below come from runs signoff-8 (base) and signoff-eco-3 (ECO
revision), ``make signoff`` on commit 9c5845c, whose RTL and flow the
release keeps. Every sign-off check passed in both but the record of
figures, which ``runs/signoff.csv`` then took from these runs; the
release's own runs are in ``release_1_1.rst``. Sign-off's power goals hold
in both revisions. The split by class, before and after, is given below.

=============================  ============  ============  ============  ============
Class (mW)                     Base 1.0      Base 1.1      ECO 1.0       ECO 1.1
=============================  ============  ============  ============  ============
SRAM views (estimate)          30.92         6.58          30.92         6.57
Clock tree and gates           6.80          5.27          6.80          5.27
Flip-flops                     11.72         7.79          11.71         7.79
Repair and hold buffers        3.75          3.58          3.75          3.57
Other logic                    5.62          5.61          5.65          5.63
Standard cells                 27.89         22.24         27.91         22.26
``power_mw`` (40 mW assumed)   98.80         68.82         98.83         68.84
Goal                                         at most 75                  at most 75
Standard-cell goal                           at most 25.0                at most 25.0
=============================  ============  ============  ============  ============

The split of the base by unit after the change is as follows (compare
section 1). The SRAM views fall by 79%, because each port now sees an edge
only in the cycle of an access and the cycle after it. The standard cells
fall by 5.65 mW (20%): 3.93 mW in the flip-flops, 1.53 mW in the clock
tree, which drives the gated branches only through their gates, and
little in the logic, whose inputs mostly held still in 1.0's idle cycles
too.

===================  =====  ==========  =====  ==============  =====
Unit                 SRAM   Flip-flops  Logic  Clock, repair   Total
===================  =====  ==========  =====  ==============  =====
clock tree            0.00        0.00   0.00            5.27   5.27
sample_ring           4.47        0.49   0.02            0.00   4.98
top-level repair      0.00        0.00   0.00            3.58   3.58
reliability_update    0.00        2.45   0.73            0.00   3.18
cic_decimator         0.00        1.63   1.09            0.00   2.72
derotator             0.00        0.35   1.23            0.00   1.58
survivor_store        1.36        0.13   0.03            0.00   1.52
branch_metric         0.00        0.43   0.88            0.00   1.30
timing_interpolator   0.00        0.50   0.41            0.00   0.91
matched_filter        0.00        0.39   0.41            0.00   0.81
soft_store            0.76        0.03   0.00            0.00   0.79
acs_array             0.00        0.29   0.45            0.00   0.74
nco                   0.00        0.24   0.19            0.00   0.43
hypothesis_control    0.00        0.33   0.07            0.00   0.40
traceback             0.00        0.27   0.07            0.00   0.34
soft_stream           0.00        0.16   0.00            0.00   0.16
config_ring           0.00        0.09   0.00            0.00   0.09
other                 0.00        0.02   0.02            0.00   0.04
===================  =====  ==========  =====  ==============  =====

The gates' duty was read from sign-off's activity of each gate's enable
in the base's workload run (``scripts/power_split.py --activity``). It
agrees with the bank duty of section 2 within 0.2 points.

==============================================  =======
Gate                                            Enabled
==============================================  =======
u_trellis_gate (release 1.0)                    42.0%
u_sample_ring ... u_read_gate, four             42.2 to 42.3%
u_sample_ring ... u_write_gate, four            5.4%
u_survivor_store ... u_read_gate, two           21.0%
u_survivor_store ... u_write_gate, two          21.0%
u_soft_store.g_bank[0] u_read_gate              4.5%
u_soft_store.g_bank[1] u_read_gate              1.0%
u_soft_store.g_bank[0] u_write_gate             21.9%
u_soft_store.g_bank[1] u_write_gate             20.2%
u_nco.u_accumulator_gate                        42.1%
u_nco.u_lookup_gate                             42.2%
u_timing_interpolator.u_interpolator_gate       42.2%
u_derotator.u_derotator_gate                    42.2%
u_matched_filter.u_filter_gate                  42.1%
u_branch_metric.u_front_gate                    42.2%
u_cic_decimator.u_first_comb_gate               10.6%
u_cic_decimator.u_second_comb_gate              10.6%
u_sample_ring.u_sequencer_gate                  42.2%
u_sample_ring.u_parameter_gate                  0.2%
u_survivor_store.u_write_gate                   41.7%
u_traceback.u_tail_gate                         0.2%
u_traceback.u_decision_gate                     20.8%
u_traceback.u_soft_write_gate                   41.7%
u_hypothesis_control.u_score_gate               0.2%
u_hypothesis_control.u_best_gate                0.1%
u_soft_stream.u_output_gate                     2.6%
==============================================  =======

5 Attempts and faults found
===========================

The first layouts of the gated RTL put ``clk0`` of ring bank 0 0.25 ns
after its read-data registers at the slow corner, against the clock plan's
bound of 2% of the period (0.242 ns). The tree had sized the gates that
drive an SRAM clock pin alone to the smallest size and hung them from leaf
buffers. Upsizing alone moved the pin by 2 ps. After the tree, such a gate
now takes the strongest size, and its clock input moves one buffer up
while that brings the pin nearer to the registers. The largest offset then
fell to +0.200 ns.

Sign-off's bench runs of the first full run failed on every run with soft
bits that differ from the model, while every run of the project's own
simulator matched the port traces. The sign-off simulator (Verilator
5.046) dropped the zero bit of ``{1'b0, weight}`` inside the
interpolation's product, so that weights of 8 and more were taken as
negative. A ten-line bench shows the same in that simulator alone. The
weight is now widened in a variable of its own. In the same run, the
mutant proofs could not map three arrays that two gates wrote, and the
mutant bar was missed (25 of 30); with one write clock for each array
they pass (``mutants.rst``).

The clock plan also bounds the mean latency of the gated registers against
the free ones at 0.05 ns. The release's layout reads +0.075 ns at the
slow corner (+0.056 ns at tt, +0.041 ns at ff), although the tree's own
estimate had them level (-0.004 ns at ss). Three attempts did not close it:

========================================  ===========================  =========
Attempt                                   Gated less free at ss        Outcome
========================================  ===========================  =========
Tree as built (released)                  +0.075 ns                    over
Tree with a skew limit of 0.1 ns          +0.064 ns, latency +0.7 ns   over
One clkbuf_4 on every free leaf of clk    -0.186 ns                    over
========================================  ===========================  =========

The gated branches lie mostly in the crowded trellis region, where the
routed clock wires come out longer than the tree's estimate, and the
smallest buffer adds 0.25 ns at the slow corner. The item stays open in
``signoff/pending``. Sign-off's clock, setup and hold checks pass at every
corner in both modes, with hold at +0.128 ns, and every path between gated
and free registers is among them.

6 Not covered
=============

- The SRAM figures rest on typical-only views, which charge every clock
  edge whatever the select does. The saving in the SRAMs is that model's
  estimate.
- The assertions on the SRAM port edges are bound in the project's own
  bench builds. Sign-off's bench and gate-level runs do not take binds,
  so on the netlists the gates are covered by the trace comparison of
  sign-off's runs, not by these assertions.
- The window proofs share the inputs of both units, so they do not show
  that an output taken in a window ignores inputs outside the window of
  the stage before; the trace comparison covers that on the bench runs.
  For the interpolator and the branch metrics, the proofs show the
  multipliers' operands equal, and that equal operands give equal
  products is argued, not proved (``tests/gating/windows/README.rst``).
- The clock-gating checks are judged in ``func`` only. In ``shift`` the
  test enable holds every gate open.
