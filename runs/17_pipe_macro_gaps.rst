..
   ==========================================================================
   17_pipe_macro_gaps.rst : partition rebuilt with its macros apart
   ==========================================================================

============================================
Run 17: gpe_pipe with no two macros touching
============================================

The partition of ``c6c3c1a`` built from synthesis with ``make final
publish views build/gpe_pipe/synth/gpe_pipe.v THREADS=9`` and judged with
``signoff run signoff/gpe_pipe.toml --record -j 4``. Figures that touch
the SRAMs rest on their typical-only views and the specification's SRAM
power, so they are estimates.

Cause and fix
=============

Every SRAM view covers its whole outline with an M4 obstruction, and
sign-off checks the spacing to a macro's metal. The back-to-back matrix
banks and counter pairs of run 13 touched, and the top's whole run on run
15 found M4.S.2 (90) and M4.W.3 (422) markers where the banks of
``u_pipe1`` abut. Run 13's own DRC had run on 54 of the partition's 270
windows and passed. Back-to-back macros now stand one
0.432 um grid step apart and the two counter rows 0.48 um apart, which
fits the east column's clearance (80.64 um against 80.88 um).

Result
======

DRC passes on 54 windows, and no two macros touch any longer. The
routed partition misses two items that run 13 met::

   FAIL  slack        setup/func/SS: -0.015678 ns, u_bist.state[2] to
                      u_counter.g_macro[2].u_sram.u_macro/wdata_in[26]; 4 of 6662 endpoints miss
   FAIL  clocks       port_skew/func/SS/core_clk: 0.051695 ns (at most 0.05),
                      verdict_data[12] at 0.2809, mean 0.2292; 8 of 418 port registers over
   SIGNOFF FAIL gpe_pipe (not signed off): 26 passed; failed: slack, clocks

=========================  ==============  ==============
Figure                     run 13          run 17
=========================  ==============  ==============
setup slack, SS            +18.9 ps        -15.7 ps
hold slack, FF             +2.5 ps         +0.56 ps
port register skew         48.6 ps         51.7 ps
DRC windows                54, passed      54, passed
detailed route             0 markers       0 markers, 1,788 s
mean register clock, SS    207.3 ps        210.9 ps
=========================  ==============  ==============

The setup path runs from the BIST state through the write data select of
the counter macros, a net of 115 loads that the repair buffered as a
chain. The flow's global route estimate gave it no concern: the stage
ended at +0.9 ps on an input path, so the extracted wires cost this path
at least 16 ps more than the estimate.

A trial not kept
================

A repair stage after routing was tried on this layout: the routed
partition extracted, repaired on those parasitics (which read the
sign-off figure of -15.7 ps exactly) and routed again.

* Routing only the changed nets around the old wires left 272,611
  markers in the router's first pass and was stopped.
* Routing every net again ended with 0 markers, but sign-off then read
  setup -108.8 ps and slew up to 0.624 ns. The nets that the repair had
  made carried no parasitics, so it took its buffer removals for free.

The partition above is the one before the trial, restored from its
routed database, and its views and GDS are those that the top of run 18
was built and judged with.

Own checks
==========

=======================  ====================================================
Script                   Result
=======================  ====================================================
``check_final.tcl``      pass: 2,994 hold buffers, 218.3 um2, 10.0% of
                         cell area (just under the limit); SLVT 0.3%;
                         utilization 52.8%; 32 chains of 71 to 72
``ir_shift.tcl``         pass: VDD 0.147%, VSS 0.170% against 0.4%, 4.07 mW
=======================  ====================================================

Not run on this partition: ``sim_netlist.py`` of the partition alone, and
a second sign-off run. The two misses stand in ``signoff/pending``.
