..
   ==========================================================================
   18_top_shift_tap.rst : top rebuilt with the shift generator on a tap
   ==========================================================================

==========================================================
Run 18: brivel_gpe with the shift generator on a clock tap
==========================================================

The top of ``c471528`` built from synthesis with ``make top-final
THREADS=10`` on the partition of run 17, merged with run 17's GDS and
judged with ``signoff run signoff/brivel_gpe.toml --record -j 8``. The
build took 65 minutes, detailed routing 2,103 s of it. Figures that touch
the SRAMs are estimates.

Cause and fix
=============

* Shift drop. The spine's top row ends on the partitions' halo at
  68.04 um, and the VSS rail on its upper edge met no M5 strap: the VSS
  straps stopped at 67.52 um, because a via at 68.04 um would reach into
  the halo, while the VDD straps covered their rail at 67.77 um. Fed only
  from the channels along 18 nm M1 and M2 rails, that rail read 398 mV
  (VSS 56.9%) at ``clkpad_109`` in run 16. The row is now left out, and
  every spine rail meets its straps.
* Shift generator. Its ten registers sat on the root net ``clk`` ahead of
  the tree, so ``shift_a_out`` left a register clocked about 750 ps before
  the other core registers. They now hang on a tap of their own, padded in
  the functional balance like the phase taps, and ``shift_a_out`` is timed
  from the mean arrival in all four modes.

Implementation
==============

====================  =============  =============  =============
Figure                run 16         run 18         stage
====================  =============  =============  =============
setup WNS, SS         -49.4 ps       -73.1 ps       placement
setup WNS, SS         -238.2 ps      -277.0 ps      tree repair
hold, FF              +14.8 ps       +14.7 ps       tree repair
setup WNS, SS         -356.0 ps      -372.1 ps      global route
hold, FF              +15.0 ps       +15.0 ps       global route
overflow              0              0              global route
router markers        0              0              detailed route
hold buffers          7.8%           8.7%           ``check_final.tcl``
SLVT share            18.7%          20.9%          ``check_final.tcl``
====================  =============  =============  =============

The flow times the scan enable free in func, and its worst setup paths at
the tree and route stages run from ``scan_in`` ports into scan inputs of
fabric registers, which sign-off does not time in func.

The tree stage balanced 8 phase taps, the shift generator's tap and 6
partition clock pins within 23.9 ps at SS (998.0 to 1,021.9 ps) with 283
pads. In shift, 32 pads in front of the fabric mux bring the fabric
registers to 7.2 ps short of phase A's 2,118.1 ps. ``check_final.tcl``
passes: 16 chains of 143 to 191 flops, balanced per phase, channels 12.0 um.

The picture ``brivel_gpe_placed.png`` beside this record showed this run's
placed top (``make top-image``). The spine's cells crowd below the
channel between ``u_pipe2`` and ``u_pipe3``, where the command and
read-back logic and the tree's pads sit.

Sign-off
========

The whole run ended after 7,544 s, with the own checks below and a
second run of the partition beside it and no routing job (run 15's was
killed for memory during its routing check)::

   PASS  lock, size, structure, equiv, design, rtl, coverage, bench, gatesim,
         mutants, placement, grid, parasitics, corners, power, macros, lvs,
         constrained, exceptions
   OPEN  drc          M4.W.3: 274 markers inside u_pipe1, west edge of u_front.g_bank[1]
   OPEN  slack        53 of 72 items passed
   OPEN  electrical   slew: 72 pins over at SS; worst wire18789/A 0.4968 ns
   OPEN  ir           drop/VDD: 5.8717 %, 41.1 mV at u_pipe0; drop/VSS: 5.7784 % at u_pipe1
   OPEN  clocks       port_skew/func/SS/core_clk: 0.089493 ns, pipe5_verdict_data[14] at 0.8145, mean 0.904
   OPEN  levels       gpe_pipe: build/signoff/gpe_pipe/report.json says OPEN
   FAIL  crossings    other/u_ahb_slave.snapshot_q: request_addr: matches no crossing
   FAIL  routing, sdc, goals, record: nothing fails under the pending row: remove the row
   SIGNOFF FAIL brivel_gpe (not signed off): 19 passed

The four stale rows were removed: routing, goals and record pass, and sdc
passes now that ``shift_a_out`` counts from the mean arrival. The
crossing entry for the chain tails named ``request_addr``, which ended a
chain on run 15 and no longer does, so it was narrowed to
``u_ahb_slave.snapshot_q``; ``signoff run --only crossings`` then passes
16 of 16 items on this layout.

===========================  ===================  ====================
Item                         run 15               run 18
===========================  ===================  ====================
setup, SS, func              -317.7 ps            -270.8 ps
hold, FF, func               -72.5 ps             -62.4 ps
setup, SS, capture           met                  -461.3 ps (scan_en)
DRC markers, judged rules    531                  274
shift generator tree         none                 on its own tap
core_clk port skew, SS       753.8 ps             89.5 ps
slew over 0.32 ns, SS        72 pins, 0.419 ns    72 pins, 0.497 ns
drop at the workload         not computed         VDD 5.87%, VSS 5.78%
===========================  ===================  ====================

The worst setup and hold paths in func both end in the slices' data
enables: the ready from the far partition (setup) and the ready from the
port next to the verdict slice (hold) reach every data bit through the
skid buffer's load enables. The worst slew is on phase A's trunk, where
one segment of the tree builder's repeaters runs about 150 um. The drop
at the workload peaks inside the partitions, which draw 94 mW each, of it
90 mW of SRAM power at the specification's figure, through the M7 straps
over them. The capture misses run on ``scan_en``, whose buffer chain the
flow leaves untimed.

Own checks
==========

=======================  ====================================================
Script                   Result
=======================  ====================================================
``sim_top_netlist.py``   pass in 565 s: 208 chains, BIST of six pipes clean
                         and with the pipe 3 macro 9 defect
``flat_timing.tcl``      fails, below
``ir_shift.tcl``         fails: VDD 2.34%, VSS 6.31% against 2.0%, 91.9 mW
=======================  ====================================================

The shift drop (``make ir-shift-top``) confirms the cause of run 16's
VSS figure and leaves two smaller misses::

   drop_VDD  FAIL 2.3429% (limit 2.0%), 16.400 mV, worst pin at _17891_ (460.9710, 62.9100)
   drop_VSS  FAIL 6.3143% (limit 2.0%), 44.200 mV, worst pin at clkbuf_leaf_4_clk_group_c_tap0 (12.1500, 311.0400)

==========  =============  =============
Rail        run 16         run 18
==========  =============  =============
VDD         2.27%          2.34%
VSS         56.9%          6.31%
==========  =============  =============

The VDD peak lies in the crowd of spine cells below the channel between
``u_pipe2`` and ``u_pipe3``. The VSS peak is a clock leaf at the
corridor's northwest corner, 14 um above the end of the VSS bump straps
on M9 (297.1 um, against 307.1 um for VDD). Neither cause has been read
further.

Flat timing of the final hierarchy (``make -j2 flat-timing``):

=========  ==========  ====================  ==============================================
Corner     Mode        Check                 Result
=========  ==========  ====================  ==============================================
SS         func        setup                 -210.8 ps, u_pipe5 desc_ready to
                                             u_desc_slice5.skid_data_q[4], 577 endpoints
SS         func        hold                  -32.2 ps, scan_in[91] to a partition scan input
FF         func        hold                  -83.1 ps, pipe1_verdict_ready to
                                             u_verdict_slice1.skid_data_q[11], 842 endpoints
SS         shift       setup                 +222.4 ps
SS         shift       hold                  -88.8 ps, fabric holdoff_q[1] to core_result[1] SI
FF         shift       hold                  -72.0 ps, request_data[17] to cmd_core partial_q SI
SS         capture     setup                 -187.9 ps, scan_en to desc_data[60] SE
SS         func        core_clk spread       297.3 ps (814.5 to 1,111.8 ps, the latter the
                                             shift generator's falling-edge register)
FF         func        core_clk spread       138.7 ps
SS         shift       phase spread          shift_a 107.3, shift_b 81.9, shift_c 133.9 ps
FF         shift       phase spread          shift_a 122.3, shift_b 100.5, shift_c 80.4 ps
=========  ==========  ====================  ==============================================

Against run 16, func setup is 24.5 ps better, the shift generator no
longer spreads core_clk over 924 ps, and the phase spreads fell by 10 to
40 ps. The worst func setup path is the ready from the far partition into
the descriptor slice's data enables, as in run 16. Capture setup on
``scan_en`` into the descriptor slices' scan enables (run 16: +93.3 ps) is
new in this run, and its cause has not been read.
