..
   ----------------------------------------------------------------------
   sram_antenna.rst
   Antenna miss on an SRAM input after the row declaration change
   ----------------------------------------------------------------------

=====================================
Antenna miss on an SRAM input
=====================================

1 Failure
=========

The base was laid out again after the row declarations changed
(commit cd5e732). Sign-off's antenna check then failed on one net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 60 s
         fail nets: 1 nets break an antenna rule: net364 on met4 at
         u_sample_ring.gen_bank[2].u_bank.u_macro/din0[10] (ratio 6799.33, at most 400.00)

The net runs from a buffer at (1445.6, 814.8) up a 253 um met4 run, along
met3 and met1 to a second buffer at (1560.1, 1072.5), and on to the
SRAM pin at (1649.1, 1056.4) on met4. Sign-off's check (OpenROAD's
``check_antennas``) gives the second buffer's input the driver's
diffusion on that met4 run (required ratio 3,312.8) but not the SRAM
pin, whose view carries no diffusion. The router's own check, run in the
flow after antenna repair, credits both pins and passed the net
(ratio 1,327.7 against 3,312.8).

2 Attempts
==========

==================================================  =======================================
Attempt                                             Result
==================================================  =======================================
Router's antenna repair after routing with a 75%    1,290 nets bridged, 244 diodes, net364
margin                                              unchanged at 6,799.33
A diode beside every SRAM input (402) before        net364 at 2,719.33 with its diode in
global routing                                      place; the diode is not credited
A buffer beside the flagged pin, net rerouted       antenna check passed
==================================================  =======================================

The diodes were taken out again, since they did not serve.

3 Fix
=====

The flow's post-route hook (``flow/post_detail_route.tcl``) writes the
routed layout, runs OpenROAD's antenna check on it, buffers each SRAM input
that it flags beside its pin, reroutes the net and checks again, up to
three rounds. In this layout one buffer was placed, on ``din0[10]`` of ring
bank 2. On the layout after that, sign-off's antenna, routing, slack and
electrical checks passed (setup +0.585 ns, hold +0.116 ns). Later
layouts of the base needed no buffer, because their routes into the
SRAMs drew no such met4 run.
