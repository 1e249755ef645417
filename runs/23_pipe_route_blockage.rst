..
   ==========================================================================
   23_pipe_route_blockage.rst : partition signed off after a route blockage
   ==========================================================================

======================================================
Run 23: gpe_pipe signed off with an ECO route blockage
======================================================

Run 20's routed partition went through the route ECO stage of ``3750a46``
once more, now with an M3 route blockage. The stage ran at THREADS=6 and
took 1,030 s, and final, publish and views followed (``make THREADS=6
publish views``). The result was judged with ``signoff run
signoff/gpe_pipe.toml --record -j 6``. The stages before the ECO are run
20's, since none of their inputs has changed. Figures that touch the SRAMs
rest on their typical-only views and the specification's SRAM power, so
they are estimates.

Cause and fix
=============

Run 22 left three M3 spacing markers between the scan enable net
``net5452`` and VSS. All three lie in the column of the M5 VSS strap at x
105.94 to 106.34 um, whose via stacks at every rail leave M3 gaps of about
half a micron. Six SE pins of that net (``u_queue.entry[227]`` to
``[387]``, y 59.1 to 61.6 um) lie under the strap. Each reaches at least
0.14 um east of a box over the column that is 0.12 um wider on each side.

The stage now takes route blockages from the level's ``eco.tcl``
(``eco_route_blockages``). An M3 blockage over that box, from y 58.3 to
62.0 um, stands while the marked nets are routed again, and is taken out
before fill, so neither DEF nor GDS holds it. The swaps and the other
rerouted nets are run 22's.

Result
======

The router ended with no marker. The first sign-off run failed only
because the pending row for routing still stood, with nothing under it.
The row was removed and the whole run repeated::

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        72 of 72 items passed
   SIGNOFF PASS gpe_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ==============  ==============
Figure                     run 22          run 23
=========================  ==============  ==============
setup slack, SS            +9.4 ps         +9.4 ps
hold slack, SS / FF        +10.6 / +1.3    +10.6 / +1.6
worst slew, SS             within 0.32 ns  0.291 ns
port register skew         32.5 ps         31.3 ps
IR drop, workload          0.388%          VDD 0.388%,
                                           VSS 0.342%
router markers             3               0
cell area                  2,129 um2       2,129 um2
power                      94.11 mW        94.11 mW
=========================  ==============  ==============

The worst setup is the output ``scan_out[19]`` from ``verdict_data[12]``,
and the worst hold at FF is ``desc_data[30]`` into
``u_front.desc_length[6]``, as in run 22. DRC ran on 54 of the die's 270
windows, as sign-off draws them.

Own checks
==========

=======================  ====================================================
Script                   Result
=======================  ====================================================
``check_final.tcl``      pass: 2,681 hold buffers, 9.2% of cell area; SLVT
                         0.5%; utilization 52.5%; 32 chains of 71 to 72
``ir_shift.tcl``         pass: VDD 0.101%, VSS 0.119% against 0.4%, 3.70 mW
``sim_netlist.py``       pass in 46 s: 32 chains shifted, BIST of all 15
                         macros clean and with a defect in each
=======================  ====================================================

The top was built on these views in run 24.
