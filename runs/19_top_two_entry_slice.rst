..
   ==========================================================================
   19_top_two_entry_slice.rst : top rebuilt on the two-entry slice, stopped
   ==========================================================================

=====================================================
Run 19: brivel_gpe on the two-entry slice, not routed
=====================================================

The top of ``e711f7d`` built with ``make top-final THREADS=12`` on run
17's partition, to see what the two-entry register slice (``6465f1e``)
does to run 18's worst paths. The run stopped in its global route stage,
so it reached no sign-off and no flat timing.

Result
======

===========================  =============  =============
Figure                       run 18         run 19
===========================  =============  =============
placed setup WNS, SS         -73.1 ps       -0.7 ps
placed setup TNS, SS         -11,265 ps     -0.7 ps
tree stage setup WNS, SS     -277.0 ps      -328.2 ps
tree stage hold, FF          +14.7 ps       +15.0 ps
hold buffers, tree stage     8.1%           9.6%
global route overflow        0              60
===========================  =============  =============

At placement the descriptor paths no longer lead: the worst path runs
from ``u_pipe0`` to ``test_status[1]``. The tree stage figure is the
flow's, with the scan enable free in func, and its worst paths run into
scan inputs as in run 18.

The first global route ended with 60 overflowed edges (35 on M4, 13 on
M6, 10 on M2), where run 18 had none. After the setup and hold repair the
incremental reroute stopped the stage::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion map and the repair's changes were not read in this
session. The run's databases up to the tree stage are in the build
folder only; the published top is still run 18's.
