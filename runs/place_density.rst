..
   ----------------------------------------------------------------------
   place_density.rst
   Placement density against global routing overflow
   ----------------------------------------------------------------------

=========================
Trial place-density
=========================

1 Trial
=======

Global routing of signoff-2 overflowed at the south-west corner of
survivor bank 0 at a placement density of 0.60. The layout was rebuilt
from global placement at three lower densities, with all else unchanged,
and each was judged at global routing and by the flow's final timing
report. Each build took about 65 seconds on 8 threads.

2 Results
=========

The overflow and the flow's slack at each density are listed below. The
overflow is the excess over the adjusted capacity after the last
incremental route, and the slack is the flow's estimate at the slow
corner, not sign-off's. The slack at 0.60 was read on the layout of
signoff-1.

=========  ====================  ======================  ===========
Density    Overflow (tracks)     Tightest area           Worst slack
=========  ====================  ======================  ===========
0.60       21 on 19 edges        109% at (883, 1228)     +0.25 ns
0.55       4 on 4 edges          113% at (952, 1256)     +0.85 ns
0.50       1 on 1 edge           102% at (1546, 524)     +0.50 ns
0.45       0                     96% at (856, 1601)      +0.37 ns
=========  ====================  ======================  ===========

3 Decision
==========

The flow now places at 0.45, the only density with no overflow. The
floorplan check still reads 44.53% on the L core, since the density
spreads the cells and does not change their area. Sign-off's setup slack
rose from +0.385 to +0.494 ns (signoff-3). The slack of the other
densities rests on one placement seed each and was not compared over
several draws.
