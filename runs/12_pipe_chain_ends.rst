..
   ==========================================================================
   12_pipe_chain_ends.rst : partition with chain ends moved, stopped
   ==========================================================================

==================================================
Run 12: gpe_pipe chain ends and SRAM clock buffers
==================================================

The partition of ``ab9e4c3`` rebuilt from its clock tree with ``make final
publish views THREADS=7`` and signed off with ``signoff run
signoff/gpe_pipe.toml -j 6 --record``. Figures that touch the SRAMs are
estimates.

What changed since run 10
=========================

* Each chain end is swapped for the flop nearest the constraints' mean
  clock arrival (``mean_clock_arrival``) among the chain's last or first
  32 flops, where that gains more than 2 ps: 38 of 64 ends moved.
* The SRAM clock buffers sit under the next M5 strap outward from their
  macro.

Detailed routing ended with no marker after 17 passes.

Verdict
=======

Sign-off's equivalence and RTL checks failed::

   FAIL  equiv    registers: 2 of 2299 registers' next states differ from the
                  synthesised netlist: verdict_data[12], verdict_data[22]
                  macros: 5 of 2579 macro inputs differ: g_stage[0..4] ... wd_in[86]

Three chains' scan_out paths ran through a buffer that placement repair
had put in front of the port's own buffer, and that buffer also drove
logic. Moving the chain's tail moved that buffer's input to the new tail
flop, so its logic loads followed it. The chain-end code now moves only a
path that drives nothing but the port (``742605e``), and keeps the tail of
a chain whose port buffer also drives logic. The database was not used
further, and run 13 rebuilds it.

The other figures of this run, which the fault does not touch, are given
in run 13's record for comparison.
