..
   ----------------------------------------------------------------------
   index.rst
   Table of layout runs of the equalizer
   ----------------------------------------------------------------------

=================
Runs of the block
=================

1 Runs
======

Every layout run that decided something is listed below, with its
record. Whole sign-off runs take about 20 minutes on 8 cores, and a
build from synthesis to GDS about 70 seconds. Runs 2 to 9 were made on
the commit shown with flow and sign-off changes that landed later, in
commit 4274e7c, and run 10 on the tree of that commit. The RTL of a99bc7c
and 8f41e9d is the same, and so is that of 58b42e1 and 4274e7c.

Runs 11 and 12 are the trial runs of the ECO copy; their WNS is the
worst slack from the metric-difference registers into the reliability
rows. Runs 13 to 20 ran sign-off's checks alone (``--only``) on the
layout named. Runs 17 to 19 were made on working trees that led to the
commit shown, and run 20 on that commit with the constraints' earlier
ring field bound. The ECO stage reroutes only changed nets, so it has no
overflow figure of its own. Runs 21 and 22 renewed ``runs/signoff.csv``
(``SIGNOFF_FLAGS=--record``). Runs 23 and 24 are ``make signoff`` and
``signoff run --release`` of both configurations in a fresh clone of the
release commit.

Runs 25 to 32 belong to release 1.1, the clock gating for power. Runs 25
to 27 are layouts of the gated RTL judged by sign-off's slack and clock
checks and the project's clock report, on working trees that led to the
commit shown: the tree as built, the SRAM clock gates upsized, and those
gates moved up the tree. Run 28, the first whole run, failed the bench
and mutant checks (``power_1_1.rst``, section 5). Runs 29 and 30 failed
only the record of figures, which ``runs/signoff.csv`` then took from
them. Runs 31 and 32 tried to level the gated and free clock branches,
with a skew limit on the tree and with a buffer on each free leaf; the
second also delayed the ring clock's leaves by mistake and broke the
clock slew limit in shift mode. Runs 33 and 34 are ``make signoff`` and
``signoff run --release`` of both configurations in a fresh clone of
release 1.1's commit.

Runs 35 to 49 belong to release 1.2, the 90 MHz grade
(``grade_90mhz.rst``). Runs 35 and 36 timed the layouts of release 1.1 at
11.11 ns with sign-off's timing checks alone. Runs 37 to 40 are layouts
built for 11.11 ns, judged by sign-off's timing checks at both periods;
runs 38 and 39 were made on working trees that led to the commit shown.
Their WNS is the one at 11.11 ns. Run 41 is the first ECO stage on the
new base, which failed sign-off's slew check. Runs 42 to 45 are the
whole sign-off runs of the four configurations that renewed
``runs/signoff.csv``, with WNS at the configuration's own period, and
runs 46 to 49 are ``make signoff`` and ``signoff run --release`` of all
four in a fresh clone of the release commit.

Runs 50 to 71 belong to release 1.3, the spare cells and the metal-only
ECO (``release_1_3.rst``). Runs t1 to t9 are base layouts and e1 to e5
ECO layouts on the base before them, judged by sign-off's timing,
frozen, antenna or DRC checks alone at 11.11 ns, on working trees that
led to the commit shown; their TNS is sign-off's sum of the misses. Runs
64 to 67 are the whole sign-off runs of the four configurations on the
working tree of the commit shown, which renewed ``runs/signoff.csv`` (the
area includes the 851 spares), and runs 68 to 71 are ``make signoff`` and
``signoff run --release`` of all four in a fresh clone of the release
commit.

Runs 72 to 97 belong to release 1.4, the clock tree mended at its cause
(``release_1_4.rst``). Runs t1 to t18, x2, f4 and a1 are base layouts
judged by sign-off's timing checks alone at 11.11 ns and the project's
clock report, on working trees that led to the commit shown; f4 also ran
sign-off's DRC alone, and a1 carried the ECO as well. Run 88 is the first
whole sign-off of the four configurations on the working tree, which
failed DRC at two spare flops' set pins. Runs 89 to 92 are ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of the commit shown, and runs
93 to 96 ``signoff run --release`` of all four in that clone at the
release commit.

Runs 98 to 110 belong to release 1.5, the clamp's reserve held by repair
and the sized clock trim (``release_1_5.rst``). Runs r1 to r5 are base
layouts with the ECO on each, judged by sign-off's timing checks alone at
11.11 ns, the project's clock report and the worst paths. r1 was made on
the tree of the commit shown, and r2 to r4 on working trees that carried
drafts of the trim on top of it. Runs 103 to 106 are ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of the commit shown, beside the
locked copy, and runs 107 to 110 ``signoff run --release`` of all four in
that clone at the release commit.

Runs 111 to 114 belong to release 1.6, the assertions after a scan shift
and the narrowed frozen exception of the ECO (``release_1_6.rst``). They
are ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the
commit shown, beside the locked copy, and runs 115 to 119 ``signoff run
--release`` in that clone at the release commit. Run 115 stopped on the
routing check when a rule-check tile ran out of memory beside CI, and run
116 repeated it alone. The layouts are those of release 1.5, byte for
byte.

Runs 120 to 127 belong to release 1.7, the document corrections and the
shift and reset case's folder (``release_1_7.rst``). Runs 120 to 123 are
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the commit
shown, beside the locked copy, and runs 124 to 127 ``signoff run
--release`` in that clone at the release commit. The layouts are those of release
1.5, byte for byte.

WNS and hold are the worst setup and hold slack, positive where met, and
come from sign-off with extracted parasitics where the stage is a
sign-off, and from the flow's final report otherwise. Overflow is the
excess over the adjusted capacity at the end of global routing. DRC is
the count of sign-off's routing check and KLayout deck, with the
router's own report in parentheses. Area is the standard-cell area
without taps and fill.

===  ===============  =======  ==================  ========  ========  =========  ========  ========  ==========  =================
No.  Run              Commit   Stage reached       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC       Area (um2)  Record
===  ===============  =======  ==================  ========  ========  =========  ========  ========  ==========  =================
1    signoff-1        a99bc7c  GDS, sign-off FAIL  +0.403    0         +0.131     22        0 (35)    307,003     signoff_1.rst
2    signoff-2        8f41e9d  GDS, sign-off FAIL  +0.385    0         +0.129     21        0 (35)    307,067     signoff_2.rst
3    density 0.55     a99bc7c  GDS, flow report    +0.85     0         not read   4         (35)      not read    place_density.rst
4    density 0.50     a99bc7c  GDS, flow report    +0.50     0         not read   1         (35)      not read    place_density.rst
5    density 0.45     a99bc7c  GDS, flow report    +0.37     0         not read   0         (35)      not read    place_density.rst
6    signoff-3        8f41e9d  GDS, sign-off OPEN  +0.494    0         +0.134     0         0 (35)    315,820     signoff_3.rst
7    skew 0.08        58b42e1  GDS, flow report    +0.29     0         not read   2         not read  not read    clock_skew.rst
8    skew 0.08, 0.40  58b42e1  GDS, flow report    +0.71     0         not read   0         not read  not read    clock_skew.rst
9    signoff-4        58b42e1  GDS, sign-off OPEN  +0.476    0         +0.126     0         0 (35)    308,866     signoff_4.rst
10   signoff-5        4274e7c  GDS, sign-off PASS  +0.476    0         +0.126     0         0 (35)    308,866     signoff_5.rst
11   eco-trial-1      c99222b  placed, ECO copy    +2.199    0         not read   not read  not read  not read    eco/README.rst
12   eco-trial-2      2ebeffa  placed, ECO copy    +2.478    0         not read   not read  not read  not read    eco/README.rst
13   rtl-1            58b42e1  sign-off rtl FAIL   not read  not read  not read   not read  not read  not read    rtl_comparison.rst
14   rtl-2            cd5e732  sign-off rtl PASS   not read  not read  not read   not read  not read  not read    rtl_comparison.rst
15   antenna-1        cd5e732  GDS, antenna FAIL   +0.585    0         +0.115     not read  (35)      not read    sram_antenna.rst
16   antenna-2        eea3e55  GDS, antenna PASS   +0.585    0         +0.116     not read  0 (35)    not read    sram_antenna.rst
17   eco-1            a3772b3  ECO, slack FAIL     -3.207    -270.9    +0.115     not read  (35)      not read    eco_layout.rst
18   eco-4            a3772b3  ECO, slack FAIL     -0.223    -0.866    +0.116     not read  0 (35)    not read    eco_layout.rst
19   eco-9            3e4bd06  ECO, own checks     +0.552    0         +0.139     not read  0 (35)    not read    eco_layout.rst
20   eco-10           3e4bd06  ECO, slack FAIL     -0.370    -1.706    not read   not read  not read  not read    eco_layout.rst
21   signoff-6        3e4bd06  GDS, sign-off PASS  +0.552    0         +0.138     3         0 (35)    309,516     release_1_0.rst
22   signoff-eco-1    3e4bd06  ECO, sign-off PASS  +0.552    0         +0.139     not read  0 (35)    311,157     release_1_0.rst
23   signoff-7        d2fc233  release PASS        +0.552    0         +0.138     3         0 (35)    309,516     release_1_0.rst
24   signoff-eco-2    d2fc233  release PASS        +0.552    0         +0.139     not read  0 (35)    311,157     release_1_0.rst
25   gates-1          cdf5c4d  GDS, clock report   +0.395    0         +0.130     not read  not read  not read    power_1_1.rst
26   gates-2          cdf5c4d  GDS, clock report   +0.417    0         +0.132     not read  not read  not read    power_1_1.rst
27   gates-3          93c3b54  GDS, clock report   +0.881    0         +0.126     not read  not read  not read    power_1_1.rst
28   signoff-gates-1  f52efc4  GDS, sign-off FAIL  not read  not read  not read   not read  not read  not read    power_1_1.rst
29   signoff-8        9c5845c  GDS, sign-off FAIL  +0.331    0         +0.128     not read  0 (35)    307,178     power_1_1.rst
30   signoff-eco-3    9c5845c  ECO, sign-off FAIL  +0.313    0         +0.128     not read  0 (35)    308,820     power_1_1.rst
31   skew-limit       9c5845c  GDS, clock report   +0.533    0         +0.104     not read  not read  not read    power_1_1.rst
32   free-delay       9c5845c  GDS, clocks FAIL    +0.876    0         +0.129     not read  not read  not read    power_1_1.rst
33   signoff-9        5fe03b9  release PASS        +0.331    0         +0.128     not read  0 (35)    307,178     release_1_1.rst
34   signoff-eco-4    5fe03b9  release PASS        +0.313    0         +0.128     not read  0 (35)    308,820     release_1_1.rst
35   t90-base-1.1     5fe03b9  timing FAIL         -0.679    -46.78    +0.128     not read  not read  not read    grade_90mhz.rst
36   t90-eco-1.1      5fe03b9  timing FAIL         -0.697    -47.18    +0.128     not read  not read  not read    grade_90mhz.rst
37   a1               61e6680  GDS, slew FAIL      +0.145    0         +0.123     not read  not read  not read    grade_90mhz.rst
38   a2               f8b1055  GDS, clocks FAIL    +0.291    0         +0.119     not read  not read  not read    grade_90mhz.rst
39   a3               f8b1055  GDS, timing PASS    +0.291    0         +0.135     not read  not read  not read    grade_90mhz.rst
40   a4               f8b1055  GDS, timing PASS    +0.376    0         +0.138     1         not read  not read    grade_90mhz.rst
41   eco-a4           f8b1055  ECO, slew FAIL      +0.376    0         +0.138     not read  not read  not read    grade_90mhz.rst
42   signoff-10       515d543  GDS, sign-off PASS  +1.386    0         +0.138     1         0 (35)    315,626     grade_90mhz.rst
43   grade90-1        515d543  GDS, sign-off PASS  +0.376    0         +0.138     1         0 (35)    315,626     grade_90mhz.rst
44   signoff-eco-5    515d543  ECO, sign-off PASS  +1.386    0         +0.138     not read  0 (35)    317,498     grade_90mhz.rst
45   grade90-eco-1    515d543  ECO, sign-off PASS  +0.376    0         +0.138     not read  0 (35)    317,498     grade_90mhz.rst
46   signoff-11       4f11921  release PASS        +1.386    0         +0.138     1         0 (35)    315,626     release_1_2.rst
47   grade90-2        4f11921  release PASS        +0.376    0         +0.138     1         0 (35)    315,626     release_1_2.rst
48   signoff-eco-6    4f11921  release PASS        +1.386    0         +0.138     not read  0 (35)    317,498     release_1_2.rst
49   grade90-eco-2    4f11921  release PASS        +0.376    0         +0.138     not read  0 (35)    317,498     release_1_2.rst
50   t1               ee1a7cd  GDS, timing FAIL    +0.412    0         +0.112     not read  not read  not read    release_1_3.rst
51   t2               ee1a7cd  GDS, timing FAIL    -0.471    7.628     not read   not read  not read  not read    release_1_3.rst
52   t3               ee1a7cd  GDS, clocks FAIL    +0.231    0         +0.133     not read  not read  not read    release_1_3.rst
53   t4               ee1a7cd  GDS, timing PASS    +0.330    0         +0.126     not read  not read  not read    release_1_3.rst
54   e1               aa00257  ECO, timing FAIL    -5.494    2480      -0.086     not read  not read  not read    release_1_3.rst
55   t5               bd722fd  GDS, timing FAIL    -0.675    16.51     +0.117     not read  not read  not read    release_1_3.rst
56   e2               aa00257  ECO, frozen FAIL    -0.675    18.69     +0.117     not read  not read  not read    release_1_3.rst
57   t6               bd722fd  GDS, timing PASS    +0.482    0         +0.124     not read  not read  not read    release_1_3.rst
58   e3               aa00257  ECO, timing FAIL    -0.112    0.4528    +0.125     not read  not read  not read    release_1_3.rst
59   t7               7a360f8  GDS, timing PASS    +0.480    0         +0.125     not read  not read  not read    release_1_3.rst
60   e4               7a360f8  ECO, timing PASS    +0.386    0         +0.125     not read  not read  not read    release_1_3.rst
61   t8               7a360f8  GDS, antenna FAIL   not read  not read  not read   not read  2 (2231)  325,027     release_1_3.rst
62   t9               3b3b7c1  GDS, timing PASS    +0.480    0         +0.124     not read  not read  not read    release_1_3.rst
63   e5               3b3b7c1  ECO, timing PASS    +0.365    0         +0.124     not read  not read  not read    release_1_3.rst
64   signoff-12       dd40105  GDS, sign-off PASS  +1.497    0         +0.135     not read  0 (35)    325,027     release_1_3.rst
65   grade90-3        dd40105  GDS, sign-off PASS  +0.487    0         +0.135     not read  0 (35)    325,027     release_1_3.rst
66   signoff-eco-7    dd40105  ECO, sign-off PASS  +1.497    0         +0.134     not read  0 (35)    325,027     release_1_3.rst
67   grade90-eco-3    dd40105  ECO, sign-off PASS  +0.487    0         +0.134     not read  0 (35)    325,027     release_1_3.rst
68   signoff-13       dd40105  release PASS        +1.497    0         +0.135     not read  0 (35)    325,027     release_1_3.rst
69   grade90-4        dd40105  release PASS        +0.487    0         +0.135     not read  0 (35)    325,027     release_1_3.rst
70   signoff-eco-8    dd40105  release PASS        +1.497    0         +0.134     not read  0 (35)    325,027     release_1_3.rst
71   grade90-eco-4    dd40105  release PASS        +0.487    0         +0.134     not read  0 (35)    325,027     release_1_3.rst
72   t1               dc7c6cc  GDS, clocks FAIL    +0.396    0         +0.117     not read  not read  not read    release_1_4.rst
73   x2               dc7c6cc  GDS, clocks FAIL    +0.320    0         +0.119     not read  not read  not read    release_1_4.rst
74   t4               dc7c6cc  GDS, clocks FAIL    +0.486    0         +0.117     not read  not read  not read    release_1_4.rst
75   t5               dc7c6cc  GDS, clocks FAIL    +0.411    0         +0.114     not read  not read  not read    release_1_4.rst
76   t7               dc7c6cc  GDS, clocks FAIL    +0.184    0         +0.082     not read  not read  not read    release_1_4.rst
77   t8               dc7c6cc  GDS, clocks FAIL    +0.439    0         +0.120     not read  not read  not read    release_1_4.rst
78   t9               dc7c6cc  GDS, clocks FAIL    +0.484    0         +0.123     not read  not read  not read    release_1_4.rst
79   t10              dc7c6cc  GDS, clocks FAIL    +0.430    0         +0.121     not read  not read  not read    release_1_4.rst
80   t11              dc7c6cc  GDS, clocks FAIL    +0.484    0         +0.117     not read  not read  not read    release_1_4.rst
81   t12              dc7c6cc  GDS, clocks FAIL    +0.428    0         +0.110     not read  not read  not read    release_1_4.rst
82   t13              dc7c6cc  GDS, clocks FAIL    +0.484    0         +0.130     not read  not read  not read    release_1_4.rst
83   t14              dc7c6cc  GDS, clocks FAIL    +0.484    0         +0.113     not read  not read  not read    release_1_4.rst
84   t16              dc7c6cc  GDS, clocks FAIL    +0.484    0         +0.130     not read  not read  not read    release_1_4.rst
85   t17              dc7c6cc  GDS, clocks PASS    +0.485    0         +0.117     not read  not read  not read    release_1_4.rst
86   t18              dc7c6cc  GDS, clocks FAIL    +0.485    0         +0.113     not read  not read  not read    release_1_4.rst
87   f4               dc7c6cc  GDS, DRC PASS       +0.482    0         +0.114     not read  0 (35)    not read    release_1_4.rst
88   signoff-full1    dc7c6cc  GDS, sign-off FAIL  +1.492    0         +0.114     not read  6 (35)    321,929     release_1_4.rst
89   signoff-14       52b32a9  GDS, sign-off PASS  +1.492    0         +0.114     not read  0 (35)    321,929     release_1_4.rst
90   grade90-5        52b32a9  GDS, sign-off PASS  +0.482    0         +0.114     not read  0 (35)    321,929     release_1_4.rst
91   signoff-eco-9    52b32a9  ECO, sign-off PASS  +1.241    0         +0.115     not read  0 (35)    321,929     release_1_4.rst
92   grade90-eco-5    52b32a9  ECO, sign-off PASS  +0.231    0         +0.115     not read  0 (35)    321,929     release_1_4.rst
93   sova.release     c4b9691  release PASS        +1.492    0         +0.114     not read  0 (35)    321,929     release_1_4.rst
94   sova_90mhz.rel.  c4b9691  release PASS        +0.482    0         +0.114     not read  0 (35)    321,929     release_1_4.rst
95   sova_eco.rel.    c4b9691  release PASS        +1.241    0         +0.115     not read  0 (35)    321,929     release_1_4.rst
96   sova_eco_90.rel  c4b9691  release PASS        +0.231    0         +0.115     not read  0 (35)    321,929     release_1_4.rst
97   a1               dc7c6cc  ECO, timing PASS    +0.485    0         +0.113     not read  not read  not read    release_1_4.rst
98   r1               dbac8bb  ECO, timing PASS    +0.486    0         +0.114     not read  not read  not read    release_1_5.rst
99   r2               dbac8bb  ECO, timing PASS    +0.486    0         +0.106     not read  not read  not read    release_1_5.rst
100  r3               dbac8bb  ECO, timing PASS    +0.486    0         +0.103     not read  not read  not read    release_1_5.rst
101  r4               dbac8bb  ECO, timing PASS    +0.486    0         +0.113     not read  not read  not read    release_1_5.rst
102  r5               ce24ab2  ECO, timing PASS    +0.486    0         +0.110     not read  not read  not read    release_1_5.rst
103  signoff-15       bc7d40b  GDS, sign-off PASS  +1.496    0         +0.110     not read  0 (35)    323,426     release_1_5.rst
104  grade90-6        bc7d40b  GDS, sign-off PASS  +0.486    0         +0.110     not read  0 (35)    323,426     release_1_5.rst
105  signoff-eco-10   bc7d40b  ECO, sign-off PASS  +1.496    0         +0.110     not read  0 (35)    323,426     release_1_5.rst
106  grade90-eco-6    bc7d40b  ECO, sign-off PASS  +0.486    0         +0.110     not read  0 (35)    323,426     release_1_5.rst
107  sova.release     1391c8f  release PASS        +1.496    0         +0.110     not read  0 (35)    323,426     release_1_5.rst
108  sova_90mhz.rel.  1391c8f  release PASS        +0.486    0         +0.110     not read  0 (35)    323,426     release_1_5.rst
109  sova_eco.rel.    1391c8f  release PASS        +1.496    0         +0.110     not read  0 (35)    323,426     release_1_5.rst
110  sova_eco_90.rel  1391c8f  release PASS        +0.486    0         +0.110     not read  0 (35)    323,426     release_1_5.rst
111  signoff-16       a35d61b  GDS, sign-off PASS  +1.496    0         +0.110     not read  0 (35)    323,426     release_1_6.rst
112  grade90-7        a35d61b  GDS, sign-off PASS  +0.486    0         +0.110     not read  0 (35)    323,426     release_1_6.rst
113  signoff-eco-11   a35d61b  ECO, sign-off PASS  +1.496    0         +0.110     not read  0 (35)    323,426     release_1_6.rst
114  grade90-eco-7    a35d61b  ECO, sign-off PASS  +0.486    0         +0.110     not read  0 (35)    323,426     release_1_6.rst
115  sova.release     81b3bbe  release FAIL        +1.496    0         +0.110     not read  not run   323,426     release_1_6.rst
116  sova.release     81b3bbe  release PASS        +1.496    0         +0.110     not read  0 (35)    323,426     release_1_6.rst
117  sova_90mhz.rel.  81b3bbe  release PASS        +0.486    0         +0.110     not read  0 (35)    323,426     release_1_6.rst
118  sova_eco.rel.    81b3bbe  release PASS        +1.496    0         +0.110     not read  0 (35)    323,426     release_1_6.rst
119  sova_eco_90.rel  81b3bbe  release PASS        +0.486    0         +0.110     not read  0 (35)    323,426     release_1_6.rst
120  signoff-17       58a1905  GDS, sign-off PASS  +1.496    0         +0.110     not read  0 (35)    323,426     release_1_7.rst
121  grade90-8        58a1905  GDS, sign-off PASS  +0.486    0         +0.110     not read  0 (35)    323,426     release_1_7.rst
122  signoff-eco-12   58a1905  ECO, sign-off PASS  +1.496    0         +0.110     not read  0 (35)    323,426     release_1_7.rst
123  grade90-eco-8    58a1905  ECO, sign-off PASS  +0.486    0         +0.110     not read  0 (35)    323,426     release_1_7.rst
124  sova.release     b34ca0c  release PASS        +1.496    0         +0.110     not read  0 (35)    323,426     release_1_7.rst
125  sova_90mhz.rel.  b34ca0c  release PASS        +0.486    0         +0.110     not read  0 (35)    323,426     release_1_7.rst
126  sova_eco.rel.    b34ca0c  release PASS        +1.496    0         +0.110     not read  0 (35)    323,426     release_1_7.rst
127  sova_eco_90.rel  b34ca0c  release PASS        +0.486    0         +0.110     not read  0 (35)    323,426     release_1_7.rst
===  ===============  =======  ==================  ========  ========  =========  ========  ========  ==========  =================

2 Open items
============

After release 1.7 the locked Test cases README was renewed. Commit
4002edd takes it unchanged, and b0ec650 describes the shift and reset
case in its own folder, as that README asks of a folder with a README of
its own. Both change documents alone, so no layout or full sign-off run
was made for them. ``signoff run --only lock`` passed at b0ec650 on all
four configurations (3, 3, 2 and 2 items), and the same check of ``sova``
at 8400d81 failed on ``tests/cases/README.rst`` alone (1 of 102 locked
files changed). The ECO patch applies to the new text at an offset of
two lines. CI (``.ci/run`` on a clean clone, HOME empty) passed 29 steps
and failed none at b0ec650 in 17.0 minutes. The first weakness of release
1.7's record, section 6, is closed by these commits, and the others stand.

Release 1.7 was signed off in runs signoff-17, grade90-8, signoff-eco-12
and grade90-eco-8, and released in runs 124 to 127 (``release_1_7.rst``),
with the layouts and figures of release 1.5: both revisions at both
grades with the lock check passed. It corrects three statements of the
documents and keeps the shift and reset case's inputs under
``tests/cases``. Every project check passed, and ``signoff/pending`` is
empty. Open weaknesses are listed in that record, section 6.

Release 1.6 was signed off in runs signoff-16, grade90-7, signoff-eco-11
and grade90-eco-7, and released in runs 116 to 119 (``release_1_6.rst``),
with the layouts and figures of
release 1.5: both revisions at both grades with the lock check passed,
every functional assertion resting from a scan shift to the next core
reset, and the ECO's frozen check excusing exactly the four renamed
spares. Every project check passed, and ``signoff/pending`` is empty.
Open weaknesses are listed in that record, section 6.

Release 1.5 was signed off in runs signoff-15, grade90-6, signoff-eco-10
and grade90-eco-6, and released in runs 107 to 110 (``release_1_5.rst``):
both revisions at both grades with the lock check passed, the clamp's
reserve held by 1.507 ns at 11.11 ns, and every clock figure with at
least 24% of its bound. Every project check passed, and
``signoff/pending`` is empty. Open weaknesses are listed in that record,
section 8.

Release 1.4 was signed off in runs signoff-14, grade90-5, signoff-eco-9
and grade90-eco-5, and released in runs 93 to 96 (``release_1_4.rst``):
both revisions at both grades, with the clock tree within the new skew
bounds at every corner. Every project check passed, and
``signoff/pending`` is empty. The clamp's reserve at 11.11 ns stays open,
missed by 0.269 ns (section 6 of that record, with trial a1, which kept
it); the gated-less-free mean and the skew at ff hold with 3 and 8 ps to
spare.

Release 1.3 was signed off in runs signoff-13, grade90-4,
signoff-eco-8 and grade90-eco-4 (``release_1_3.rst``): both
revisions at both grades, the ECO revision built from the base's spares
in metal only and passing sign-off's frozen check with base layers kept.
Every project check passed, and ``signoff/pending`` is empty. Open
weaknesses are listed in that record, section 8: the clamp's reserve
misses by 0.001 ns at 11.11 ns, and the utilization at first placement
reads 44.55% against 44.89% in release 1.2.

Release 1.2 was signed off in runs signoff-11, grade90-2, signoff-eco-6
and grade90-eco-2 (``release_1_2.rst``): both revisions at both grades,
with every project check passed and ``signoff/pending`` empty. The clock
plan's bound on the gated registers' mean latency, which release 1.1
missed, holds (-0.015 ns at ss), after a fourth approach
(``grade_90mhz.rst``, section 2). The figures of all four configurations
stand in ``runs/signoff.csv``. Release 1.1 was signed off in runs
signoff-9 and signoff-eco-4 (``release_1_1.rst``) and release 1.0 in runs
signoff-7 and signoff-eco-2 (``release_1_0.rst``).

The mutant survivors and their answers are in mutants.rst, and the cell
counts by unit with the choice of reliability depth in synthesis.rst.
