..
   ----------------------------------------------------------------------
   README.rst
   Metric difference clamp, the functional ECO
   ----------------------------------------------------------------------

===========================
Metric Difference Clamp ECO
===========================

1 Change
========

The ECO revision clamps the metric difference that each state feeds to the
reliability update at a ceiling held in the configuration ring, so that the
soft bits follow the LLR scaling of the ground decoder. The clamp acts on the
registered delta of each state (``u_acs_array.delta``) on its way into the
reliability rows, ahead of its fanout::

    delta_used[s'] = min(delta_reg[s'], {ceiling[3:0], 2'b11})

A ceiling c clamps at 4c + 3, from 3 to 63. The clamped value takes the place
of the delta everywhere in the register exchange: it is stored as the first
stored entry of the row and compared with every older entry, including the
exit entry. Path metrics, decisions, scores and the choice of the best
hypothesis do not change.

At its reset value 15 the ceiling clamps at 63, which no delta exceeds, so
the revision behaves as the base. Entries that were never compared
keep their initial 63, among them the three newest entries of every row, so a
soft bit under a lower ceiling has a magnitude of either 63 or at most 4c + 3.

2 Configuration ring
====================

The ring of the revision is four bits longer, with ``RING_LENGTH`` = 192.
Every other field keeps its place. The new field is listed below.

===========  ===========  =====  ==============================================
Bits         Field        Reset  Meaning
===========  ===========  =====  ==============================================
191 : 188    ``ceiling``  15     Clamp of the metric difference at
                                 {ceiling, 2'b11}
===========  ===========  =====  ==============================================

A host must shift exactly 192 bits for every write, and a full read-back
takes 192 edges. The ceiling is shifted in last. A host that still sends a
188-bit frame leaves the ceiling holding the first four bits of the previous
image, and reads back every field four bits late. Like every ring field the
ceiling is read by the core without a copy, so it may only change under a
hold or in a core reset (Interface Specification, section 5.3). It is used
at every trellis step.

3 Implementation
================

The RTL change is a new output ``ceiling`` of ``config_ring``, wired by the
top to a new input of ``reliability_update``. There the limit
{ceiling, 2'b11} is formed once and each state's delta passes through a 6-bit
minimum before it reaches the rows. The four ceiling flops are set flops on
``ring_clk``, at the head of the chain next to ``ring_in``.

The clamp lies in series with every path from the delta registers into the
rows and into the exit value. The ceiling flops reach the same registers
under the bound that the constraints set on every ring field, two core
periods, because the host releases ``ring_hold`` only after the last shift
edge and the release reaches the core through a two-flop synchronizer.

4 Building the revision
=======================

The base stays as it is. The RTL, model and test changes of the revision
are kept as ``eco/clamp.patch``, which make applies with ``patch -p1`` to a
copy of the last commit. The copy builds in its own build folder with the
flow of the base. The make targets are listed below.

==================  ============================================================
Target              Work
==================  ============================================================
``eco-tree``        Copies the last commit to ``build/sova/eco/tree``, applies
                    the patch and regenerates every case folder with the
                    patched model. The copy is made again when the patch or the
                    commit changes, and its build folder is kept.
``eco-bench``       Runs the model's self-check, builds the testbench with the
                    port recorder, runs the twelve listed runs and the ceiling
                    run, and compares the port traces with the base's
                    (``build/sova/eco/compare.txt``)
``eco-trial``       Synthesizes and places the copy, synthesizes the changed
                    modules alone, reports the delta paths of both placed
                    layouts and writes ``build/sova/eco/trial/report.txt``
``eco-sources``     Synthesizes the copy and writes its design description for
                    sign-off (``build/sova/eco/design.json``)
``eco-layout``      Builds the revision on the base's final database (section
                    7) and writes ``build/sova/eco/final``
``eco-own-checks``  Runs the revision's own checks (section 7.4)
==================  ============================================================

The patch touches the files below.

=============================  ===============================================
File                           Change
=============================  ===============================================
``rtl/sova_pkg.sv``            ``RING_LENGTH`` 192, ``CEILING_BITS``,
                               ``DEFAULT_CEILING``
``rtl/config_ring.sv``         Field ``ceiling`` at bit 188, reset 15
``rtl/sova.sv``                Ceiling wired to the reliability update
``rtl/reliability_update.sv``  Clamp of the registered delta
``model/sova_model.py``        Ring field and clamp, ring length 192
``model/gen_cases.py``         192-bit images, the ``ceiling`` case
``model/test_model.py``        Ring image and clamp checks
``model/README.rst``           Clamp named in the model's data path
``tb/sova_tb.sv``              192-bit ring writes and reset image, run
                               ``ceiling``
``tests/cases/README.rst``     Image width and the ``ceiling`` case
=============================  ===============================================

5 Verification
==============

5.1 Testbench
-------------

The testbench of the revision writes 192 bits at every ring write and
checks the read-back of the old image, which includes the ceiling's reset
value. Every case folder but ``ceiling`` keeps the ceiling at 15. The case
``ceiling`` sends two bursts at each of the ceilings 15, 7, 2 and 0, and the
generator checks that every lowered ceiling changes at least one beat of each
of its bursts. Its run is started apart from the design's list of runs,
which holds twelve at most.

5.2 Port traces
---------------

A run of the revision is compared with the base's recorded port traces
(``tests/traces``) on every port but ``ring_out``. ``ring_out`` differs,
because the read-back is four bits longer and the held flag is reported at
other edges.

The longer ring writes shift the timing of everything after them. The first
write of each run ends 4 ring cycles (33 core cycles) later than in the base.
The bench also draws its random gaps, stalls and idle data from one generator
on every core cycle, so after the first write these draws fall on other
cycles. The comparison therefore takes the following, run by run:

#. The channelizer transfers (``chan_valid`` and ``chan_ready`` high), burst
   by burst, with ``chan_first``, ``chan_i`` and ``chan_q``.
#. The stream transfers (``soft_valid`` and ``soft_ready`` high), burst by
   burst, with ``soft_last`` and ``soft_data``.
#. The lengths of the ``rst_n`` and ``ring_rst_n`` pulses and the number of
   ``ring_hold`` requests.
#. Each ring write, which must be the base's frame followed by the ceiling
   bits 1111.

A burst cut by a reset compares on the transfers that both runs made,
because the bench places resets by its own cycle count. Bursts that a ring
shift without hold overlaps are left out, as the bench leaves their values
unchecked. Their fields pass through intermediate values during the shift,
and those of the longer ring differ from the base's. For information the
comparison also aligns the first channel transfers and reports how many
edges then agree on every port but ``ring_out``, with data ignored while its
valid is low.

5.3 Results
-----------

The results of ``make eco-bench`` are listed below. The model's self-check
passed (12 tests), and so did all thirteen bench runs, each comparing every
beat with the model.

=====================  ========  =====  ====================================
Run                    Bursts    Trace  Edge by edge after alignment
=====================  ========  =====  ====================================
workload               6         equal  every edge, 33 cycles later
stalls                 4         equal  until the first stall draw
longest                1         equal  every edge, 33 cycles later
long_short             4         equal  every edge, 33 cycles later
phase                  3         equal  every edge, 33 cycles later
ring_hold              6         equal  until the second ring write
ring_nohold            3 of 6    equal  until a burst under the shift
ring_reset             2         equal  until the second ring write
core_reset             3         equal  until the first gap draw
both_resets            2         equal  until the first ring write
reset_sweep            8         equal  every edge, 33 cycles later
hypotheses             8         equal  until the first gap draw
ceiling                8         none   no base trace
=====================  ========  =====  ====================================

In ``core_reset`` the reset falls after 194 transfers of burst 1, against
195 in the base, because a gap draw moved. The 194 transfers are equal.

6 Trial run
===========

The clamp's delay was measured before RTL freeze by a trial run of the
patched copy through synthesis and placement with the base's flow, at the
slow corner (ss, 100 C, 1.60 V, with the 5% derate of the constraints).
Both placed layouts were timed with ideal clocks and wires estimated from
placement, on every path from the 48 delta registers into the 1,200 row
registers. The clamp's delay is the base's worst slack less the revision's.

================================================  ==========  ==========
Figure                                            Base        Revision
================================================  ==========  ==========
Worst slack, delta registers to rows              4.445 ns    2.199 ns
Worst arrival, delta registers to rows            6.905 ns    9.140 ns
Worst slack, delta registers to any endpoint      3.346 ns    1.925 ns
Worst slack, ceiling flops to rows                n/a         1.756 ns
================================================  ==========  ==========

The clamp costs 2.25 ns, and the median change of arrival over the 1,200
endpoints is 2.42 ns. The change at single endpoints ranges from -2.5 to
+4.8 ns, because repair buffers the delta fanout differently in the two
placements. The base must keep 2.25 + 0.5 = 2.75 ns on every such path. It
keeps 4.45 ns at its worst row register, and no endpoint falls below
2.75 ns. The worst path from the delta registers leads through the exit
value into the survivor word (``u_survivor_store.write_word``), which the
clamp also lengthens. It keeps 3.35 ns in the base.

These figures come from the trial against the base of commit c99222b,
placed at a density of 0.60. The trial was repeated against the base of
commit 4274e7c, the signed-off layout, placed at 0.45 (``make eco-trial``,
build/sova/eco/trial/report.txt). There the worst slack from the delta
registers to the rows is 4.202 ns in the base and 2.478 ns in the
revision, so the clamp costs 1.72 ns (median change 1.99 ns), and no base
endpoint falls below 1.72 + 0.5 = 2.22 ns. The base also keeps the larger
reserve of the first trial, 2.75 ns, at every row register.

After routing, ``make eco-routed-reserve`` times the same paths of the
signed-off base (commit 4274e7c) with the slow-corner parasitics that
sign-off extracted and the built clock tree. The worst slack from the
delta registers into the rows is 3.231 ns, above the larger reserve of
2.75 ns, so every such path keeps the clamp's delay plus 0.5 ns.

Synthesis of the copy, less the base, is listed below.

================================  ==========  ==========  ========  =====
Synthesis                         Base        Revision    Cells     Flops
================================  ==========  ==========  ========  =====
Whole design, flat                25,317      25,379      +62       +4
Whole design, modules kept        25,042      27,300      +2,258    +4
``reliability_update`` alone      6,858       7,312       +454      0
``config_ring`` alone             384         392         +8        +4
================================  ==========  ==========  ========  =====

The flat figure is the net of the change and of other choices that timing
makes in the unchanged units. The run that keeps every module gives the
count by unit, but there the bound on the ring fields matches no register,
because it names them by their flat names. The ceiling's paths into the
rows are then timed as a synchronous crossing at the nearest pair of edges,
and repair grows ``reliability_update`` by 3,392 cells. The changed modules
are therefore also synthesized alone and without constraints. Alone, the
reliability update grows by more than the clamp itself, because synthesis
maps the 200 compares of the rows again once their delta comes through the
clamp. The count of the ECO on the routed base is set by its own script.

7 Layout ECO
============

7.1 Stage
---------

From release 1.3 the revision is built in metal only, on the spare cells
of the base (Block Specification, section 11). ``make eco-layout`` works
on a copy of the base's final database, after the base has been rebuilt
to GDS from its own commit. The stage script (``eco/eco_layout.tcl``)
finds every object by query and makes the changes below. It places,
moves, resizes and removes nothing, fill included.

#. The clamp of one state is synthesized alone from the patch's
   expression (``eco/metric_clamp.sv``) on the general spare types, with
   the ceiling arriving late, and ``eco/clamp_cells.py`` turns its netlist
   into a cell list. Each gate of each state takes the nearest free spare
   of its function to the middle of that state's delta registers, where
   the base holds two clamp kits for each state. Gates that drive a
   clamped bit or more than three clamp inputs take drive 4. The states
   take turns, and a type is taken only while at least half of it stays
   free over the block and within the reliability region.
#. Every reader of a delta register but its scan successor moves to the
   clamped value. A clamped bit whose net spans more than 200 um takes a
   drive-8 buffer of the kits behind its output cell.
#. Four ring-type spare flops at the ring's head become ring bits 191 to
   188. They are sinks of the ``ring_clk`` leaves on which the base's tree
   clustered them already, take chain[187]'s set and scan enable nets, each
   takes a spare mux2 as its load mux, and they join the ring clock's scan
   chain just ahead of chain[187] (chain 8, 197 flops). ``ring_in`` moves
   to chain[191], and chain[187] loads chain[188]. Each takes the name of
   the ring register that it becomes.
#. Each ceiling bit reaches the clamps through a buffer of the ring group
   beside its flop and a drive-8 buffer of the kits.
#. The used spares leave their tie nets. The nets whose pins changed lose
   their wires and are routed again. Every other net is held.

The router moves routed wires to make way for new ones, and its own
antenna cure adds cells. The stage therefore makes every net that it does
not touch special for the route, so that the router takes its wires as
fixed metal, routes on met1 to met4 with the antenna cure left out, and
makes the held nets regular again afterwards. It stops with an error if
any held net's wires changed. A special net loses its non-default rule in
the router, so new wires would keep only the layer's spacing from the
clock trunks. Each held wire that carries the rule therefore gets
blockages along both sides during the route, which reach from the layer's
spacing out to the rule's spacing less the layer's, and stop short of the
net's own metal. The blockages for the tree's rule (``CTS_NDR_0``) are
listed below.

=====  =============  ============  ===============================
Layer  Layer spacing  Rule spacing  Blockage, distance from the wire
=====  =============  ============  ===============================
li1    0.17 um        0.58 um       0.17 to 0.41 um
met1   0.14 um        0.40 um       0.14 to 0.26 um
met2   0.14 um        0.64 um       0.14 to 0.50 um
met3   0.30 um        0.705 um      0.30 to 0.405 um
met4   0.30 um        1.24 um       0.30 to 0.94 um
=====  =============  ============  ===============================

Antenna faults on the new wires are cured by the stage itself, because
the router's own cure adds cells. The router's antenna check runs after
the route, and each faulty net is first cured by a layer change:
``repair_antennas -jumper_only`` breaks the faulty run on the gate's side
and bridges the gap on the next metal up, so that the lower metal joined
to the gate while it is etched is short. The bridge adds no cell. A net
that still fails takes the nearest free diode spare at each faulty pin
and is routed again. The cure repeats in rounds until no fault is left,
at most four. The stage stops with an error if faults remain after the
last round, if a fault lies on a held net, or if a round leaves more
routing violations than the first route. At the end it compares every
cell's master, place and orientation with the base and stops on any cell
that is added, removed, moved or resized.

The log gives one line for each faulty net with its pins and its cure,
and the change list has an ``antenna`` row with the same note. The two
faults of the 1.5 base's ECO, on a far ceiling buffer's input and on a
clamped bit, read as follows::

    ECO: antenna eco_ceiling_far0 at spare_kit6_9/A: layer change, met4 bridge at (942.2, 1209.4), 2.7 um from the pin
    ECO: antenna eco_clamp0_delta4 at rebuffer5771/A: layer change, met4 bridge at (954.0, 1219.6), 3.3 um from the pin

A diode cure reads ``diode spare_coarse72_3, 157.9 um from
rebuffer5771/A`` in its place. Diode spares stand only in the
reliability, coarse and ring groups, so the nearest free one can lie
100 um or more from the pin, and the diode is the second choice.

Two settings change the cure for its negative runs.
``ECO_ANTENNA_CURE=diode`` leaves the bridge out, and
``ECO_ANTENNA_ROUNDS`` sets the bound on rounds (4 by default). ``make
eco-antenna-negative`` runs the stage with each. With the bridge left
out, every net that the ECO bridged must be cured by a diode, and with no
rounds the stage must stop on the faults. The target fails if the ECO's
own run has no antenna fault, because neither path is then shown.

The base keeps each open spare pin free of met1 during its own route, so
that the stage can reach it through a new mcon. The flow's final report
and GDS merge then run on the result as a variant of the flow, and the
revision's DEF, netlist, GDS and chain record are written to
``build/sova/eco/final``. ``make eco-picture`` draws the rerouted wires
over the spares (``doc/images/sova_eco_wires.png``). Release 1.2's placed
ECO, with its sizing stage, stays buildable from that release's commit.

7.2 Result
----------

The figures of the delivered revision are given in the release record of
release 1.3 (``runs/release_1_3.rst``), with the spares used and left by
type and the clamp's timing classes against the placed clamp of 1.2.

7.3 Sign-off
------------

``signoff/sova_eco.toml`` includes the base's locked limits and
``signoff/sova_eco_90mhz.toml`` the locked limits of the 90 MHz grade. Both
judge the revision's own files: the patched copy's sources through
``build/sova/eco/design.json``, the patched RTL's netlist as the netlist
that the final one is compared with, and the revision's DEF and GDS. Its
``[frozen]`` table starts from the base's final DEF and keeps the base
layers, pins, pin order, outline, ports and the clock tree. With the base
layers kept, sign-off's frozen check fails on any cell that is added,
moved, resized or removed, fill included, and gives the counts, so the
project keeps no count of its own.

7.4 Own checks
--------------

``make eco-own-checks`` runs the revision's own checks, and ``make
eco-checks-negative`` shows each failing on a bad input. The layout checks
read the final DEFs of both revisions and the stage's change list
(``build/sova/eco/layout/changes.tsv``). They are listed below.

==========================  ===================================================
Target                      Check
==========================  ===================================================
``eco-check-spares``        The spares whose pins changed are exactly those that
                            the change list names as used, each renamed spare
                            keeps its master and place, and at least half of
                            each spare type stays unused over the block and in
                            the reliability groups
``eco-check-leaves``        The four ceiling flops that the change list names
                            are sinks of their base ``ring_clk`` leaves in
                            both revisions, every clock net keeps exactly its
                            base loads, and no clock cell differs
``eco-check-clock-wires``   The wire segments, vias, widths and rules of every
                            clock net equal to the base's, but a ring clock
                            leaf of the ring's head or of a ceiling flop that
                            gains sinks, which must then reach each of them
``eco-check-held-wires``    The wiring of every net, supply nets included, equal
                            to the base's, but the nets that the change list
                            names as rerouted
``eco-scan-shift``          The chain record against the base's, and a scan
                            shift through all nine chains of the final netlist
``eco-equivalence``         The final netlist proved equal to the patched RTL
``eco-four-state``          The four-state reset run on the patched RTL
``eco-power-sources``       The supply feed points against the configuration
``eco-check-floorplan``     The floorplan and scan targets on the final database
``eco-ceiling-gates``       The ceiling run on the patched netlist and on the
                            final netlist
``eco-bench-shift-reset``   The shift and reset case and its negative run on
                            the patched RTL
==========================  ===================================================

A spare is a cell named ``spare_<group><n>_<k>``, where the group is
``kit``, ``reliability``, ``coarse`` or ``ring``. The kits count with the
reliability groups. The tie cell of each group (``spare_<group><n>_tie``)
is not counted. A spare is used when any of its
signal pins is on another net than in the base, for example an input cut
from the group's tie net or an output that now drives a net. Supply pins
are not compared. ``eco-check-spares`` fails unless the used spares are
exactly the ``used`` rows of the change list and the list's own counts by
type agree. It prints the spares by type, total, used and left, over the
block and in the reliability groups, and fails on a type of which fewer
than half are left (2 x left < total) in either. A spare found in one
revision only, or of another type in each, fails as an input error. On the
1.5 base the ECO uses 201 of 851 spares. The tightest types are
``sdfstp_1`` over the block (4 of 8 used) and ``nand2_1`` in the
reliability groups (24 of 51 used).

The ECO gives the four ceiling flops the names of the ring registers that
they become (``u_config_ring.chain[191]$_DFFE_PP1P_`` down to ``[188]``), so
that the constraints, the proofs and the chain record treat them as ring
fields. The change list has a ``renamed`` row for each, with the new name
and the note ``spare <base name>``, beside the spare's ``used`` row. Every
check that matches instances between the two revisions first gives a
renamed cell its base name, so it counts as the same spare and keeps its
clock leaf. ``eco-check-spares`` fails unless each renamed cell has the
master and place of its spare and no cell of the base already has the new
name. A cell that the base lacks and that no ``renamed`` row lists still
fails, because its spare is then missing from the ECO. A ``renamed`` row
whose note cannot be read, or whose spare is not a ``used`` row or is
renamed twice, fails as an input error with its line.

An ``antenna`` row names a net whose antenna fault the stage cured, with
the faulty pins and the cure as its note. A row whose net is not listed
as rerouted fails as an input error.

``eco-check-leaves`` takes the ceiling flops from the change list (notes
``ceiling flop chain[N]``), each under the name of ring bit N that its
``renamed`` row gives it. They are ring-type spares of the base, which the
base's tree clusters and balances on ``ring_clk`` leaves like the ring's
registers, so the ECO changes no clock net. Each must stay on its base
leaf, and that net must be a leaf of the ``ring_clk`` tree. The check
traces both clock trees from ``clk`` and ``ring_clk`` and fails on a clock
net that gains or loses a load, on a sink that changes, and on a clock cell
that is added, moved or resized. On the 1.5 ECO the 563 clock nets keep
their 3,968 sinks.

``eco-check-clock-wires`` finds the clock nets in the design. They are the
nets marked as clock, and the nets traced from ``clk`` and ``ring_clk``
through buffers, inverters and clock gates down to the clock pins of
flip-flops, latches and SRAMs. The check fails unless both sets agree in each
revision, and also on a clock net that appears or disappears and on a DEF
that it cannot read. The ring clock leaves of the ring's head and of the
ceiling flops fail if they lose a sink, so a rename that the change list
lacks shows as a lost sink. Wires are compared as sets of segments and
vias, each with its layer, taper rule and mask, together with the net's
non-default rule and the definitions of its rule and vias. Only a ring
leaf that gains sinks may be routed again. On the 1.5 ECO all 563 clock
nets keep their 13,187 wire segments and 13,308 vias, and the two ring
clock leaves keep their sinks and take no new ones.

``eco-check-held-wires`` reads both DEFs as a stream and compares, net by
net, every token after the connections (properties, routing status, layers,
points, vias, rules and masks) of the regular and the special nets. Only the
regular nets that the change list names as rerouted are left out. A held
net that appears or disappears fails, and so does a rerouted net that the
ECO lacks. Connections are left to sign-off's frozen check and LVS, and the
spares' pins to ``eco-check-spares``. On the 1.3 ECO it compares 36,073 nets
(2 of them special) and leaves out the 274 rerouted nets, 200 of them new.

Spare flops whose output is open stay off the scan chains by design.
``eco-scan-shift`` and the floorplan check leave them out and give their
count (28 in the ECO, 32 in the base). A spare flop that drives a net must
be on a chain. The floorplan check also leaves every spare and tie cell out
of the utilization, whose target holds at the first placement before the
spares are placed, and reports their area apart (1,031 cells, 8,672 um2).

The bad inputs of ``make eco-checks-negative`` are listed below. Each must
fail on the named item, and the unchanged inputs must pass.

=========================  ====================================================
Check                      Bad inputs
=========================  ====================================================
``eco-check-spares``       One type drawn below half over the block, and one in
                           the reliability groups, with a matching change
                           list. A used spare left off the change list, an
                           unused one put on it, a wrong count note, a garbled
                           line, a spare in one revision only, a missing DEF.
                           A rename from an unused spare or with a garbled
                           note, a renamed cell moved by a site or of another
                           size, a rename left off the list
``eco-check-leaves``       A ceiling flop behind a new clock buffer, or on a
                           leaf of ``clk``. The leaf's buffer moved or resized,
                           a base flop taken off the leaf, a core spare named as
                           ceiling flop, a ceiling flop missing from the list,
                           a ceiling flop's rename left off the list, two
                           ceiling flops given each other's ring names
``eco-check-clock-wires``  A clock segment moved by a site, a rule wire drawn
                           as taper, a rule taken away, a clock net removed or
                           added, a new unwired sink on the ring leaf, a
                           ceiling flop's rename left off the change list, a
                           DEF cut short, a missing DEF
``eco-check-held-wires``   A signal segment moved by a site, a supply stripe via
                           moved, a held net removed, a rerouted net left off
                           the change list, a missing DEF
``eco-scan-shift``         The base's order changed, a ceiling flop missing,
                           behind chain[187], out of order or replaced by a
                           core spare, another chain changed, a ceiling flop's
                           rename left off the change list, two ceiling flops
                           given each other's ring names
``eco-ceiling-gates``      Ceiling bit 3 tied high at its far buffer, also
                           given to ``eco-equivalence``
=========================  ====================================================

``make signoff`` also runs the clock report and the worst paths of the
revision (``eco-clock-report``, ``eco-worst-paths``).
