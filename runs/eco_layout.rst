..
   ----------------------------------------------------------------------
   eco_layout.rst
   Runs of the layout ECO on the routed base
   ----------------------------------------------------------------------

=============================
Layout ECO on the routed base
=============================

1 Runs
======

The ECO stage (``make eco-layout``) was developed on the routed base of
the current RTL. Each layout below was judged by sign-off's checks alone
(``signoff run signoff/sova_eco.toml --only ...``), and each change went
into the next run. Slack is the worst setup slack of ``func`` at ss, which
the ECO's new paths set until run eco-6. Frozen, equiv and routing passed
in every run that was on the base it was built from.

=======  =====  ==========================================  ==============  ==================================
Run      Cells  Change                                      Setup slack     Other failures
=======  =====  ==========================================  ==============  ==================================
eco-1    132    first edit: four ceiling flops, eight       -3.207 ns,      antenna (the base's, see
                clamps sharing four ceiling inverters       361 ends        sram_antenna.rst); slew on 131
                                                                            pins up to 2.298 ns, capacitance
                                                                            164 fF on chain[191]
eco-3    168    two buffers per ceiling bit from the        -0.844 ns,      slew on 19 pins, clamp outputs
                ring's head; every clamp cell per state     6 ends          into the delta trees (1.133 ns)
eco-4    200    clamp synthesized with the ceiling late     -0.223 ns,      slew on 6 pins (1.028 ns)
                and 30 fF loads; ceiling flops ahead of     5 ends
                chain[187] in the scan chain
eco-5    200    clamp outputs at the middle of their        -0.464 ns       none
                readers
sizing   200    repair by sizing alone on the extracted     -0.536 ns       none
                layout: no size paid off
eco-6    200    ring field bound of two core periods        +0.552 ns       slew on 3 pins (0.938 ns)
                (constraints)
eco-7    200    clamp outputs at double drive               +0.552 ns       slew on 2 pins (0.757 ns)
eco-8    200    every clamp cell at double drive            +0.552 ns       none
eco-9    200    scan links below moved buffers kept on      +0.552 ns       none
                the delta registers
eco-10   200    bound of one core period restored, base     -0.370 ns,      none
                and ECO rebuilt                             6 ends
=======  =====  ==========================================  ==============  ==================================

Run eco-2 was judged against a base that had been rebuilt meanwhile and is
left out.

2 Diagnosis
===========

The ceiling field lies at the ring's head, about 630 um from the trellis.
The ceiling paths run from the ring clock's flops through the clamp and
the delta fanout into the survivor words, under the bound on ring fields.
In the first layout the flop drove the long wire and eight clamps
directly (2.3 ns of slew). Buffering, a clamp per state, a clamp synthesized
for the late ceiling and short scan links brought the path to -0.22 ns.
What was left is the base's exit path: from the clamp output, 8.5 ns
through the repair buffers of the delta fanout and the exit value into
``u_survivor_store.write_word``. A sizing repair restricted to the new paths
found no cell whose larger size paid off, and the ECO may not rebuild the
base's fanout.

The bound of one core period on the ring fields was not a property of the
design. The host releases ``ring_hold`` only after the last shift edge
(Pascoite-SOVA Interface Specification, section 5.3), and the release
reaches the core through the two-flop hold synchronizer, so no field is
read within two core periods of its last change. The constraints now say
that for every field (commit 9523a01); the base meets both bounds.

Run eco-10 tested whether the bound of one core period could stay once the
clamp was sized. On the layouts of eco-9 the ring field paths keep 13.29 ns
under the bound of 24.24 ns, which would leave +1.17 ns under one period.
With one period restored, however, the base itself is placed and repaired
differently along its exit path, and the ECO on that base misses by
0.370 ns on six survivor-word endpoints. The bound of two core periods,
which the protocol sets, was therefore kept, and the base and ECO of
eco-9 are the delivered layouts.

The remaining failures were slew at the inputs of the delta fanout trees,
which the clamp outputs drive in place of the delta registers. Placing
them among their readers and giving every clamp cell double drive cleared
them.

The ECO's own scan shift check then found chains 1 and 2 shifting through
the clamp. In the base, ``u_acs_array.delta[0]`` and ``delta[9]`` reach
their scan successors through repair buffers that also drive functional
loads, and the ECO had moved those buffers onto the clamped nets. The
stage now puts every scan data pin below a moved buffer back on the
register's own output (2 links), and all nine chains shift.

3 Result
========

The last layout (eco-9) adds 200 cells and moves none. The cells are
listed below.

====================================================  =====
Cells                                                 Count
====================================================  =====
Ceiling flops (``sdfstp_1``, copies of chain[187])    4
Load muxes of the ceiling flops (``o22a_1``)          4
Ceiling buffers (``buf_8``), two per bit              8
Clamp cells, 23 per state                             184
====================================================  =====

The stage removed 289 fill cells under the new cells and put 226 back in
the gaps, and rerouted 253 nets (sign-off's frozen check counts 291
rerouted nets, since the router also moved wires of unchanged nets, four
clock leaf nets behind the trellis clock gate among them). Sign-off's
frozen check passed with clock tree, pins, pin order, outline, ports and
placement kept, and the four flops as the only clock tree exceptions.
