..
   ----------------------------------------------------------------------
   release_1_0.rst
   Sign-off and release runs of both revisions
   ----------------------------------------------------------------------

=========================
Release 1.0 sign-off runs
=========================

1 Runs
======

Two pairs of whole runs judged the layouts of release 1.0.

=================  ===========  =======  ==========================================
Run                Revision     Commit   How
=================  ===========  =======  ==========================================
signoff-6          base         3e4bd06  ``make signoff SIGNOFF_FLAGS=--record`` in
signoff-eco-1      ECO                   the working tree; renewed
                                         ``runs/signoff.csv``
signoff-7          base         d2fc233  ``make signoff`` in a fresh clone, then
signoff-eco-2      ECO                   ``signoff run --release`` on both
                                         configurations and ``make views``
=================  ===========  =======  ==========================================

Commit d2fc233 differs from 3e4bd06 only in documents, records and
``runs/signoff.csv``, and the fresh clone rebuilt both layouts byte for
byte (the DEF of each revision has the SHA-256 that runs signoff-6 and
signoff-eco-1 read). The figures below are those of runs signoff-7 and
signoff-eco-2, which equal those of the first pair.

The release run took these steps in a fresh clone of commit d2fc233, one
after the other, and each ended with status 0.

===========================================  =========  ==========================================
Step                                         Time       Result
===========================================  =========  ==========================================
``make signoff``                             37 min     base: SIGNOFF PASS, 29 passed; ECO: SIGNOFF
                                                        PASS, 30 passed; every own check passed
``signoff run signoff/sova.toml --release``  15 min     SIGNOFF PASS, 29 passed
``signoff run signoff/sova_eco.toml``        15 min     SIGNOFF PASS, 30 passed
with ``--release``
``make views``                               about      both revisions, 14 files each, every SDC
                                             13 min     check passed
===========================================  =========  ==========================================

Not applicable in these runs: lock (the fresh clone has no locked copy
beside it; the check passed in runs signoff-6 and signoff-eco-1, made in
the working checkout), rebuilt (no committed view), levels (no hardened
partition), faults (none listed) and, for the base, frozen. The record
check compared every main figure with ``runs/signoff.csv`` and passed (16
of 16 items for the base).

2 Project checks
================

Every project check of both revisions passed in run signoff-7 and
signoff-eco-2. The results are listed below.

=========================  ================================  ================================
Own check                  Base                              ECO revision
=========================  ================================  ================================
Final netlist vs RTL       proved equal                      proved equal to the patched RTL
Scan shift                 9 chains passed                   chain record 3 passed; 9 chains
                                                             passed, chain 8 of 197
Four-state reset run       12 passed                         12 passed (patched RTL)
Floorplan and scan         all items passed, 44.5% on the L  all items passed on the final
targets                    at first placement                database
Power feed points          127 VPWR, 128 VGND, as listed     equal, as listed
Clock report               0 failures, 3 corners, 2 modes    0 failures, 3 corners, 2 modes
Worst paths                11 classes, equal to sign-off     11 classes, equal to sign-off
Cells added and moved                                        200 and 0 of 300 (4 passed)
Ceiling flops on leaves                                      5 passed
Ceiling run on netlists                                      both netlists passed
=========================  ================================  ================================

3 Worst paths
=============

``make worst-paths`` times each revision's DEF with the SPEF that its
sign-off run extracted, in OpenROAD, one corner a session. Its overall
worst slacks equal sign-off's to the picosecond. The worst setup path of
each class at ss in ``func`` is listed below, with its largest stages
and what would be tried next if the class tightened.

==========================  ======  ======  ==================================================  ==================================
Class                       Base    ECO     Start, end and largest stages                       Next step
==========================  ======  ======  ==================================================  ==================================
Trellis loop                1.103   1.094   ``acs_array.metric[4][1]`` to ``delta[6]``; three   Carry-save adders at the next size
                                            ``fa_1`` of about 1.1 ns each, 13 ps of wire
Metric difference to rows   3.781   2.243   ``delta[30]`` (ECO ``delta[34]``) to                Upsize the delta registers
                                            ``reliability[5][72]``; ``maj3_1`` 0.81 ns,         (clock to Q 0.78 ns) and
                                            clock to Q 0.78 ns, ``or2_1`` 0.67 ns               ``maj3_1``
SRAM read to register       3.923   3.923   soft bank 0 ``dout1[6]`` to ``rd_data[6]``; the     Nothing in the layout; the SRAM's
                                            SRAM's clock to output 6.52 ns (typical view)       view is typical only (estimate)
Register to SRAM            2.039   2.033   ``last_hypothesis[1][1]`` to survivor bank 1        Upsize the flop (0.95 ns) and
                                            ``addr1[6]``; flop 0.95 ns, ``or3_1`` 0.85 ns       ``or3_1``
Channelizer link in         2.839   2.842   ``chan_first`` to ``slot_symbols[1][3]``;           Upsize ``nor4_1``
                                            ``nor4_1`` 0.49 ns
``chan_ready`` out          0.965   0.965   ``chan_first`` to ``chan_ready``; ``a21oi_2``       A ``buf_4`` input buffer in place
                                            0.27 ns, input ``clkbuf_2`` 0.23 ns                 of ``clkbuf_2``
Soft stream out             3.788   3.789   ``soft_data[13]`` register to port; clock to Q      Upsize the port driver ``inv_1``
                                            1.31 ns
``soft_ready`` in           0.722   0.721   ``soft_ready`` to ``read_step[8]``; ``or2_1``       Upsize the ``or2`` chain or buffer
                                            0.59 ns, ``or2_0`` 0.54 ns                          ``soft_ready`` at the west edge
Ring fields into the core   20.002  13.292  base ``chain[187]`` to ``limit_symbols[2]``; ECO    Nothing needed (bound 24.24 ns)
                                            ``chain[191]`` through the clamp to
                                            ``write_word[11]``
All paths                   0.552   0.552   ``nco.sine_even[1]`` to                             A faster final adder in the
                                            ``derotator.imag_even[26]`` through 34 cells,       derotator's multiplier
                                            ``fa_1`` about 1.0 ns each
==========================  ======  ======  ==================================================  ==================================

The worst hold paths at ff are listed below.

==================  ========  ======  ======  ============================================  =============================
Mode and clock      Revision  Slack   Skew    Start and end                                 Next step
==================  ========  ======  ======  ============================================  =============================
func, ``clk``       base      0.138   +0.031  ``score[1]`` to ``acs_array.metric[2][8]``    A delay cell or a reordered
                                              scan data pin, clock to Q 0.23 ns             chain hop
func, ``clk``       ECO       0.139   n/a     ``chan_i[0]`` to ``cic input_data[16]``,      A delay cell after the input
                                              input ``clkdlybuf4s25_1`` 0.17 ns             buffer
func, ``ring_clk``  base      0.158   +0.007  ring reset synchronizer to ``chain[29]``      Nothing needed
                                              reset pin, ``mux2_4`` 0.11 ns (ECO 0.151)
shift, ``clk``      both      0.138   +0.031  as in func (ECO 0.139, as in func)            As in func
shift,              both      0.188   0.000   ring reset synchronizer, first to second      Nothing needed
``ring_clk``                                  stage
==================  ========  ======  ======  ============================================  =============================

4 Clock trees
=============

``make clock-report`` reads the routed database with sign-off's SPEF at
each corner, one corner a session, in both modes. Latency is the late,
derated arrival at the register and SRAM clock pins (ns). The tree is the
same in both revisions but for the four ring clock sinks of the ECO.

================================================  ===================  ===================  ===================
Figure                                            ss                   tt                   ff
================================================  ===================  ===================  ===================
``clk`` latency, least, mean, most                2.492 2.587 2.708    1.381 1.447 1.521    0.917 0.977 1.025
``clk`` spread                                    0.216                0.139                0.108
Trellis branch and free registers, means          2.609, 2.569         1.450, 1.444         0.984, 0.972
Largest SRAM clock pin offset (bound 0.242)       0.097                0.074                0.065
``ring_clk`` latency, base (193 sinks)            0.930 0.938 0.946    0.532 0.540 0.544    0.368 0.375 0.379
``ring_clk`` latency, ECO (197 sinks)             0.930 0.939 0.951    0.532 0.540 0.549    0.368 0.375 0.383
Worst slew at any clock tree pin (limit 0.75)     0.344 (ECO 0.345)    0.204 (ECO 0.205)    0.148
================================================  ===================  ===================  ===================

Every figure is within its bound, and the target failed on none. Both
modes give the same tree figures, since case analysis does not change
the tree.

5 Figures
=========

The main figures of the two revisions are listed below.

=====================================  ==================  ==================
Figure                                 Base                ECO revision
=====================================  ==================  ==================
Setup slack, ``func``, ss              +0.552 ns           +0.552 ns
Setup slack, ``shift``, ss             +2.445 ns           +2.445 ns
Hold slack, ff                         +0.138 ns           +0.139 ns
Port skew at port registers            0.065 ns            0.065 ns
Static IR drop, worst rail             0.33% (5.9 mV)      0.33% (5.9 mV)
Power, workload run, tt                98.8 mW             98.8 mW
Power in the SRAMs (estimate)          70.9 mW             70.9 mW
Burst cycles, 256 symbols, 8 hyp.      2,353               2,353
Logic cells (sign-off's size)          25,331              25,911 (patched
                                                           netlist)
Standard cell area                     309,516 um2         311,157 um2
DRC, LVS                               0, clean            0, clean
Mutants caught, all and control        28 of 30, 18 of 20  28 of 30, 18 of 20
Line and branch coverage               100%, 99.7%         100%, 99.7%
Cells added, moved (frozen figures)                        200, 0
Nets rerouted (frozen figures)                             291
=====================================  ==================  ==================

6 Hand-off views
================

``make views`` in the same clone wrote both revisions' views into
``build/handoff/base`` and ``build/handoff/eco``, each with its
manifest.

The hand-off SDC of each revision and mode read cleanly into a fresh
timer at every corner, and its port slacks agreed with the original
constraints within 6.6 ps (base, ss) and 4.3 ps (ECO, ff) at worst. The
first lines of the base manifest are listed below (hashes cut short).

.. code-block:: text

   file                    bytes      sha256            revision  commit
   sova.def                83741704   d75df3b3db9dfbd6  base      d2fc233
   sova.gds                112248540  ffb7da59ec5558b4  base      d2fc233
   sova.lef                48106      42ef6f8af444e971  base      d2fc233
   sova.odb                187150867  21e35bbe13e1a5e1  base      d2fc233
   sova_func.sdc           62318      3c5fb9a282c20509  base      d2fc233
   sova_ss_100C_1v60.lib   203507     fcc207d0c4412b7f  base      d2fc233

The views are built, not committed.

7 Not run or with reservations
==============================

- SRAM timing, power and IR drop rest on typical-only views with a 10%
  derate: estimates.
- DRC and LVS take the SRAMs as black boxes, and density was not checked.
  No metal fill is inserted.
- Sign-off's comparison of the netlist with the RTL leaves 180 of 12,161
  points (12,173 in the ECO revision) to its random runs; the project's
  equivalence proofs cover both final netlists.
- The bench assertions that answer the four mutant survivors are not run
  by the sign-off command's bench and mutant checks, which refuse binds
  (``runs/mutants.rst``).
