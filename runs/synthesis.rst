..
   ----------------------------------------------------------------------
   synthesis.rst
   Cell counts and the choice of reliability depth
   ----------------------------------------------------------------------

=====================================
Synthesis and the reliability depth
=====================================

1 Depth 20
==========

The first synthesis of the whole design (commit c17c295, reliability
depth 20, slow corner, registers kept, flat) gave 22,772 cells and
3,401 registers, 0.22 mm2 of standard cells beside 1.93 mm2 of SRAMs. The
count by unit (modules kept) was 22,860, 64% of the planned 36,000. The
synthesis estimate missed the clock by 2.35 ns on the add-compare-select
loop (13.87 ns, a ripple of nand2 and o21ai cells over the add and the
compare); after placement and repair the worst slack was +0.44 ns with
ideal clocks, on the ``chan_first`` to ``chan_ready`` feed-through, and
the ACS loop had +0.80 ns.

2 Depth 28
==========

Each step of depth adds 56 register-exchange flops and about 290 cells,
so the depth that comes nearest 36,000 cells within the allowed 12 to 28
is 28 (commit 98d682c). The whole netlist then has 25,309 cells (25,298
without buffers and ties, sign-off's figure) and 3,897 registers, about
30% below the plan. The shortfall comes from the matched filter's
constant taps, the differential branch metrics and the register exchange,
which stores only entries 3 to 27 of each row because entries 0 to 2
settle to constants. Nothing was padded and nothing cut.

The count by unit below comes from the synthesis that keeps every module
(``make synth``, build/sova/units/cells_by_unit.txt) at commit 58b42e1.

=======================  ======  =========  ======
Unit                      Cells  Registers   SRAMs
=======================  ======  =========  ======
reliability_update        7,156      1,400       0
derotator                 3,644        138       0
cic_decimator             3,096        582       0
branch_metric             2,852        193       0
acs_array                 2,009        139       0
timing_interpolator       1,358        206       0
matched_filter            1,287        179       0
nco                         817        112       0
hypothesis_control          744        143       0
traceback                   594        236       0
config_ring                 578        191       0
sample_ring                 419        209       4
survivor_store              188         85       2
soft_stream                 163         56       0
soft_store                   48         22       2
glue and synchronizers       89          6       0
Total                    25,042      3,897       8
=======================  ======  =========  ======

The flat synthesis of the same commit has 25,309 cells; the difference is
logic that flat synthesis shares across module boundaries.

3 Planned size corrected
========================

After trial synthesis the planned size was corrected to about 25,300
cells at depth 28, and the specification's cell ceiling is 51,000, twice
that figure. The packed row declarations of commit cd5e732 leave the count
by unit unchanged (25,042 cells, 3,897 registers), and the flat synthesis
of release 1.0 has 25,342 cells, 25,331 without buffers and ties
(sign-off's size check in run signoff-6). The patched copy of the ECO
revision has 25,922 cells flat, 25,911 without buffers and ties (run
signoff-eco-1).

4 Release 1.1
=============

The clock gating of release 1.1 adds 22 registers (the SRAM ports' select
delays and the reading window) and 40 gates, and takes the hold
multiplexers of the gated banks away. The synthesis that keeps every
module gives 25,145 cells and 3,919 registers (commit 9c5845c), against
25,042 and 3,897 in release 1.0. The flat netlist has 25,505 cells, 25,494
without buffers and ties (run signoff-8), and the patched copy of the ECO
revision 26,196 and 26,185 (run signoff-eco-3). The count by unit is
below.

=======================  ======  =========  ======
Unit                      Cells  Registers   SRAMs
=======================  ======  =========  ======
reliability_update        7,192      1,400       0
derotator                 3,673        138       0
cic_decimator             3,048        582       0
branch_metric             2,857        193       0
acs_array                 2,013        139       0
timing_interpolator       1,365        206       0
matched_filter            1,309        179       0
nco                         814        112       0
hypothesis_control          763        143       0
config_ring                 584        191       0
traceback                   580        236       0
sample_ring                 467        225       4
survivor_store              165         89       2
soft_stream                 164         56       0
soft_store                   64         24       2
glue and synchronizers       87          6       0
Total                    25,145      3,919       8
=======================  ======  =========  ======

5 Release 1.2
=============

Release 1.2 is synthesized for 11.11 ns, the period of its faster grade,
which the layout is built for. The first-symbol select of the differential
products moves after the products and no register is added or removed.
The synthesis that keeps every module gives 25,790 cells and 3,919
registers, against 25,145 and 3,919 at 12.12 ns in release 1.1: the
front-end units take faster, larger adder trees. The flat netlist has
27,228 cells, and sign-off counts 27,209 without buffers and ties (run
signoff-10), against 25,494 in release 1.1. The reliability depth stays
at 28. The count by unit is below.

=======================  ======  =========  ======
Unit                      Cells  Registers   SRAMs
=======================  ======  =========  ======
reliability_update        7,185      1,400       0
derotator                 3,936        138       0
cic_decimator             3,154        582       0
branch_metric             3,000        193       0
acs_array                 1,987        139       0
timing_interpolator       1,468        206       0
matched_filter            1,382        179       0
nco                         828        112       0
hypothesis_control          737        143       0
traceback                   592        236       0
config_ring                 579        191       0
sample_ring                 469        225       4
survivor_store              164         89       2
soft_stream                 156         56       0
soft_store                   58         24       2
glue and synchronizers       95          6       0
Total                    25,790      3,919       8
=======================  ======  =========  ======
