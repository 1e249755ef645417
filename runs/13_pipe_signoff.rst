..
   ==========================================================================
   13_pipe_signoff.rst : partition sign-off with every check met
   ==========================================================================

===============================================
Run 13: gpe_pipe sign-off with every check met
===============================================

The partition of ``742605e`` rebuilt from global placement with ``make
final publish views THREADS=9`` and signed off with ``signoff run
signoff/gpe_pipe.toml --record``. Figures that touch the SRAMs rest on
their typical-only views and the specification's SRAM power, so they are
estimates.

What changed since run 10
=========================

* Chain ends are chosen after the tree by the constraints' mean clock
  arrival, and only a scan_out path that drives nothing else is moved:
  35 of 64 ends moved, and the tails of chains 13, 20 and 25 stay.
* The SRAM clock buffers sit under the next M5 strap outward.

Detailed routing ended with no marker after 12 passes.

Verdict
=======

The first sign-off run passed every check and failed only on the three
pending rows of run 10, under which nothing failed any longer::

   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   FAIL  slack        fail pending/*: nothing fails under the pending row gpe_pipe:slack: remove the row
   FAIL  clocks       fail pending/*: nothing fails under the pending row gpe_pipe:clocks: remove the row
   FAIL  ir           fail pending/*: nothing fails under the pending row gpe_pipe:ir: remove the row
   SIGNOFF FAIL gpe_pipe (not signed off): 25 passed; failed: ir, slack, clocks

The rows were removed and the command run again with ``-j 12
--record``, which gives::

   PASS  clocks       20 of 20 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS gpe_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ==============  ==============
Figure                     run 10          run 13
=========================  ==============  ==============
setup slack, SS            +13.4 ps        +18.9 ps
hold slack, FF             +0.25 ps        +2.5 ps
port register skew         50.05 ps        48.6 ps
clock skew                 n/a             74.7 ps
static drop, worst rail    0.563%          0.296% (2.07 mV)
router markers at the end  1 (M3)          0
power at the workload      94.1 mW         94.1 mW, 90.3 mW of it SRAM
utilization                53.0%           53.1%
=========================  ==============  ==============

Own checks
==========

The project's own scripts on the final database and netlist:

=======================  ====================================================
Script                   Result
=======================  ====================================================
``check_final.tcl``      pass: 2,771 hold buffers, 9.3% of cell area; SLVT
                         0.2%; utilization 52.7%; 32 chains of 71 to 72
``sim_netlist.py``       pass: 32 chains shifted, BIST of 15 macros each with
                         one defect found at its index (320 s)
``ir_shift.tcl``         pass: VDD 0.119%, VSS 0.161% against 0.4%, 4.07 mW
``flat_timing.tcl``      pass on the partition alone, every mode: setup
                         +18.9 ps at SS, hold +2.5 ps at FF, skew 74.7 ps at
                         SS and 63.2 ps at FF against 100 ps
=======================  ====================================================

The flat timing of the whole hierarchy waits for the routed top.
