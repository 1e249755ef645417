..
   ==========================================================================
   24_top_slice_reach.rst : top rebuilt on run 23's partition
   ==========================================================================

==========================================================
Run 24: brivel_gpe on run 23's partition, slices in reach
==========================================================

The top of ``9c65b64`` (flow of ``9e93c8a``), built from synthesis with
``make THREADS=8 top-publish`` on run 23's partition, and judged with
``signoff run signoff/brivel_gpe.toml --record -j 8``. Nothing else ran
beside the sign-off but the own checks named below. Figures that touch
the SRAMs rest on their typical-only views and the specification's SRAM
power, so they are estimates.

Cause and fix
=============

The top flow has these changes since run 21. The first three were run
only to the tree stage in the last record.

* TAP clock leaves more than 30 um from their registers move onto them
  (``2d9c08d``), for run 21's 61.7 ps clock slew at the scan_mode
  register.
* The 88 phase A flops lead the two fabric chains, so phase A has ten
  chains of 144 and 145 flops, and each chain is entered from its scan
  input pin (``3346e51``), for run 21's chain balance miss and its
  -212.1 ps from ``scan_in[200]``.
* The slice registers are set out sorted by name (``1f6ecb2``), so the
  floorplan repeats.
* Slices in reach (``9e93c8a``). In run 21 the wire of about 790 um from
  ``u_desc_slice5`` to ``u_pipe5`` missed setup by 148.8 ps. The wire from
  a slice to its partition has the cycle less the slice's clock to output
  and output mux, about 520 ps at SS, while a port's wire to its slice
  has the 550 ps of the port budget. A slice whose partition lies more
  than 500 um from its end of the corridor now stands 500 um from that
  partition's edge: descriptor slices 4 and 5 at x 142.8 and 300.8 um,
  verdict slices 0 and 1 ending at x 656.8 and 814.8 um. The picture
  ``brivel_gpe_placed.png`` beside this record shows them
  (``make top-image``).
* The partition is run 23's, which signs off.

Before the top was built on run 23's views, the same flow ran on run
22's views to global route in a scratch build (THREADS=6 to the tree
stage, 8 from there). Its figures matched this run's to the tree stage,
and it was the ground for taking the slice change.

Flow figures
============

The flow's own figures at SS in func, with the scan enable free.

===========================  =============  =============
Figure                       run 21         run 24
===========================  =============  =============
placed setup WNS             -18.7 ps       +0.3 ps
tree stage setup WNS         -284.0 ps      -83.0 ps
tree stage setup TNS         n/a            -596.4 ps
global route overflow        0              0
global route setup WNS       -378.5 ps      -203.4 ps
global route setup TNS       -14,278 ps     -8,392 ps
hold at FF, global route     +10.0 ps       +5.0 ps
hold buffers                 8.5%           9.6% (4,650)
detailed route               0 markers      0 markers, 2,940 s
===========================  =============  =============

On run 22's views the same flow without the slice change gave -141.2 ps
and a TNS of -33,803 ps at the tree stage. The worst path at global route
is now ``pipe2_desc_data[24]`` into ``u_desc_slice2``, which stayed at the
west end: its input wire carries nine hold buffers from the hold repairs,
which take about 520 ps at SS with their wires.

Sign-off
========

The whole run took 10,100 s at ``-j 8``. Its verdict line reads ``SIGNOFF
FAIL brivel_gpe (not signed off): 25 passed; failed: levels; open: slack,
clocks, electrical``. Levels failed only on its stale pending row, since
the partition of run 23 signs off. The row was removed, and ``--only
levels`` in a folder of its own then passed (1 of 1 items). With the row
gone, the whole run stands at open on slack, clocks and electrical::

   PASS  drc          3 of 3 items passed (615 of 3,072 windows)
   PASS  lvs, equiv, grid, macros, placement, power, parasitics, corners,
         crossings, constrained, exceptions, sdc, gatesim, mutants,
         coverage, routing, goals
   PASS  ir           VDD 1.72% at u_pipe0, VSS 1.82% at u_pipe3
   OPEN  slack        setup/func/SS -227.8 ps, pipe2_desc_data[24] into u_desc_slice2, 613 endpoints;
                      hold/func/SS -29.1 ps, scan_in[195] into u_cmd_core.rsp_data_q[357] SI, 92 endpoints;
                      hold/func/FF -21.4 ps, scan_in[97] into u_pipe3/scan_in[1], 115 endpoints;
                      hold/shift/SS -7.8 ps, pipe_en[0] into u_cmd_fabric.u_pipe_en_sync.meta_q[0]
   OPEN  clocks       port_skew/func/SS/core_clk 71.4 ps (557 of 1,738 over)
   OPEN  electrical   slew/func/SS: 80 pins over; worst wire3242/A 0.4135 ns
   FAIL  levels       stale pending row only; --only levels passes

===========================  =============  =============
Figure                       run 21         run 24
===========================  =============  =============
setup, func, SS              -212.1 ps      -227.8 ps
endpoints missing setup      140            613
hold, func, FF               -56.4 ps       -21.4 ps
hold, func, SS               -31.9 ps       -29.1 ps
hold, shift, worst corner    -3.7 ps (FF)   -7.8 ps (SS)
slew, pins over 0.32 ns      58             80
port register skew, SS       80.2 ps        71.4 ps
clock pin slew, TT           61.7 ps        within limit
IR drop, workload            1.72% / 1.82%  1.72% / 1.82%
power, workload, TT          n/a            576.2 mW
top cell area                3,774 um2      3,548 um2
===========================  =============  =============

The read pointer path into ``u_pipe5`` and the fabric chain heads, run
21's worst, no longer miss. The worst setup is now the descriptor inputs
of the four slices that stay at the west end. On the worst path,
``u_desc_slice2.entry1_q[24]`` is clocked at 848.5 ps at SS, 100 ps
before the register that the input budget counts from (948.5 ps). Its
input wire also carries the hold repairs' buffers (nine on that path in
global route's report, about 520 ps at SS there). So the port register
skew sets this setup miss. The hold misses in func are on scan inputs,
and whether they follow the same skew was not read. The slew misses are
all at inputs of the repair's wire buffers on long nets, 80 against run
21's 58.

Own checks
==========

=======================  ====================================================
Script                   Result
=======================  ====================================================
``check_final.tcl``      pass: hold buffers 9.6% (4,650, 339.0 um2), SLVT
                         8.4%, 16 chains of 144 to 194 flops, phases A, B
                         and C balanced, channels 12.0 um
``sim_top_netlist.py``   pass in 275 s: 208 chains, BIST of six pipes clean
                         and with the pipe 3 counter macro 2 defect
``sim_reset.sh``         pass: no control output unknown after reset at
                         either level
``flat_timing.tcl``      fails: func setup -228.0 ps at SS, func hold -32.0
                         ps at SS and -24.1 ps at FF, shift hold -7.8 ps at
                         SS; core_clk spread 300.3 ps at SS, 86.3 ps at FF
``ir_shift.tcl``         fails: VDD 3.06% at wire2775, VSS 3.27% at wire2743,
                         both at x 641, y 102 um in the channel between
                         u_pipe3 and u_pipe4, against 2.0%; 97.1 mW in
                         shift (run 21: 2.77% and 3.36%)
=======================  ====================================================
