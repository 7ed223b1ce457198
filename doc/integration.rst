..
   ----------------------------------------------------------------------
   integration.rst
   Integration notes of the SOVA block
   ----------------------------------------------------------------------

===============================
Pascoite-SOVA Integration Notes
===============================

=========
1 Block
=========

The block ``sova`` is delivered as one flat sky130hd hard macro with eight
SRAMs inside, in two revisions. The base revision is the routed layout of the
frozen RTL, with 851 spare cells for a late change. The ECO revision adds the
clamp of the metric difference as a script on the routed base database, built
from those spares in metal only: every cell, fill included, and every layer
through li1 are those of the base, and only mcon, met1 to met4 and their vias
change. The outline, pins, power grid and clock tree of the base stay frozen
in it, so both revisions are integrated the same way and differ at the
boundary only in the configuration ring and in the length of scan chain 8. Behaviour at the ports is specified in the
Pascoite-SOVA Interface Specification, and the arithmetic, timing targets and
reset lengths in the Pascoite-SOVA Block Specification.

The two revisions are compared below.

==========  ===========  ==========  ==========================================
Revision    Ring         Chain 8     Layout
==========  ===========  ==========  ==========================================
Base        188 bits     193 flops   Routed layout of the frozen RTL
ECO         192 bits     197 flops   The base's cells in their places, 201 spares
                                     used; metal and vias changed
==========  ===========  ==========  ==========================================

The figures in these notes were read from the current layouts of both
revisions and from the views that ``make views`` writes from them. A figure
holds for both revisions unless its table or sentence names one. Figures that
rest on the SRAMs' typical-only models are estimates (section 10). These
notes describe the block and give no sign-off verdict. The sign-off status of
each revision is kept in the README and in the run records under ``runs/``.

============
2 Outline
============

2.1 Die and core
----------------

The die is an L. Its bounding box is 2972.52 um x 2341.92 um with the origin
at the south-west corner, and the notch from (1486.26, 1172.32) to the
north-east corner belongs to the channelizer, which is placed there. The
corners of the die and of the core are listed below.

===========================  ===================  ===================
Corner                       Die (um)             Core (um)
===========================  ===================  ===================
South-west                   0, 0                 10.12, 10.88
South-east                   2972.52, 0           2962.40, 10.88
East end of the notch        2972.52, 1172.32     2962.40, 1161.44
Inner corner                 1486.26, 1172.32     1476.14, 1161.44
North end of the notch       1486.26, 2341.92     1476.14, 2331.04
North-west                   0, 2341.92           10.12, 2331.04
===========================  ===================  ===================

The L covers 5.223 mm2 of the 6.961 mm2 bounding box. The core is inset by
10.12 um in x and 10.88 um in y on every edge, the notch edges included, and
is 5.111 mm2. No row, cell, pin, supply strap or signal wire enters the notch,
which the floorplan check verifies on every placed layout.

2.2 Clearance to the notch
--------------------------

Neither revision's GDS holds a mask shape in the notch. The channelizer's
shapes must keep the kit's spacing to the block's nearest shapes, which are
listed below by layer. The clearances are the same in both revisions.

=============================  ===========  ==========================================
Layer                          Clearance    Nearest shapes
=============================  ===========  ==========================================
met2 pins                      0            Channelizer pins on the inner north edge,
                                            on the pin and the drawing datatype
met2 wires                     1.515 um     Wires to the channelizer pins
met3                           1.535 um     Wires to the channelizer pins
via2                           1.600 um     The same wires
met5                           1.600 um     West-arm straps, at the notch's west edge
met1                           1.740 um     Wires south of the inner north edge
via (met1 to met2)             1.795 um     The same wires
met4                           2.895 um     Wires south of the inner north edge
via3                           2.960 um     The same wires
via4                           5.040 um     Strap vias of the south arm
li1 and every lower layer      9.930 um     Cells and rails near the core edge
=============================  ===========  ==========================================

=========
3 Pins
=========

The signal pins lie on three edges of the L as listed below. A span runs
from the first to the last pin centre, in um from the origin. The pins of the
ECO revision are those of the base, with the same names, layers, shapes and
positions.

==========================  ====  =============  =====  ========================  ==============  =============
Group                       Pins  Edge           Layer  Span                      Pitch           Pin (um)
==========================  ====  =============  =====  ========================  ==============  =============
Channelizer link            35    Inner north,   met2   x 2059.19 to 2399.59      9.66 or 10.12   0.28 x 2.00
                                  y 1172.32
Soft-bit stream             19    West           met3   y 1133.22 to 1212.10      1.36 or more    0.80 x 0.30
Scan inputs                 9     South          met2   x 50.83 to 58.19          0.92            0.14 x 0.485
Clocks, resets, ring, test  10    South          met2   x 1017.75 to 1256.95      varies          0.14 x 0.485
Scan outputs                9     South          met2   x 1428.07 to 1435.43      0.92            0.14 x 0.485
==========================  ====  =============  =====  ========================  ==============  =============

The channelizer pins are centred on the inner edge at a pitch of 10 um, taken
to the nearest met2 track. From west to east they are ``chan_valid``,
``chan_ready``, ``chan_first``, ``chan_i[0]`` to ``chan_i[15]`` and
``chan_q[0]`` to ``chan_q[15]``. The pin placer set the other groups within
their bands and not in bit order, so exact positions are taken from the
abstract or the DEF. The soft-bit pins form two clusters, from y 1133.22 to
1154.98 and from y 1205.30 to 1212.10. ``clk`` lies at x 1256.95 and
``ring_clk`` at x 1102.39.

In the hand-off GDS every pin shape is drawn twice on its metal, on the pin
datatype (16) with its label and on the drawing datatype (20). ``make views``
copies the 252 pin shapes of the top cell (63 on met2, 19 on met3 and the 170
supply straps on met5) onto the drawing datatype, so a chip wire that ends on
a pin's outer edge at the die edge joins the block's metal. The GDS that the
layout flow writes is not a hand-off file. Its drawn metal stops short of the
die edge, covering only the inner 0.20 um of each 2.00 um channelizer pin and
stopping 0.31 um short of the west edge and 0.16 to 0.27 um short of the south
edge, so it must not be merged in place of the hand-off GDS.

==========================
4 Abstract and GDS
==========================

4.1 Abstract
------------

The abstract LEF is a ``CLASS BLOCK`` macro with its origin at the die's
origin. The kit's technology LEF has no ``OVERLAP`` layer, so the L cannot be
stated as the macro's outline, and its ``SIZE`` is the bounding box of
2972.52 um x 2341.92 um. The obstructions cover only the L. Each of nwell,
pwell, li1 and met1 to met5 carries two rectangles, the west arm from (0, 0)
to (1486.26, 2341.92) and the south arm from (1486.26, 0) to
(2972.52, 1172.32). ``make views`` cuts them back to the die outline of the
DEF, because the router's own abstract obstructs the whole bounding box. The
notch therefore holds no obstruction, and the channelizer can be placed and
routed there.

The signal pins lie at the edges inside the obstructions, so chip routing
cannot cross the L on any layer. ``VPWR`` and ``VGND`` are pins on met5, with
one shape for each of their 85 straps (section 5). Every signal pin carries
antenna data (gate area on inputs, diffusion area on outputs). The abstract
of the ECO revision is the same file as the base's, byte for byte.

A tool that takes a macro's size as its outline will still report the
channelizer as overlapping the block. That report must be waived, or the
block described to the tool as the L of section 2.

4.2 GDS
-------

The hand-off GDS holds the layouts of the eight SRAMs, so the block needs no
other GDS. It differs from the layout's own GDS only by the pin metal of
section 3. Besides the mask layers it holds shapes on two layers that carry no
mask data, and the chip's merge and its checks must ignore both. One is the
cell boundary on layer 235/4, which is the bounding box. The other is layer
14/0, a layer that sky130 does not use, onto which the flow's GDS writer
carries the layout's five placement blockages from the DEF. One of them covers
the notch and the core margin along its edges, from (1476.14, 1161.44) to the
north-east corner. The other four are soft blockages inside the core.

=========
5 Power
=========

5.1 Grid and feed points
------------------------

The grid runs met1 rails, vertical met4 straps and horizontal met5 straps.
The met5 straps are 1.60 um wide at a pitch of 27.20 um on each rail, with
VGND and VPWR 13.60 um apart, and carry no signal. The SRAMs are joined from
them.

The block is fed at the met5 strap ends on its outer edges. Every strap is fed
at the west edge, and the straps of the south arm also at the east edge. The
notch edges face the channelizer and feed nothing, and the straps of the west
arm end there, at x 1484.66. The feed points, which are the same in both
revisions, are listed below.

======  ======  ==================  ===========  ===========  ===========
Rail    Straps  Strap centres (y)   West ends,   East ends,   Feed points
                                    x 10.12      x 2962.40
======  ======  ==================  ===========  ===========  ===========
VPWR    85      38.08 to 2322.88    85           42           127
VGND    85      24.48 to 2309.28    85           43           128
======  ======  ==================  ===========  ===========  ===========

The strap ends lie on the core edge, 10.12 um inside the die edge, and the
abstract's met5 obstruction covers that margin. The chip's met5 must be
brought across the margin to every strap end. The points are listed in the
power section of each revision's sign-off configuration, and
``make power-sources`` and ``make eco-power-sources`` compare them with the
layout of the base and of the ECO revision.

5.2 Drop budget
---------------

The requirements hold the static drop to 3% of the supply on each rail,
from the chip's supply to every cell. In a hierarchy the drops of the levels
add, so the chip's grid gets what the block leaves. Sign-off computes the
block's own drop from its feed points at the typical corner (1.80 V), with the
workload's activity and 5 mW added to each SRAM. The budget is split as
follows.

=====================  ==================  ===============  ============================
Revision and grade     Power (workload)    Block's drop     Chip, supply to feed points
=====================  ==================  ===============  ============================
Base, 82.5 MHz         69.3 mW             0.24% (4.3 mV)   2.76% (49.7 mV)
Base, 90 MHz           71.8 mW             0.24% (4.4 mV)   2.76% (49.6 mV)
ECO, 82.5 MHz          69.3 mW             0.24% (4.3 mV)   2.76% (49.7 mV)
ECO, 90 MHz            71.8 mW             0.24% (4.4 mV)   2.76% (49.6 mV)
=====================  ==================  ===============  ============================

The figures come from the whole sign-off runs on the layouts of release
1.2 (runs signoff-10, grade90-1, signoff-eco-5 and grade90-eco-1), at the
workload's activity at each grade's period. In every run the larger drop
is on VPWR, at the first survivor bank, and VGND reads 0.01 points less.
Release 1.1 drew 68.8 mW at 82.5 MHz with the same drop, and release 1.0
drew 98.8 mW with a drop of 0.33% (5.9 mV), before its clocks were gated.
The figures are estimates, because each SRAM counts with its
Liberty power plus the added 5 mW, and glitch power is left out. The
block draws about 39 mA from each rail at 82.5 MHz and 40 mA at 90 MHz. No drop was computed
with fewer feed points than those listed.

============================
6 Clocks and port budgets
============================

6.1 Clocks
----------

Sign-off times two modes, each at the slow, typical and fast corners. The
clocks are asynchronous to each other in both, with 0.3 ns of setup and
50 ps of hold uncertainty. Their periods are listed below.

============  =====================  ==========
Clock         ``func``               ``shift``
============  =====================  ==========
``clk``       12.12 ns or 11.11 ns   40 ns
``ring_clk``  100 ns                 40 ns
============  =====================  ==========

The block comes in two speed grades, 82.5 MHz and 90 MHz, and each layout
is signed off at both. The functional constraints take the grade's core
period from ``CORE_PERIOD`` and are otherwise the same for both grades.

The insertion delay of each clock from its port to the clock pins of its
registers, spare flops included, is listed below for release 1.5's base
at each corner. The figures are the arrival midway between early and
late, on sign-off's extraction (run signoff-15); the mean is sign-off's
mean clock arrival, from which the port budgets count. Both modes and both
grades use the same tree, and the ECO revision keeps it, within 0.002 ns.

============  ======  ==========  ==========  ==========  ==========
Clock         Corner  Earliest    Mean        Latest      Skew
============  ======  ==========  ==========  ==========  ==========
``clk``       ss      2.731 ns    2.827 ns    2.915 ns    0.184 ns
``clk``       tt      1.532 ns    1.596 ns    1.654 ns    0.122 ns
``clk``       ff      1.035 ns    1.086 ns    1.126 ns    0.090 ns
``ring_clk``  ss      0.825 ns    0.839 ns    0.849 ns    0.024 ns
``ring_clk``  tt      0.476 ns    0.486 ns    0.491 ns    0.014 ns
``ring_clk``  ff      0.331 ns    0.338 ns    0.341 ns    0.010 ns
============  ======  ==========  ==========  ==========  ==========

The SRAM clock pins lie within +0.168 ns of their read-data registers at
ss. The tree's bounds are derived in the Block Specification, section
10.5.

The constraints take every input as driven by ``sky130_fd_sc_hd__buf_2`` and
every output as loaded with 20 fF, and limit every transition to 0.75 ns.

6.2 Reference of the budgets
----------------------------

Every external delay counts from the mean arrival of its clock at the
block's registers, not from the clock pin. The mean is taken over the
rising-edge registers of that clock (SRAMs and clock gates left out), each at
the middle of its early and late arrival. An input budget of 4.8 ns thus
means that the data is stable at the pin 4.8 ns after the clock edge reaches
the block's registers, and a minimum of 0 that it does not change before
that edge. A channelizer register clocked at the same mean arrival sees the
budgets as written. Sign-off bounds how far registers on port paths may be
clocked from the mean, and on the layouts of release 1.1 it measured a
port skew of 0.108 ns (base) and 0.110 ns (ECO revision) on ``clk`` at the
slow corner.

On the built tree the constraints state this reference as the clock pin of
the one register whose arrival lies nearest the mean at every corner. The
hand-off SDC of each mode holds that reference and every budget resolved, and
needs no other file. The mean arrivals that the hand-off SDCs state are
listed below for both revisions. They are the same in both modes, since
both modes time the same clock tree.

============  =========  ========  ========  ========  ========  ========  ========
Clock         Mode       Base ss   Base tt   Base ff   ECO ss    ECO tt    ECO ff
============  =========  ========  ========  ========  ========  ========  ========
``clk``       func       2.7772    1.5527    1.0531    2.7781    1.5531    1.0533
``clk``       shift      2.7772    1.5527    1.0531    2.7781    1.5531    1.0533
``ring_clk``  func       0.8096    0.4678    0.3245    0.8099    0.4680    0.3247
``ring_clk``  shift      0.8096    0.4678    0.3245    0.8099    0.4680    0.3247
============  =========  ========  ========  ========  ========  ========  ========

All arrivals are in ns, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, on
the layouts of release 1.5 (``make views`` in the release run). The
reference pins are listed below.

============  =================================================  =================================================
Clock         Base                                               ECO
============  =================================================  =================================================
``clk``       ``u_traceback.tail_index[3]$_DFFE_PP_/CLK``        ``u_traceback.tail_index[3]$_DFFE_PP_/CLK``
``ring_clk``  ``u_config_ring.chain[68]$_DFFE_PP0P_/CLK``        ``u_config_ring.chain[67]$_DFFE_PP0P_/CLK``
============  =================================================  =================================================

``make views`` reads each hand-off SDC into a fresh session of the open
timer with the hand-off netlist and the parasitics of each corner, and
compares the slack of every port with that of the original constraints on the
same layout. The two agreed within 7.70 ps at every corner, in both modes and
both revisions (releases 1.5 and 1.6).

6.3 Port budgets
----------------

The largest external delays are listed below for inputs and outputs alike.
Every minimum is 0.

====================  ================================  ==================  ============  ========  =======
Group                 Inputs                            Outputs             Clock         func      shift
====================  ================================  ==================  ============  ========  =======
Channelizer link      ``chan_valid``, ``chan_first``,   ``chan_ready``      ``clk``       4.8 ns    18 ns
                      ``chan_i``, ``chan_q``
Soft-bit stream       ``soft_ready``                    ``soft_valid``,     ``clk``       6.0 ns    18 ns
                                                        ``soft_last``,
                                                        ``soft_data``
Configuration ring    ``ring_en``, ``ring_in``          ``ring_out``        ``ring_clk``  45 ns     18 ns
Test on ``clk``       ``scan_en``, ``test_mode``,       ``scan_out[7:0]``   ``clk``       45% of T  18 ns
                      ``scan_in[7:0]``
Test on ``ring_clk``  ``scan_in[8]``                    ``scan_out[8]``     ``ring_clk``  45 ns     18 ns
====================  ================================  ==================  ============  ========  =======

``rst_n``, ``ring_rst_n`` and ``ring_hold`` are asynchronous and have no
budget. The wire from each of them to its first register is bounded at one
core period (12.12 or 11.11 ns in ``func``, 40 ns in ``shift``), without a
hold check. T is the grade's core period, so the test budgets on ``clk``
are 5.454 ns at 82.5 MHz and 5.0 ns at 90 MHz.

``chan_ready`` depends on ``chan_first`` through logic, which leaves
2.22 ns for that path inside the block at 82.5 MHz and 1.21 ns at 90 MHz.
The two pins stand side by side under the notch with the feedthrough's
cells between them. The channelizer must not drive
``chan_first`` from ``chan_ready`` through logic, or the two form a loop.
In ``func`` both ``scan_en`` and ``test_mode`` must be held at 0, and in
``shift`` both at 1. No other combination is timed.

6.4 Channelizer link load
-------------------------

The path from ``chan_first`` to ``chan_ready`` runs through the pin buffer
of ``chan_first``, the gate that forms ``chan_ready`` and two inverters to
the pin buffer of ``chan_ready``. The constraints take ``chan_first`` as
driven by ``sky130_fd_sc_hd__buf_2`` with that cell's own output
transition (no ``set_input_transition``), and ``chan_ready`` as loaded with
20 fF. Release 1.2's sign-off runs at 11.11 ns (grade90-1 for the base,
grade90-eco-1 for the ECO revision) leave this path +0.448 ns in both
revisions, and the runs at 12.12 ns leave it +1.458 ns.

``chan_ready`` is driven by its pin buffer, a ``sky130_fd_sc_hd__buf_4``
that the layout flow places at the pin and holds from placement on. A load
above 20 fF slows that cell alone. At ss_100C_1v60 its Liberty tables,
taken at the 0.035 ns input transition of the placed layout and with the
constraints' late derate of 5%, add 3.12 ns per pF to a rising
``chan_ready`` and 1.58 ns per pF to a falling one, between 0.1 and
0.2 pF. On the placed layout the rising edge is the worse one on this path,
and it sets the figures below. A timing run of the placed layout with the load swept from 20 to
200 fF lost slack within 8 ps of them.

The slack left at each grade and the transition at the pin are listed
below against the load on ``chan_ready``, the pin's own wire not counted.

==========  ===========  ==================  ==================  ==============
Load (fF)   Added (ns)   Left at 11.11 ns    Left at 12.12 ns    Rise time (ns)
==========  ===========  ==================  ==================  ==============
20          0            +0.448              +1.458              0.11
50          0.097        +0.351              +1.361              0.23
100         0.255        +0.193              +1.203              0.44
150         0.411        +0.037              +1.047              0.65
162         0.448        0                   +1.010              0.70
173         0.483        -0.035              +0.975              0.75
200         0.567        -0.119              +0.891              0.86
==========  ===========  ==================  ==================  ==============

At 90 MHz the margin of release 1.2 is used up at a load of about 160 fF,
eight times the constrained load. Release 1.3 keeps +0.487 ns at 11.11 ns
and +1.497 ns at 12.12 ns on this path (runs grade90-3 and signoff-12),
0.039 ns more, which moves that load to about 175 fF, beyond the 173 fF
at which the 0.75 ns transition limit binds first. At 82.5 MHz the link keeps slack beyond
the cell's own limit of 353 fF, and the constraints' transition limit of
0.75 ns, reached at 173 fF, binds first. A channelizer whose input and
wiring load ``chan_ready`` with more than 20 fF must be timed with its own
load, and the table gives the slack to expect. A driver of ``chan_first``
weaker than ``buf_2`` takes from the same margin, which was not estimated.

=============================
7 Resets and configuration
=============================

7.1 Resets
----------

Both resets are asserted asynchronously and released through two-flop
synchronizers. Their minimum lengths, from the Block Specification, section
6.3, are listed below.

================  ===================================  ============================
Pin               Minimum low time                     Resets
================  ===================================  ============================
``rst_n``         4 ``clk`` cycles (48.5 ns)           The core
``ring_rst_n``    4 ``ring_clk`` cycles (400 ns)       The ring fields and the core
================  ===================================  ============================

The two pins may be asserted and released in any order, and the testbench
applies them with both clocks running. A ring reset also resets the core, and
the core is released after the later of the two pins rises. In ``test_mode``
the synchronizers are bypassed and the resets follow their pins. After
release the block behaves as follows (Interface Specification, section 7):

* ``chan_ready`` stays low for at least 6 ``clk`` cycles after the later of
  the two pins rises.
* The ring ignores shift edges while in reset and on the first two
  ``ring_clk`` edges after ``ring_rst_n`` rises. A third edge can be lost when
  the pin rises within the recovery time of the first.
* ``ring_clk`` may stop while the host does not use the ring. After a ring
  reset the ring then keeps its reset fields until ``ring_clk`` has run two
  edges.
* The ring fields hold their reset values, which search bursts of up to 256
  symbols with one hypothesis at zero Doppler and timing offset. The ECO
  revision's ceiling resets to 15, at which it clamps nothing.

7.2 Ring programming
--------------------

The host writes the ring under the hold handshake of the Interface
Specification, section 5.3, in this sequence:

#. With ``ring_en`` low, raise ``ring_hold``.
#. Wait until ``ring_out`` shows held = 1 while ``ring_en`` is low. The hold
   is granted once the open burst has ended and every stored burst has been
   searched and traced back, so the wait depends on the traffic.
#. Shift the whole image with ``ring_en`` high, ``chain[0]`` first, and keep
   ``ring_hold`` high to the last shift edge. The image is 188 bits in the
   base and 192 bits in the ECO revision.
#. Lower ``ring_en``, then release ``ring_hold``.
#. Before raising ``ring_hold`` again, wait until ``ring_out`` shows held = 0
   with ``ring_en`` low.

A write made while ``rst_n`` is low, with its last shift edge before
``rst_n`` rises, needs no hold.

The core reads the ring fields without a copy. Their wires into the core are
timed to two core periods (24.24 ns) in ``func``, which is enough only because
the release of ``ring_hold`` after the last shift edge reaches the core
through a two-flop synchronizer. A shift without the hold outside a core
reset is not supported, and the bursts that it overlaps take unspecified
values (Interface Specification, section 5.4).

A read-back is itself a shift of the whole image, since after the k-th shift
edge ``ring_out`` shows the old ``chain[k-1]``. The fields are listed in the
Interface Specification, section 5.2. The ECO revision adds one field, listed
below (Metric Difference Clamp ECO, section 2).

===========  ===========  =====  ==================================================
Bits         Field        Reset  Meaning
===========  ===========  =====  ==================================================
191 : 188    ``ceiling``  15     Clamp of the metric difference at {ceiling, 2'b11}
===========  ===========  =====  ==================================================

The ceiling lies next to ``ring_in`` and is shifted in last. A host must shift
exactly the ring length of the revision that it drives. A 188-bit frame sent
to the ECO revision leaves the ceiling holding the first four bits of the
previous image and reads every field back four bits late.

=========
8 Scan
=========

Every flip-flop is a scan flop, and the chains are stitched by placement with
one clock each, so no chain needs a lockup latch. They are listed below.

==========  =====================================  ============  ======  ======
Chains      Ports                                  Clock         Base    ECO
==========  =====================================  ============  ======  ======
0 to 7      ``scan_in[k]`` to ``scan_out[k]``      ``clk``       465 or  465 or
                                                                 466     466
8           ``scan_in[8]`` to ``scan_out[8]``      ``ring_clk``  193     197
==========  =====================================  ============  ======  ======

A shift takes ``scan_en`` and ``test_mode`` high and both clocks at 25 MHz.
The clock gates' test enable is tied to ``scan_en``, so every gated register
shifts. In ``test_mode`` the reset synchronizers are bypassed, so ``rst_n``
and ``ring_rst_n`` reach the registers directly and must stay high while the
chains shift. The order of the flops in each chain is kept in the layout
flow's chain record (``scan_chains.tsv``), one row per flop with its chain,
position, clock and instance. Positions count from 0 at the scan input.

The ECO revision's four ceiling flops, ``u_config_ring.chain[188]`` to
``chain[191]``, are ring-type spares of the base renamed to those registers.
They join chain 8 just ahead of ``chain[187]``, as listed below. Chains 0 to 7
and the rest of chain 8 keep the base's order, and every flop after the
ceiling flops moves four positions towards the scan output. The other spare
flops (28 in the ECO revision, 32 in the base) are in no chain, and their
faults are untestable by design.

================  ===============  ==============
Flop              Base position    ECO position
================  ===============  ==============
``chain[191]``    none             159
``chain[190]``    none             160
``chain[189]``    none             161
``chain[188]``    none             162
``chain[187]``    159              163
================  ===============  ==============

``make scan-shift`` shifts patterns through all nine chains of the base's
final netlist, and ``make eco-scan-shift``, one of the ECO's own checks, does
the same on the ECO netlist.
No capture patterns were generated, and a capture cycle (``test_mode`` high,
``scan_en`` low) is not a timed mode.

=============================
9 Metal fill and density
=============================

Metal fill is not inserted in the block. Neither the layout flow nor
``make views`` adds any, so the hand-off GDS of both revisions holds no fill
shapes, and the kit's density rules were not run on it. Fill and density are
not among the block's sign-off limits. The density rules are judged over windows of the
whole die, and the windows along the block's edges and around the notch also
hold the chip's and the channelizer's shapes, so only the merged die can be
judged. Fill is left to chip integration, which fills the whole die at once,
the block's area included, after the channelizer is merged into the notch.
The SPEF and timing views hold no fill, so the block's timing must be
extracted again after fill.

===============================
10 Not covered by sign-off
===============================

Sign-off leaves out the items below, or covers them with reservations:

* The SRAMs have typical-only timing views. Every path into or out of them
  is timed at all corners from that view with a 10% derate, so their part of
  the slack, power and drop, and of the block's timing views, is an estimate.
* DRC and LVS take the SRAMs as black boxes, with their pins compared and the
  spacing and shorts to their metal checked.
* Metal fill and density (section 9), and glitch power.
* Sign-off's comparison of the final netlist with the RTL rests on random
  runs for 180 of its points, out of 12,161 in the base and 12,173 in the
  ECO revision. They are pipeline registers of the derotator, the timing
  interpolator, the matched filter and the branch metrics. The project's own
  equivalence proofs cover the whole netlist of each revision.
* Four mutants of the last draw survive, each argued to change no port.
* Sign-off does not judge the hand-off views. ``make views`` compares the
  port slacks of the stand-alone SDCs with those of the original constraints
  (section 6.2), and the Liberty, abstract and netlist views are not compared
  with the layout.
* Scan capture is not timed, and no test patterns exist (section 8).

===================
11 Hand-off views
===================

``make views`` writes the views of each revision from its final layout into
its own folder, ``build/handoff/base/`` or ``build/handoff/eco/``, which holds
the files below. Views are built and never committed.

==========  ===========================  ==================================================
View        Files                        Content
==========  ===========================  ==================================================
GDS         ``sova.gds``                 The layout, SRAMs included, with every pin shape
                                         also drawn as metal (sections 3 and 4.2)
Database    ``sova.odb``, ``sova.def``   The router's database, and a DEF of the same layout
Abstract    ``sova.lef``                 Pins, antenna data and obstructions cut back to
                                         the L (section 4.1)
Liberty     ``sova_CORNER.lib``          One timing view at each of ss_100C_1v60,
                                         tt_025C_1v80 and ff_n40C_1v95, each written with
                                         only its own corner loaded and without the input
                                         driving cell
Netlist     ``sova.v``, ``sova_pg.v``    Verilog without and with supply pins
SPEF        ``sova_CORNER.spef``         Parasitics at each corner, extracted with the
                                         kit's maximum, nominal and minimum rules
SDC         ``sova_func_82p5mhz.sdc``,   One stand-alone file for each mode and, in
            ``sova_func_90mhz.sdc``,     ``func``, for each speed grade (section 6.2)
            ``sova_shift.sdc``
Manifest    ``manifest.tsv``             Every file with its size and SHA-256 checksum,
                                         the revision, the commit and whether the tree
                                         was clean
==========  ===========================  ==================================================

Each folder holds 15 view files and the manifest. The chain record of each
revision stays in the build folder of its layout (section 8).
