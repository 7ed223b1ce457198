..
   ----------------------------------------------------------------------
   grade_90mhz.rst
   Timing record of the 90 MHz speed grade
   ----------------------------------------------------------------------

======================================================
The 90 MHz speed grade of both revisions (release 1.2)
======================================================

1 Release 1.1 at 11.11 ns
=========================

Before any change, the routed layouts of release 1.1 (commit 5fe03b9,
runs signoff-9 and signoff-eco-4) were timed at 11.11 ns with their own
extracted parasitics: ``signoff run signoff/sova_90mhz.toml --only timing``
and the same for ``sova_eco_90mhz.toml``, each with its own output folder
(runs t90-base-1.1 and t90-eco-1.1). Both layouts were timed directly at
the shorter period, so paths under a bound of two core periods (the ring
fields) are judged at 22.22 ns and not by subtracting 1.01 ns. The base
failed with -0.679 ns (145 of 8,539 endpoints, 46.78 ns in all) and the
ECO revision with -0.697 ns (146 of 8,547, 47.18 ns). Setup slack at the slow corner was the only failing group.
Hold (+0.128 ns), the clock checks and the electrical checks passed at
11.11 ns.

The tables below list every class of start and end registers with an
endpoint below +1.01 ns at 12.12 ns or below +0.3 ns at 11.11 ns, with its
worst endpoint's slack at both periods. They come from
``scripts/timing_classes.py``, which reads sign-off's endpoint tables
(``timing/func/ss_100C_1v60/sta.tsv``) of the two runs of each layout.
The cause is read from the worst path of the class in
``make worst-paths`` on the same layout and parasitics, which gives the
cells, the wire delay and the skew of each path. Every front-end path is
a chain of full adders (sky130's ``fa_1`` takes 0.9 to 1.2 ns at the slow
corner), with less than 0.1 ns of wire and under 0.05 ns of skew.

The base revision's classes are listed below.

=======================================================  ====  =========  =========  ==================================================
Start to end (worst endpoint)                            Ends  12.12 ns   11.11 ns   Cause
=======================================================  ====  =========  =========  ==================================================
``filtered_first`` to ``differential_real[17]``          11    +0.331     -0.679     Logic: the first-symbol select and its fanout
                                                                                     buffers (1.5 ns) ahead of two 12 x 12 products
                                                                                     and their sum, 22 cells
CIC ``input_start`` to ``integrator[0][0][26]``          14    +0.382     -0.628     Logic: the clear select ahead of a 28-bit
                                                                                     integrator sum, 34 cells
``filtered_first`` to ``differential_imag[19]``          13    +0.389     -0.621     As ``differential_real``
``derotated_odd[17]`` to ``partial[1][0][24]``           8     +0.393     -0.617     Logic: constant-tap products and their sum,
                                                                                     25 cells
CIC ``comb_partial`` to ``decimated_sample[15]``         14    +0.403     -0.607     Logic: comb difference and scaling
``derotated_even`` to the matched filter partials        30    +0.437     -0.573     Logic, as above
CIC ``integrator`` to ``comb_partial[1][23]``            13    +0.439     -0.571     Logic: comb difference
NCO ``cosine_odd[1]`` to ``imag_odd[22]``                13    +0.452     -0.558     Logic: 16 x 12 products and their sum, 31 cells,
                                                                                     with the operands' fanout buffers
CIC ``integrator`` to ``integrator[1][2][27]``           23    +0.465     -0.545     Logic: 28-bit integrator sum
NCO ``sine_even`` to ``real_even[22]``                   9     +0.579     -0.431     Logic, as the NCO class above
Interpolator ``fraction[2]`` to ``interpolated_even``    8     +0.608     -0.402     Logic: weight products and their sum, 25 cells
NCO ``cosine_even`` to ``imag_even[22]``                 14    +0.613     -0.397     Logic, as the NCO class above
ACS ``metric[7][1]`` to survivor ``write_word[9]``       6     +0.637     -0.373     Logic and wire: the best-state search from the
                                                                                     trellis to the survivor bank, 36 cells
Interpolator ``interpolated_odd`` to ``real_odd[22]``    6     +0.639     -0.371     Logic, as the NCO class above
NCO ``cosine_even`` to ``real_even[16]``                 5     +0.687     -0.323     Logic, as the NCO class above
Ring ``select_delay`` to interpolator ``slope_odd``      5     +0.715     -0.295     Logic: the read word select into the slope sum
``chan_first`` to ``chan_ready``                         1     +0.757     -0.253     Port budget: 1.46 ns used of 1.21 ns, 7 cells
                                                                                     and 0.09 ns of wire between pins 10 um apart
NCO ``cosine_odd`` to ``real_odd[27]``                   6     +0.825     -0.185     Logic, as the NCO class above
``soft_ready`` to ``read_step[8]``                       2     +1.039     +0.029     Port budget (6.0 ns outside) and 17 cells
Interpolator ``fraction`` to ``interpolated_odd``        5     +1.116     +0.106     Logic
Ring ``select_delay`` to ``slope_even``                  3     +1.250     +0.240     Logic
ACS ``metric`` to ``score[15]``                          1     +1.274     +0.264     Logic: score sum
``step_metrics`` to ACS ``delta[23]``                    2     +1.309     +0.299     Logic: the trellis loop's add and compare
=======================================================  ====  =========  =========  ==================================================

The ECO revision has the same classes, with slacks within 0.02 ns of the
base's (worst -0.697 ns on the same ``differential_real[17]`` endpoint).
The clamp's own paths are not among them: the metric difference to the
rows keeps +0.841 ns at 11.11 ns (+1.85 ns at 12.12 ns), and the ring's
ceiling field reaches the survivor write word with +10.5 ns under its
bound of two core periods. No endpoint made by the clamp lies below
+1.01 ns at 12.12 ns, so no path needs a fix inside the ECO stage on
these figures.

Hold at the fast corner does not depend on the period, and the clock
gates' enable checks lose the same 1.01 ns as any register path. These
layouts were built for 12.12 ns: timing repair stops once a path meets
its period with its margin, so most of these classes show how far repair
went rather than what the logic can reach. The classes whose worst
startpoint is a select with a large fanout (``filtered_first``) or a port
(``chan_first``, ``soft_ready``) are those that the layout alone cannot
mend.

2 Fixes and attempts
====================

Four layouts of the base were built on the way, each from synthesis at
11.11 ns to GDS, and timed by sign-off at both periods (``--only timing``,
each run with its own output folder). They are listed below with what
changed and what it gave at 11.11 ns.

====  ==========================================  =========  =========  ========================================
Run   Change                                      Setup      Hold       Outcome
====  ==========================================  =========  =========  ========================================
a1    The 1.1 RTL and flow, built for 11.11 ns    +0.145 ns  +0.123 ns  Electrical fail: scan enable slew
                                                                        0.79 ns at ss on 12 pins, and
                                                                        ``chan_first`` without a pin buffer
a2    Differential select after the products,     +0.291 ns  +0.119 ns  Clock slew fail: 58 pins at 330 ps at
      port buffers restored and held, link                              tt behind the clkbuf_2 leaf delays
      cells between the pins, free leaves
      delayed by clkbuf_2, scan enable groups
      within 300 um
a3    Leaf delays of the driver's size            +0.291 ns  +0.135 ns  Every group met; the link at +0.291 ns,
                                                                        below its +0.3 ns
a4    Pin nets held as well                       +0.376 ns  +0.138 ns  Every group met, every class at
                                                                        +0.376 ns or more
====  ==========================================  =========  =========  ========================================

Synthesis at the shorter period closed most classes of section 1 by
itself. Run a1 had the RTL and flow of release 1.1 and met every class
at 11.11 ns, the worst at +0.145 ns (NCO to derotator), while the
differential products kept +0.40 ns behind the first-symbol select. The
tables of section 1 show how far the 1.1 repair went at 12.12 ns, not
what the logic could reach.

The differential detector was restructured as the Block Specification,
section 10.3, gives: the first symbol's flag selects the rounding
constant after the products in place of zeroing their operands. No
register changes its content, so ``make front-equivalence`` proves the
unit equal to release 1.1 register by register, with clock gates taken as
load enables, and its negative run finds a copy without the select
unequal. Every bench run equals the locked port traces
(``make trace-compare``: 12 passed). The flag's paths left the list, and
the products' class keeps +0.414 ns in run a4.

Timing repair during global placement had taken the buffer off
``chan_first`` to shorten the link, which sign-off's electrical check
fails, and 12 more ports had lost their own buffer. A hook before
legalization now gives every switching port a buffer of its own, holds
the port buffers, and places the link's cells (the pin buffers, the
gate that forms ``chan_ready`` and two inverters of the repair) between
the two pins under the notch. In run a3 hold repair then put a buffer of
0.155 ns on the ``chan_first`` pin's net, ahead of the feedthrough, for
the registers that the port reaches, and the link kept +0.291 ns. With
the pin nets held as well (run a4), hold buffers go behind the pin
buffer on the register branches, and the link keeps +0.448 ns. Its
feedthrough then takes 1.21 - 0.448 = 0.762 ns, so the link would allow
a period of 9.9 + 0.762 = 10.66 ns (93.8 MHz).

The scan enable tree built by the stitch groups at most 20 loads, and in
run a1 one group of 12 loads spanned 340 um by 420 um and reached 0.79 ns
of slew at ss. The groups are now also split until their half perimeter
is 300 um or less.

The clock plan's bound on the gated against free mean latency (0.05 ns)
was missed by release 1.1 after three attempts. The fourth approach
delays free leaves one by one after the tree, earliest first, until the
gated mean lies 0.04 ns below the free one by the tree's estimate, which
allows for the drift that routing gave in 1.1. Only the clock pins of
free registers move behind such a buffer. With clkbuf_2 cells (run a2)
the routed offset was -0.014 ns at ss, but those cells left 58 clock pins
at 330 ps of slew at tt against sign-off's 150 ps. A buffer of the leaf
driver's own size, which drives the leaf's wire in the driver's place,
kept the slew (run a4: 15 leaves delayed, largest register clock slew at
tt within the limit) and reads -0.015 ns at ss, -0.013 ns at tt and
-0.006 ns at ff. The item leaves ``signoff/pending``.

The four attempts on the gated against free offset are listed below.

========================================  ===========================  =========
Attempt                                   Gated less free at ss        Outcome
========================================  ===========================  =========
Tree as built (release 1.1)               +0.075 ns                    over
Tree with a skew limit of 0.1 ns (1.1)    +0.064 ns, latency +0.7 ns   over
One clkbuf_4 on every free leaf (1.1)     -0.186 ns                    over
Free leaves delayed to a target (1.2)     -0.015 ns                    met
========================================  ===========================  =========

3 ECO revision
==============

The ECO stage ran unchanged on the base of run a4: 200 cells added and
none moved, the four ceiling flops on the ring clock leaf at the ring's
head, 640 clock nets routed as in the base. Sign-off's electrical check
then failed on five pins at 0.90 ns of slew at ss behind a clamp output
cell of size 2 (``eco_clamp2_cell39``, an a21oi_2), which drives the
loads that ``delta`` drove, spread over about 100 um. A first fix upsized
such cells after the route, which moved them and rerouted one clock leaf
(``make eco-check-clock-wires`` failed on it) and was dropped. The cells
that drive a clamped bit now take the quadruple drive where they are
placed, before the route. The ECO revision then met every timing group
at both periods with the base's worst paths: +0.376 ns at 11.11 ns and
+1.386 ns at 12.12 ns, hold +0.138 ns. No path that the clamp made lies
among the short ones, so no other fix was needed in the stage.

4 Before and after
==================

Each revision's layout was then judged whole at both periods: runs
signoff-10 and grade90-1 of the base, signoff-eco-5 and grade90-eco-1 of
the ECO revision, on the tree of commit 515d543 (``make signoff
SIGNOFF_FLAGS=--record``, which renewed ``runs/signoff.csv``). All four
ended with SIGNOFF PASS (29, 29, 30 and 30 checks passed). The worst
setup slack of each class at ss, from ``make worst-paths`` on the
layouts of release 1.1 (runs t90-base-1.1, t90-eco-1.1) and 1.2 (runs
signoff-10, signoff-eco-5), is listed below.

============================  ========  ========  ========  ========  ========  ========  ========  ========
Class                         Base 1.1            Base 1.2            ECO 1.1             ECO 1.2
..                            12.12 ns  11.11 ns  12.12 ns  11.11 ns  12.12 ns  11.11 ns  12.12 ns  11.11 ns
============================  ========  ========  ========  ========  ========  ========  ========  ========
CIC decimator                 +0.382    -0.628    +1.414    +0.404    +0.382    -0.628    +1.414    +0.404
into the interpolator         +0.608    -0.402    +1.715    +0.705    +0.608    -0.402    +1.715    +0.705
NCO to derotator              +0.452    -0.558    +1.429    +0.419    +0.453    -0.557    +1.429    +0.419
derotator to filter           +0.393    -0.617    +1.386    +0.376    +0.393    -0.617    +1.386    +0.376
filter to detector            +0.331    -0.679    +1.485    +0.475    +0.313    -0.697    +1.497    +0.487
trellis to survivor word      +0.637    -0.373    +1.646    +0.636    +0.628    -0.382    +1.463    +0.453
trellis loop                  +1.376    +0.366    +2.327    +1.317    +1.375    +0.365    +2.319    +1.309
metric difference to rows     +3.207    +2.197    +3.302    +2.292    +1.851    +0.841    +1.745    +0.735
SRAM read to register         +4.023    +3.518    +4.003    +3.498    +4.023    +3.518    +4.003    +3.498
register to SRAM              +2.968    +1.958    +2.921    +1.911    +2.958    +1.948    +2.896    +1.886
channelizer link in           +2.349    +1.339    +2.399    +1.389    +2.348    +1.338    +2.408    +1.398
chan_ready out                +0.757    -0.253    +1.458    +0.448    +0.757    -0.253    +1.458    +0.448
soft stream out               +3.828    +2.818    +4.073    +3.063    +3.829    +2.819    +4.076    +3.066
soft_ready in                 +1.039    +0.029    +2.215    +1.205    +1.038    +0.028    +2.212    +1.202
ring fields into core         +20.311   +18.291   +20.089   +18.069   +12.567   +10.547   +13.036   +11.016
all paths                     +0.331    -0.679    +1.386    +0.376    +0.313    -0.697    +1.386    +0.376
============================  ========  ========  ========  ========  ========  ========  ========  ========

Hold at ff is +0.138 ns in both revisions of 1.2 (+0.128 ns in 1.1), the
same at both periods, and +0.138 ns in shift mode. Shift mode's setup is
+2.938 ns on the link (1.1: +2.237 ns). Every port path keeps at least
+0.448 ns at 11.11 ns, ``soft_ready`` +1.205 ns. The base keeps +2.292 ns
from the metric difference into the rows at 11.11 ns, above the clamp's
reserve of 2.04 ns (Block Specification, section 10.4). The reserve on
the path through the exit value was not measured as a class of its own:
its class, trellis to survivor word, is led by the best-state search at
+0.636 ns, and the ECO revision closes that class with +0.453 ns.

The clock report (``make clock-report``, both revisions) passed at every
corner in both modes and at both periods. Its figures at 11.11 ns are
listed below. The offsets of the SRAM clock pins and the gates' enable
slacks do not depend on the period but through the enable paths, and
those pass at 12.12 ns as well.

===========================================  ===========  ===========  ===========  ===========
Figure                                       Bound        ss           tt           ff
===========================================  ===========  ===========  ===========  ===========
Gated less free mean latency of ``clk``      0.05 ns      -0.015 ns    -0.013 ns    -0.006 ns
Largest SRAM clock pin offset                0.222 ns     0.073 ns     0.054 ns     0.041 ns
``clk`` mean latency at its sinks                         2.935 ns
===========================================  ===========  ===========  ===========  ===========

5 Power
=======

The workload runs at each configuration's own period, and sign-off's
power at tt is listed below. The SRAM figure is the views' estimate plus
the 5 mW that sign-off adds to each of the eight macros.

=================  ==============  ==============  ==============  ==============
Figure             Base, 82.5 MHz  Base, 90 MHz    ECO, 82.5 MHz   ECO, 90 MHz
=================  ==============  ==============  ==============  ==============
``power_mw``       69.31 mW        71.83 mW        69.33 mW        71.84 mW
Goal               75 mW           78.2 mW         75 mW           78.2 mW
Standard cells     22.73 mW        24.69 mW        22.76 mW        24.72 mW
Goal               25.0 mW         27.3 mW         25.0 mW         27.3 mW
SRAM views         6.58 mW         7.14 mW         6.57 mW         7.12 mW
=================  ==============  ==============  ==============  ==============

At 82.5 MHz the standard cells draw 0.5 mW more than in release 1.1
(22.24 mW), for the larger netlist synthesized for 11.11 ns (27,209 cells
against 25,494) and the 15 leaf delay buffers. At 90 MHz the standard
cells draw 8.6% more than at 82.5 MHz, against the 9.1% of the clock.

6 Failed or unchecked
=====================

The window proofs of the whole run (``make window-proofs``) failed in
runs signoff-10 on one task: on the 1.2 branch metrics, whose
first-symbol select follows the products, ``front_window`` had no answer
within 1,200 s. It now takes the 1.1 unit, which ``make
front-equivalence`` proves equal to the 1.2 unit in every cycle, and
passes in 32.6 s, with its wrong-window run failing in 13.0 s (commit
dd09236). Every other project check of both revisions passed.

The negative runs of the project's report checks were made on the
layouts of runs signoff-10 and signoff-eco-5. ``make reports-negative``
rejected all nine bad inputs, among them the new check that every leaf
delay buffer clocks free registers alone, pointed at the tree's own leaf
buffers (``FAIL: clkbuf_leaf_0_clk clocks u_trellis_gate.u_cell, which is
no free register``). ``make views-negative`` rejected its four bad
constraint files against the 90 MHz hand-off SDC, and ``make
eco-checks-negative`` passed its 25 items. ``make views`` wrote both
revisions' views, with a functional SDC for each grade (clk at 12.12 and
11.11 ns), and every SDC check passed (12 minutes).

Left unchecked or with reservations:

- The reserve for the clamp on the path through the exit value was not
  measured as a class of its own (section 4).
- At 90 MHz the bench reaches 718 of 720 RTL lines, against 720 at
  82.5 MHz: the branch in which a cut burst drops its slot
  (``hypothesis_control.sv``, lines 173 and 174) is not reached at
  11.11 ns. Which run loses it was not traced.
- The link's feedthrough is judged with the constraints' port load of
  20 fF and a ``buf_2`` driver. A heavier load at the channelizer would
  take from its +0.448 ns.
- The SRAM views are typical-only, so every slack through an SRAM, the
  SRAM power and the IR drop are estimates, as in release 1.1.
