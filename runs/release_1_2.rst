..
   ----------------------------------------------------------------------
   release_1_2.rst
   Sign-off and release runs of both revisions at both grades
   ----------------------------------------------------------------------

=========================
Release 1.2 sign-off runs
=========================

1 Runs
======

Release 1.2 adds the 90 MHz grade (``grade_90mhz.rst``). Each revision
has one layout, judged by two configurations, one per grade. Two sets of
whole runs judged the layouts.

=================  ===========  =====  =======  ==========================================
Run                Revision     Grade  Commit   How
=================  ===========  =====  =======  ==========================================
signoff-10         base         82.5   515d543  ``make signoff SIGNOFF_FLAGS=--record`` in
grade90-1          base         90              the working tree; its figures renewed
signoff-eco-5      ECO          82.5            ``runs/signoff.csv``
grade90-eco-1      ECO          90
signoff-11         base         82.5   4f11921  ``make signoff`` in a fresh clone, then
grade90-2          base         90              ``signoff run --release`` on all four
signoff-eco-6      ECO          82.5            configurations and ``make views``
grade90-eco-2      ECO          90
=================  ===========  =====  =======  ==========================================

Commit 4f11921 differs from the tree of the first set in the window
proof of the front end, which takes the 1.1 branch metrics, in the make
stamp of the core period and in documents and records. The fresh clone
rebuilt both layouts byte for byte: the final DEFs have the SHA-256 of
the first set's. The figures below are those of the second set, which
equal the first's.

The release run took these steps in a fresh clone of commit 4f11921.
Each ``--release`` run had an output folder of its own, and the two of
each revision ran side by side with four threads each. The base's
release runs ran beside the ECO part of ``make signoff``, and the views
beside the ECO revision's release runs.

=================================================  =========  ==========================================
Step                                               Time       Result
=================================================  =========  ==========================================
``make signoff``                                   54 min     all four configurations SIGNOFF PASS (29,
                                                              29, 30 and 30 passed); every own check of
                                                              both revisions passed; exit status 0
``signoff run signoff/sova.toml --release``        18 min     SIGNOFF PASS, 29 passed
``signoff run signoff/sova_90mhz.toml --release``  18 min     SIGNOFF PASS, 29 passed
``signoff run signoff/sova_eco.toml --release``    17 min     SIGNOFF PASS, 30 passed
``signoff run signoff/sova_eco_90mhz.toml``        17 min     SIGNOFF PASS, 30 passed
with ``--release``
``make views``                                     12 min     both revisions, 15 files each, every SDC
                                                              check passed
=================================================  =========  ==========================================

Not applicable in these runs: lock (the fresh clone has no locked copy
beside it; it passed in the first set, made in the working checkout),
rebuilt (no committed view), levels (no hardened partition), faults (none
listed) and, for the base, frozen. The record check compared every main
figure with ``runs/signoff.csv`` and passed in all four. The goals check
held ``power_mw`` at most 75 mW and standard-cell power at most 25.0 mW
at 82.5 MHz, and at most 78.2 mW and 27.3 mW at 90 MHz, in both
revisions. The last lines of the four runs of ``make signoff`` were:

.. code-block:: text

   SIGNOFF PASS sova: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS sova_90mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS sova_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS sova_eco_90mhz: 30 passed; not applicable: lock, rebuilt, levels, faults

2 Project checks
================

The project checks of both revisions in the release run are listed below.

==========================  ================================  ================================
Own check                   Base                              ECO revision
==========================  ================================  ================================
Final netlist vs RTL        proved equal                      proved equal to the patched RTL
Scan shift                  9 chains passed                   chain record 3 passed; 9 chains
                                                              passed, chain 8 of 197
Four-state reset run        12 passed                         12 passed (patched RTL)
Floorplan and scan          all items passed, 44.89% on the   all items passed
targets                     L at first placement
Power feed points           127 VPWR, 128 VGND, as listed     equal, as listed
Clock report                passed at every corner, both      passed, as the base
                            modes and both periods
Worst paths                 equal to sign-off at both         equal to sign-off at both
                            periods                           periods
Gated units vs 1.0          6 units proved equal
Soft write words            proved
SRAM port gates             3 wrappers proved
Front-end windows           9 proofs passed, the front
                            window on the 1.1 unit
Branch metrics vs 1.1       proved equal
Cells added and moved                                         200 and 0 of 300 (4 passed)
Ceiling flops on leaves                                       5 passed
Clock wiring vs base                                          640 of 641 clock nets keep every
                                                              wire; the ring leaf reaches its 4
                                                              new flops
Ceiling run on netlists                                       both netlists passed
==========================  ================================  ================================

3 Worst paths
=============

``make worst-paths`` times each revision's DEF with the SPEF that its
sign-off run extracted, in OpenROAD, one corner a session, at both
periods, and its worst slacks equal sign-off's to the picosecond. The
worst setup slack of each class is in ``grade_90mhz.rst``, section 4. At
11.11 ns the worst path of both revisions is ``derotated_even[2]`` to
``partial[0][2][22]`` of the matched filter (+0.376 ns), and the link
keeps +0.448 ns. The worst hold path at ff, in both modes and revisions,
is ``u_nco.index_odd[2]`` to ``index_odd[10]`` at +0.138 ns.

4 Clock trees
=============

``make clock-report`` reads the routed database with sign-off's SPEF at
each corner, one corner a session, in both modes and, in ``func``, at
both periods. Latency is the late, derated arrival at the register and
SRAM clock pins (ns). The figures of the base at 11.11 ns are listed
below; only the enable slacks differ at 12.12 ns (section 5).

================================================  ===================  ===================  ===================
Figure                                            ss                   tt                   ff
================================================  ===================  ===================  ===================
``clk`` latency, least, mean, most (3,742 sinks)  2.784 2.935 3.132    1.561 1.655 1.764    1.043 1.127 1.197
``clk`` spread                                    0.347                0.203                0.153
Gated less free registers, means (bound 0.05)     -0.015               -0.013               -0.006
Largest SRAM clock pin offset (bound 0.222)       +0.073               -0.054               -0.041
Least setup slack of a gate's enable              0.651                2.639                3.436
Least hold slack of a gate's enable               1.285                0.642                0.391
``ring_clk`` latency (193 sinks)                  0.910 mean           0.527 mean           0.369 mean
Worst slew at any clock tree pin (limit 0.75)     0.328                0.192                0.136
================================================  ===================  ===================  ===================

At 12.12 ns the least setup slack of a gate's enable is 1.661 ns at ss.
The least at 11.11 ns belongs to the read gates of the soft banks, whose
enable comes from ``soft_ready`` through the stream's read enable.

5 Figures
=========

The main figures of the two revisions are listed below.

=====================================  ====================  ====================
Figure                                 Base                  ECO revision
=====================================  ====================  ====================
Setup slack, ``func``, ss, 12.12 ns    +1.386 ns             +1.386 ns
Setup slack, ``func``, ss, 11.11 ns    +0.376 ns             +0.376 ns
Setup slack, ``shift``, ss             +2.938 ns             +2.938 ns
Hold slack, ff                         +0.138 ns             +0.138 ns
Port skew at port registers, ss        0.178 ns              0.178 ns
Static IR drop, worst rail, 90 MHz     0.24% (4.4 mV)        0.24% (4.4 mV)
Power, workload run, tt, 82.5 MHz      69.3 mW               69.3 mW
Standard-cell power in it              22.7 mW               22.8 mW
Power, workload run, tt, 90 MHz        71.8 mW               71.8 mW
Standard-cell power in it              24.7 mW               24.7 mW
Burst cycles, 256 symbols, 8 hyp.      2,353                 2,353
Cells (sign-off's size)                27,209                26,266 (patched
                                                             netlist)
Standard cell area                     315,626 um2           317,498 um2
DRC, LVS                               0, clean              0, clean
Mutants caught, all and control        27 of 30, 18 of 20    27 of 30, 18 of 20
Line and branch coverage, 82.5 MHz     100%, 99.6%           100%, 99.6%
Line and branch coverage, 90 MHz       99.7%, 99.3%          99.7%, 99.3%
Cells added, moved (frozen figures)                          200, 0
Nets rerouted (frozen figures)                               290
=====================================  ====================  ====================

6 Hand-off views
================

``make views`` in the same clone wrote both revisions' views into
``build/handoff/base`` and ``build/handoff/eco``, 15 files each with a
manifest, from a clean tree of commit 4f11921. The functional mode has a
stand-alone SDC for each grade, ``sova_func_82p5mhz.sdc`` with ``clk`` at
12.12 ns and ``sova_func_90mhz.sdc`` at 11.11 ns, beside
``sova_shift.sdc``.

Each hand-off SDC of each revision read cleanly into a fresh timer at
every corner, and its port slacks agreed with the original constraints,
read at the same period, within 0.97 ps at worst (82 ports each, 18
checks). The first lines of the base manifest are listed below (hashes
cut short). The DEF's hash is that of run signoff-10's layout.

.. code-block:: text

   file                    bytes      sha256            revision  commit
   sova.def                84387156   3915283906819ea1  base      4f11921
   sova.gds                112955400  2c3aa2904bac5603  base      4f11921
   sova.lef                48355      3e64a9e4d84e240e  base      4f11921
   sova.odb                188727280  400d3020919ec36b  base      4f11921
