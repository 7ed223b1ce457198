..
   ----------------------------------------------------------------------
   grade_90mhz.rst
   Timing record of the 90 MHz speed grade
   ----------------------------------------------------------------------

====================================================
The 90 MHz speed grade of both revisions (release 1.2)
====================================================

1 Release 1.1 at 11.11 ns
=========================

Before any change, the routed layouts of release 1.1 (commit 5fe03b9,
runs signoff-9 and signoff-eco-4) were timed at 11.11 ns with their own
extracted parasitics: ``signoff run signoff/sova_90mhz.toml --only timing``
and the same for ``sova_eco_90mhz.toml``, each with its own output folder
(runs t90-base-1.1 and t90-eco-1.1). Both layouts were timed directly at
the shorter period, so paths under a bound of two core periods (the ring
fields) are judged at 22.22 ns and not by subtracting 1.01 ns. The base
failed with -0.679 ns (146 of 8,539 endpoints) and the ECO revision with
-0.697 ns. Setup slack at the slow corner was the only failing group.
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
