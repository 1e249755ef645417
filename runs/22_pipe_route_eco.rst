..
   ==========================================================================
   22_pipe_route_eco.rst : partition after the route ECO stage
   ==========================================================================

==================================================
Run 22: gpe_pipe with hold and slew closed by ECO
==================================================

Run 20's routed partition went through the new route ECO stage of
``a5fed92`` (``make THREADS=8 route final publish views``, 1,186 s in the
stage) and was judged with ``signoff run signoff/gpe_pipe.toml --record
-j 8``. The stages before it are run 20's, since no input of theirs has
changed. Figures that touch the SRAMs rest on their typical-only views and
the specification's SRAM power, so they are estimates.

Cause and fix
=============

The stage reads the routed database before fill, swaps two cells to
another Vt flavour and routes the nets of the route stage's markers again.
A flavour has the same outline and pins, so the swaps need no new wires.

=========================  ===============  ================================
Cell                       Swap             Reason (run 20, sign-off SS)
=========================  ===============  ================================
``_09836_``                INVx1 L to SL    0.3218 ns of slew at
                                            ``place5282/A`` over 24.7 fF
``scan_port_buffer_277``   BUFx2 L to R     hold -2.9 ps from
                                            ``scan_in[26]``
=========================  ===============  ================================

The five markers of run 20 sit where a scan enable wire reaches a flop pin
under an M5 strap. There the VSS via stacks of every rail leave M3 gaps of
about 0.5 um, too short for the line end rules. The three nets lost their
wires and were routed again. A first try stopped on DRT-1231 in the second
iteration, at the D pin of ``u_queue.entry[101]``, whose net had not been
touched, so that net is routed again too.

Result
======

Slack and electrical now pass. Routing is open on three markers of the
one net that the second route did not clear::

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   OPEN  routing      rules/Metal_Spacing/M3: 3 ... VSS and net5452 at 106.173 61.044 um ...
   SIGNOFF OPEN gpe_pipe (not signed off): 27 passed; open: routing

=========================  ==============  ==============
Figure                     run 20          run 22
=========================  ==============  ==============
setup slack, SS            +9.4 ps         +9.4 ps
hold slack, SS / FF        -2.9 / -2.2 ps  +10.6 / +1.3 ps
worst slew, SS             0.3218 ns       within 0.32 ns
port register skew         32.7 ps         32.5 ps
clock skew, SS             59.6 ps         59.5 ps
IR drop, workload          0.388%          0.388%
router markers             5               3
cell area                  2,129 um2       2,129 um2
power                      94.11 mW        94.11 mW
=========================  ==============  ==============

The worst hold path at FF is now ``desc_data[30]`` into
``u_front.desc_length[6]``. Moving the 13 flops whose scan enable pins lie
under the strap column near the markers, by up to 6 um, was tried and
left out: that route ended with 13 to 14 shorts on M2 to M4. DRC passed on
54 of 270 windows.

Own checks
==========

=======================  ====================================================
Script                   Result
=======================  ====================================================
``check_final.tcl``      pass: 2,681 hold buffers, 9.2% of cell area; SLVT
                         0.5%; utilization 52.5%; 32 chains of 71 to 72
``ir_shift.tcl``         pass: VDD 0.101%, VSS 0.119% against 0.4%, 3.70 mW
``sim_netlist.py``       pass in 39 s: 32 chains shifted, BIST of all 15
                         macros clean and with a defect in each
=======================  ====================================================

The top was not built on these views in this run.
