..
   ==========================================================================
   10_pipe_signoff.rst : partition with scan enable repair and denser straps
   ==========================================================================

====================================================
Run 10: gpe_pipe with scan_en repair, whole sign-off
====================================================

The partition rebuilt from synthesis with ``make final publish views
THREADS=10`` and signed off with ``signoff run signoff/gpe_pipe.toml -j 6
--record``. Figures that touch the SRAMs rest on their typical-only views
and the specification's SRAM power, so they are estimates. The flow's
sources are those of ``10ba66d`` with the partition changes below, which
were committed with run 12.

What changed since run 09
=========================

* After the tree, ``scan_en`` stays free with a setup false path from it,
  so hold repair covers its paths into the SE pins. Run 09 held it at 0.
* After the tree, each chain end may be swapped for a flop near the end
  whose clock arrival is nearer the mean, against the port register skew
  limit.
* The M5 straps tighten from a 5.4 um to a 4.32 um pitch, against the VSS
  drop of run 09.

Detailed routing took 48 minutes at ten threads (70 in run 09).

Verdict
=======

::

   FAIL  slack    nothing fails under the pending row gpe_pipe:slack: remove the row
   FAIL  routing  rules/Metal_Spacing/M3: 1 ... VSS and net7170 at 101.889 30.216 um
   OPEN  clocks   port_skew/func/SS/core_clk: 0.050049 ns (at most 0.05),
                  u_counter.held[0]$_DFF_P_/CLK at 0.276, mean 0.2259; 1 of 417
   OPEN  ir       drop/VDD: 0.53429 % (at most 0.4), 3.74 mV at clkbuf_macro_7 (79.164, 76.41)
                  drop/VSS: 0.563 % (at most 0.4), 3.94 mV at clkbuf_macro_5 (79.164, 42.66)
   SIGNOFF FAIL gpe_pipe (not signed off): 24 passed; failed: routing, slack; open: ir, clocks

=========================  ==============  ==============
Figure                     run 09          run 10
=========================  ==============  ==============
setup slack, SS            +0.08 ps        +13.4 ps
hold slack, FF             -2.9 ps         +0.25 ps
port register skew         53.4 ps         50.05 ps
static drop, VDD           within 0.4%     0.534%
static drop, VSS           0.435%          0.563%
router markers at the end  0               1 (M3)
power at the workload      94.1 mW         94.1 mW
=========================  ==============  ==============

Diagnosis
=========

* The capture-mode hold miss is gone: the slack row fails only because
  nothing is left under its pending entry.
* The drop no longer peaks in the logic band. It peaks at two of the SRAM
  clock buffers, which draw the highest current density in the block and
  sit 3 um of M1 and M2 rail from the nearest M5 strap. Only 46
  instances on VSS and 42 on VDD lie above 2.8 mV, all beside them.
* The chain end chosen for ``scan_out[8]`` lay 8 ps from the mean of the
  flow's own register set at the tree stage, but sign-off counts from the
  mean of all registers, where it lay 50 ps late. The choice must use the
  constraints' mean, ``mean_clock_arrival``.
* The detailed router kept one M3 spacing marker between a VSS via pad and
  a signal for its last passes and stopped at the iteration limit. A
  reroute of that net alone on the routed database was tried and stopped
  after 16 minutes in its first pass, as it rerouted the whole block.

Run 12 takes these up.
