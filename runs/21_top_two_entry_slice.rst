..
   ==========================================================================
   21_top_two_entry_slice.rst : top routed on the two-entry slice
   ==========================================================================

==================================================
Run 21: brivel_gpe on the two-entry slice, routed
==================================================

The top of ``e87253b`` (flow of ``a0f7ad0``) built from synthesis with
``make top-final THREADS=10`` and ``make top-publish`` on run 20's
partition, and judged with ``signoff run signoff/brivel_gpe.toml --record
-j 12``. Figures that touch the SRAMs rest on their typical-only views and
the specification's SRAM power, so they are estimates.

Cause and fix
=============

Each change answers a miss of run 18's sign-off or run 19's stop.

* Pins three tracks apart (``781b6aa``). At two tracks the pin placer
  packed the 780 descriptor pins into 40 um of the west edge, and run 19's
  global route overflowed behind them. This run's first global route
  ended with no overflow.
* Scan enable tree (``b034d37``). Fanout repair had strung the scan
  enable's 2,600 loads on one chain of some thirty buffers (capture setup
  -461.3 ps in run 18). Placement now removes those buffers and builds a
  tree of groups of 24 under groups of 8 (146 buffers).
* Shift hold session (``6fb7038``). Run 18 missed shift hold by up to
  88.8 ps. A fourth tree-stage session repairs hold under the shift
  constraints. Its worst paths before repair were core to fabric
  register paths (-80.1 ps at the tree stage's estimate).
* Fabric registers in chains of their own (``e292a45``), so that the
  fabric mux's early tree no longer feeds phase A registers' scan inputs.
* Slew margin 30% and hold margin 10 ps (``00b5b0a``, ``a0f7ad0``).
* A stronger top grid (``be8da84``): M7 straps on a 1.8 um pitch, M8 of
  2.0 um on 6.0 um, and M8 over four partitions leaning to the rail of
  the further bump column. A reduced IR case read 1.72% and 1.82%
  against run 18's 5.87% and 5.78%.
* The partition's M4 via plates trimmed (run 20), for run 18's 274
  M4.W.3 markers.

Flow figures
============

The flow's own figures at SS in func, with the scan enable free, so its
worst paths run into scan inputs and are not sign-off figures.

===========================  =============  =============
Figure                       run 18         run 21
===========================  =============  =============
placed setup WNS             -73.1 ps       -18.7 ps
tree stage setup WNS         -277.0 ps      -284.0 ps
global route overflow        0              0
global route setup WNS       -372.1 ps      -378.5 ps
hold at FF, global route     +15.0 ps       +10.0 ps
hold buffers                 8.7%           8.5%
detailed route               0 markers      0 markers, 2,684 s
===========================  =============  =============

Sign-off
========

The whole run was ended by the out-of-memory killer after 7,600 s,
because the top's own shift IR run was started beside it. By then 26
checks had reported. Routing, levels and goals were run again alone
with ``--only``. Routing passes (6 of 6 items, 2,873 s), levels is open
on the partition's run 20, and goals stopped with an error because an
``--only`` run measures no bench figure. The run's figures were not
recorded.

::

   PASS  drc          (only the stale pending row failed; 615 of 3,072 windows)
   PASS  lvs, equiv, grid, macros, placement, power, parasitics, corners,
         crossings, constrained, exceptions, sdc, gatesim, mutants, coverage
   PASS  ir           VDD 1.72% at u_pipe0, VSS 1.82% at u_pipe3 (only the stale pending row failed)
   OPEN  slack        setup/func/SS -212.1 ps, scan_in[200] to request_data[19] SI;
                      hold/func/FF -56.4 ps, pipe3_desc_data[8] into u_desc_slice3, 509 endpoints
   OPEN  electrical   slew/func/SS: 58 pins over; worst wire3237/A 0.4239 ns
   OPEN  clocks       port_skew/func/SS/core_clk 80.2 ps; slew/func/TT 61.7 ps at scan_mode

===========================  =============  =============
Figure                       run 18         run 21
===========================  =============  =============
setup, func, SS              -270.8 ps      -212.1 ps
setup, capture, SS           -461.3 ps      +155.2 ps
hold, func, FF               -62.4 ps       -56.4 ps
hold, shift, FF              -72.0 ps       -3.7 ps
slew, pins over 0.32 ns      72             58
port register skew, SS       89.5 ps        80.2 ps
IR drop, workload            5.87% / 5.78%  1.72% / 1.82%
DRC markers judged           274            0
===========================  =============  =============

The worst func setup paths are new. The fabric chains' heads lie far
from ``scan_in[200]`` and ``scan_in[201]``, which sign-off times in func
with 100 ps outside. Next come the two-entry slice's read pointer, which
selects all 108 output muxes, and the 850 um corridor to ``u_pipe5``
(-148.8 ps). The descriptor input hold miss at FF follows the port
register skew: the slice areas' taps were balanced at SS on placement
estimates of 700 to 800 um trunks and spread after routing.

Own checks
==========

=======================  ====================================================
Script                   Result
=======================  ====================================================
``check_final.tcl``      fails on chain balance: phase A holds 8 chains of
                         155 and the 2 fabric chains of 101; hold buffers
                         8.5%, SLVT 16.7%, chains within 200, channels 12.0
                         um pass
``sim_top_netlist.py``   pass in 428 s: 208 chains, BIST of six pipes clean
                         and with the pipe 3 counter macro 2 defect
``flat_timing.tcl``      fails: func setup -201.9 ps at SS, func hold -73.3
                         ps at FF, shift hold -13.7 ps at FF; core_clk
                         spread 296.0 ps at SS
``ir_shift.tcl``         fails: VDD 2.77%, VSS 3.36% against 2.0% (run 18:
                         2.34% and 6.31%)
=======================  ====================================================

The placed picture ``runs/brivel_gpe_placed.png`` showed this run's
placement until run 24 replaced it.
