..
   ==========================================================================
   06_pipe_scan_chains.rst : partition clock tree with the scan chains
   ==========================================================================

=====================================================
Run 06: gpe_pipe clock tree with stitched scan chains
=====================================================

Commit ``6995f57``, S = 5, ``make global-route THREADS=4``. The run stopped
in the clock tree stage. Figures are the flow's own reports at SS and FF,
on the typical-only SRAM views, so they are estimates.

What changed
============

The 2,299 scan flops are stitched after global placement into 32 chains
of 71 to 72 flops (``flow/lib/scan.tcl``), and the hold repair margin rose
from 5 to 15 ps.

What the tools said
===================

The tree, before repair (``reports/4_1_cts.clock.rpt``)::

   setup_ss     -51.7 ps worst,     -51.7 ps total,     1 endpoints
   hold_ss      -89.8 ps worst,   -4885.5 ps total,   204 endpoints
   hold_ff      -67.3 ps worst,   -5722.6 ps total,   397 endpoints

The worst hold endpoints at FF are scan inputs, such as
``rsp_data[19]$_DFFE_PP_/SI`` at -67.3 ps and
``counter_length[3]$_DFF_P_/SI`` at -61.2 ps. The repair then stopped::

   [INFO RSZ-0046] Found 1796 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1700 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
=========

Each chain hop runs from one flop's QN straight to the next flop's SI,
with little wire between neighbours on the serpentine, so it has almost
no delay against the spread of register clock arrivals (123 to 164 ps at
FF). With a 15 ps margin, 1,796 endpoints need delay, and the budget of
10% of cell area runs out. Run 04, without chains and with a 5 ps margin,
needed 926 buffers.

What follows
============

Not run yet: measure the SI hold requirement against the arrival spread,
order each chain so that a hop crosses the clock tree's leaf clusters less
often, and let hold repair use larger delay cells, then take the partition
on to routing.
