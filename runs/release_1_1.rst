..
   ----------------------------------------------------------------------
   release_1_1.rst
   Sign-off and release runs of both revisions, release 1.1
   ----------------------------------------------------------------------

=========================
Release 1.1 sign-off runs
=========================

1 Runs
======

Release 1.1 gates the clocks for power (``power_1_1.rst``). Two pairs of
whole runs judged its layouts.

=================  ===========  =======  ==========================================
Run                Revision     Commit   How
=================  ===========  =======  ==========================================
signoff-8          base         9c5845c  ``make signoff`` in the working tree; its
signoff-eco-3      ECO                   figures renewed ``runs/signoff.csv``
                                         (``--record`` on the groups that own them)
signoff-9          base         5fe03b9  ``make signoff`` in a fresh clone, then
signoff-eco-4      ECO                   ``signoff run --release`` on both
                                         configurations and ``make views``
=================  ===========  =======  ==========================================

Commit 5fe03b9 differs from 9c5845c in the gate proofs, CI steps,
documents, ``runs/signoff.csv`` and ``signoff/pending``, and the fresh clone
rebuilt both layouts byte for byte (the final DEFs have the SHA-256 of
runs signoff-8 and signoff-eco-3). The figures below are those of runs
signoff-9 and signoff-eco-4, which equal those of the first pair.

The release run took these steps in a fresh clone of commit 5fe03b9. The
base's release check and the views ran beside the ECO part of ``make
signoff``.

===========================================  =========  ==========================================
Step                                         Time       Result
===========================================  =========  ==========================================
``make signoff``                             48 min     base: SIGNOFF PASS, 29 passed; ECO: SIGNOFF
                                                        PASS, 30 passed; every own check passed but
                                                        the clock report of each revision (status
                                                        2, see section 4)
``signoff run signoff/sova.toml --release``  18 min     SIGNOFF PASS, 29 passed
``signoff run signoff/sova_eco.toml``        19 min     SIGNOFF PASS, 30 passed
with ``--release``
``make views``                               9 min      both revisions, 14 files each, every SDC
                                                        check passed
===========================================  =========  ==========================================

Not applicable in these runs: lock (the fresh clone has no locked copy
beside it; it passed in runs signoff-8 and signoff-eco-3, made in the
working checkout), rebuilt (no committed view), levels (no hardened
partition), faults (none listed) and, for the base, frozen. The record
check compared every main figure with ``runs/signoff.csv`` and passed, and
the goals check held ``power_mw`` at most 75 mW and standard-cell power at
most 25.0 mW in both revisions.

2 Project checks
================

The project checks of both revisions in run signoff-9 and signoff-eco-4
are listed below.

==========================  ================================  ================================
Own check                   Base                              ECO revision
==========================  ================================  ================================
Final netlist vs RTL        proved equal                      proved equal to the patched RTL
Scan shift                  9 chains passed                   chain record 3 passed; 9 chains
                                                              passed, chain 8 of 197
Four-state reset run        12 passed                         12 passed (patched RTL)
Floorplan and scan          all items passed, 44.56% on the   all items passed, 44.72% on the L
targets                     L at first placement              with the tree and repair buffers
Power feed points           127 VPWR, 128 VGND, as listed     equal, as listed
Clock report                failed: gated and free latency    failed, as the base
                            +0.075 ns at ss against 0.05;
                            every other item passed
Worst paths                 equal to sign-off                 equal to sign-off
Gated units vs 1.0          6 units proved equal
Soft write words            proved
SRAM port gates             3 wrappers proved
Front-end windows           9 proofs passed
Cells added and moved                                         200 and 0 of 300 (4 passed)
Ceiling flops on leaves                                       5 passed
Clock wiring vs base                                          622 of 623 clock nets keep every
                                                              wire; the ring leaf reaches its 4
                                                              new flops (4 passed)
Ceiling run on netlists                                       both netlists passed
==========================  ================================  ================================

3 Worst paths
=============

``make worst-paths`` times each revision's DEF with the SPEF that its
sign-off run extracted, in OpenROAD, one corner a session, and its worst
slacks equal sign-off's to the picosecond. The worst setup path of each
class at ss in ``func`` is listed below for the base (the ECO revision
differs in the metric difference and the ring fields, given in
``eco/README.rst``, section 7.2, and reads +0.313 ns in all).

==========================  ======  ========================================================
Class                       Slack   Start, end and largest stages
==========================  ======  ========================================================
Trellis loop                1.376   ``metric[5][1]`` to ``delta[23]``; three ``fa_1`` of
                                    about 1.0 ns each
Metric difference to rows   3.207   ``delta[38]`` to ``reliability[6][27]``; clock to Q
                                    0.74 ns and two repair buffers
SRAM read to register       4.023   soft bank 1 ``dout1[5]`` to ``rd_data[5]``; the SRAM's
                                    clock to output 6.60 ns (typical view)
Register to SRAM            2.968   ``done_slot`` to survivor bank 1 ``addr1[6]``
Channelizer link in         2.349   ``chan_first`` to ``slot_symbols[0][0]``
``chan_ready`` out          0.757   ``chan_first`` to ``chan_ready``; ``a21oi_1`` 0.38 ns
Soft stream out             3.828   ``soft_valid`` register to port
``soft_ready`` in           1.039   ``soft_ready`` to ``read_step[8]``
Ring fields into the core   20.311  ``chain[21]`` to ``read_base[1]``
All paths                   0.331   ``filtered_first`` to ``differential_real[17]``
                                    through 22 cells, ``fa_1`` about 1.1 ns each
==========================  ======  ========================================================

The worst hold path at ff, in both modes and both revisions, is
``u_sample_ring.fraction[1]`` to ``fraction_delay[0][1]`` at +0.128 ns,
one cell with 0.053 ns of skew; ``ring_clk`` reads +0.162 ns.

4 Clock trees
=============

``make clock-report`` reads the routed database with sign-off's SPEF at
each corner, one corner a session, in both modes. Latency is the late,
derated arrival at the register and SRAM clock pins (ns). The 34 clock
gates are 16 at the SRAM ports, 17 at register banks and the trellis gate.

================================================  ===================  ===================  ===================
Figure                                            ss                   tt                   ff
================================================  ===================  ===================  ===================
``clk`` latency, least, mean, most (3,742 sinks)  2.964 3.144 3.236    1.624 1.745 1.787    1.082 1.175 1.206
``clk`` spread                                    0.272                0.163                0.124
Trellis branch and free registers, means          3.205, 3.079         1.775, 1.719         1.195, 1.154
Gated less free registers, means (bound 0.05)     +0.075 (over)        +0.056 (over)        +0.041
Largest SRAM clock pin offset (bound 0.242)       -0.142               -0.083               -0.055
Least setup slack of a gate's enable              1.497                3.666                4.466
Least hold slack of a gate's enable               1.131                0.542                0.326
``ring_clk`` latency (193 sinks)                  1.131 mean           0.642 mean           0.441 mean
Worst slew at any clock tree pin (limit 0.75)     0.335                0.209                0.147
================================================  ===================  ===================  ===================

The gated-to-free bound of the clock plan fails at ss and tt in both
revisions; it stands in ``signoff/pending`` with the three attempts of
``power_1_1.rst``, section 5. Every other figure is within its bound.
Sign-off's own clock check (slew at typical, registers on port paths
against the mean) passed in both revisions, as did setup and hold at
every corner, which time every path between gated and free registers.

5 Figures
=========

The main figures of the two revisions are listed below.

=====================================  ==================  ==================
Figure                                 Base                ECO revision
=====================================  ==================  ==================
Setup slack, ``func``, ss              +0.331 ns           +0.313 ns
Setup slack, ``shift``, ss             +2.237 ns           +2.237 ns
Hold slack, ff                         +0.128 ns           +0.128 ns
Port skew at port registers            0.108 ns            0.110 ns
Static IR drop, worst rail             0.24% (4.3 mV)      0.24% (4.3 mV)
Power, workload run, tt                68.8 mW             68.8 mW
SRAM views in it (estimate)            6.6 mW              6.6 mW
Standard-cell power                    22.2 mW             22.3 mW
Burst cycles, 256 symbols, 8 hyp.      2,353               2,353
Logic cells (sign-off's size)          25,494              26,185 (patched
                                                           netlist)
Standard cell area                     307,178 um2         308,820 um2
DRC, LVS                               0, clean            0, clean
Mutants caught, all and control        26 of 30, 18 of 20  26 of 30, 18 of 20
Line and branch coverage               100%, 99.6%         100%, 99.6%
Cells added, moved (frozen figures)                        200, 0
Nets rerouted (frozen figures)                             272
=====================================  ==================  ==================

6 Hand-off views
================

``make views`` in the same clone wrote both revisions' views into
``build/handoff/base`` and ``build/handoff/eco``, 14 files each with a
manifest, from a clean tree of commit 5fe03b9.

The hand-off SDC of each revision and mode read cleanly into a fresh
timer at every corner, and its port slacks agreed with the original
constraints within 5.5 ps at worst (82 ports each). The first lines of the
base manifest are listed below (hashes cut short). The DEF's hash is that
of run signoff-8's layout.

.. code-block:: text

   file                    bytes      sha256            revision  commit
   sova.def                83850940   6b89fe3a537301b0  base      5fe03b9
   sova.gds                112287074  cf7d5326724c0b29  base      5fe03b9
   sova.lef                48519      8ce7313bb2732dcd  base      5fe03b9
   sova.odb                187455949  b7ede47c627b775a  base      5fe03b9
   sova.v                  4479606    193a5f4056483f93  base      5fe03b9

The views are built, not committed.

7 Not run or with reservations
==============================

- SRAM timing, power and IR drop rest on typical-only views with a 10%
  derate: estimates. The views charge every clock edge whatever the
  select does, so the SRAM part of the saving is theirs.
- DRC and LVS take the SRAMs as black boxes, and density was not checked.
  No metal fill is inserted.
- Sign-off's comparison of the netlist with the RTL leaves 182 of 12,255
  points to its random runs; the project's equivalence proofs cover both
  final netlists.
- The bench assertions on the SRAM port edges and those that answer five
  of the six mutant survivors are not run by the sign-off command's bench,
  gate-level and mutant checks, which refuse binds (``runs/mutants.rst``).
- The clock plan's gated-to-free latency bound is not met (section 4).
