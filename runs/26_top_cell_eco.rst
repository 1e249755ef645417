..
   ==========================================================================
   26_top_cell_eco.rst : top rebuilt from the floorplan, with the cell ECO
   ==========================================================================

=======================================================================
Run 26: brivel_gpe rebuilt, with the timing ECO's floors and a cell ECO
=======================================================================

Three changes went into this run, and the top was built again from its
floorplan with ``make THREADS=8 top-route`` and then ``make THREADS=8
top-publish`` (flow of ``ebd9dad``). Synthesis and the partition were not
run again: their stage keys did not change, and the partition GDS kept
its file of run 23's sign-off. The result was judged with ``signoff run
signoff/brivel_gpe.toml --record -j 8`` on ``ebd9dad``. Figures that touch
the SRAMs rest on their typical-only views and the specification's SRAM
power, so they are estimates.

Changes
=======

1. Reset constraints (``86a190a``). The reset ports' input delays counted
   from the registers' mean clock arrival (``at_mean_arrival``, about
   970 ps at SS), while their bounds ignore clock latency. One core period
   then left ``rst_n`` about 30 ps for its input buffer and wire, and run
   25 missed it by 23.0 ps at SS (16.8 ps at the scan bypass gate). The
   resets now count from their clocks' edges at the ports in all four
   modes, so each bound is the reset wire's own delay, as the comments
   beside them always said. On run 25's top in sta the two ``rst_n`` paths
   then had 949 and 955 ps to spare at SS. Every stage of the top keys on
   the constraints, so the top was built again from the floorplan.
2. Timing ECO floors (``6955913``). The timing ECO read pin slacks, which
   are in ps, as seconds, so its 15 ps hold and setup floors stood at 0 ps
   in run 25. They now hold: 45 setup swaps and one hold swap were taken
   back in this run.
3. Cell ECO stage (``flow/brivel_gpe/cell_eco.tcl``, ``85fdf93`` to
   ``ebd9dad``), after the timing ECO and before the final stage. On its
   own extraction, at SS, FF and TT:

   * setup: on each path short of +10 ps, hold buffers go, largest delay at
     SS first, while the worst hold path through each keeps 15 ps at every
     corner;
   * an endpoint still short gets a buffer halfway along its own net if
     that net has two pins and runs over 60 um, or else a buffer on its
     register's clock pin if its input hold and launched setup keep their
     floors;
   * slew: every two-pin net over 60 um whose load reads over 260 ps gets
     a buffer halfway along;
   * hold: each endpoint short of +5 ps gets BUFx2 (R) buffers at its pin,
     as many as the shortfall needs at FF, if its setup keeps 15 ps at SS;
     the same again under the shift constraints.

   The new cells are legalized with every other cell locked, the changed
   nets lose their wires, and a global and a detailed route run. Two
   first versions of the route session were stopped in their detailed
   route: an incremental global route opened after legalization marked no
   net, and one opened before it, with every changed net's pin taken off
   and put back, rerouted 149 nets and left 207 new nets without guides.
   A whole global route (9 s) gives every net its guides. The session now
   fails if a net of two pins or more has no wire after the route.

Flow figures
============

Worst setup at SS in func (hold at FF) from each stage's own report.

==========================  ===============  =============  ==========
Stage                       run 24 / 25      run 26         note
==========================  ===============  =============  ==========
placement                   +0.3 ps          +0.3 ps
clock tree, repaired        -83.0 ps         -69.9 ps       TNS -234 ps
global route, repaired      -203.4 ps        -395.2 ps      hold -70.3 ps at FF (11 endpoints)
timing ECO, start           -232.2 ps        -499.6 ps      worst of SS, FF, TT
timing ECO, end             -31.1 ps         -194.7 ps      hold -7.1 ps
cell ECO, start             n/a              -202.0 ps      own extraction
==========================  ===============  =============  ==========

The global route stage ended 192 ps worse than run 24's, with the same
flow up to it but the reset constraints. Its hold repair took the top from
3,758 hold buffers (8.1% of cell area) after the tree to 5,358 (10.8%),
and its worst paths run through up to twelve of them on the west
descriptor inputs, several driving 16 to 20 fF of wire. Global route took
2,585 s (run 24: 1,379 s) and detailed route 2,522 s with no violation.

The timing ECO's pad step gave the taps and partition pins, which lay from
864.6 to 1,009.4 ps of mean late arrival at SS, slower pads up to 959.1 ps
(median 971.1 ps). It swapped 4,589 cells; 81 pins stayed over the slew
limit.

The cell ECO's functional session took 73 hold buffers out of 60
descriptor paths (``u_desc_slice2.entry0_q[36]`` from -202.0 ps, 107.4 ps
taken out; hold room bounded the rest), put 268 slew buffers on long
two-pin nets, four buffers halfway along the nets of ``pipe1_desc_ready``,
``pipe2_desc_ready``, ``u_pipe0/rst_n`` and ``u_pipe5/rst_n``, no clock pin
buffer, and ten hold buffers; the shift session one hold buffer. Three
partition descriptor inputs (``u_pipe5/desc_data[5]``, ``[1]`` and
``u_pipe4/desc_data[19]``, 17 to 25 ps short) had no hold buffer and no
long net of their own, and were left. The route session legalized 279
cells (at most 30.1 um), took the wires of 346 nets out and ended its
detailed route with no violation; the stage took 2,433 s at eight threads,
2,264 s of it in the route.

In sta on the final top with one extraction for every corner, the four
endpoints that got a buffer halfway along their net read worse than before
it: ``pipe2_desc_ready`` -46.7 ps (-44.8 ps before), ``u_pipe5/rst_n``
-45.5 ps (-29.1 ps), ``u_pipe0/rst_n`` -34.9 ps (-15.1 ps) and
``pipe1_desc_ready`` -32.6 ps (-15.2 ps); the figures before come from the
stage's own extraction of the timing ECO's database. On those nets the buffer's delay costs
more than the wire it splits saves. That rule of the stage is wrong as it
stands.

The placed picture ``runs/brivel_gpe_placed.png`` (``make top-image``,
drawn by ``flow/brivel_gpe/image.py`` from the placement DEF), drawn again
from this run's placement, came out byte for byte the file committed with
run 24, so the committed picture stands for both. No picture of the
routed top was drawn.

Sign-off
========

The whole run on ``ebd9dad`` took 10,600 s at (routing, its last check, ended at 10,593 s) ``-j 8``, with check_final,
the top netlist simulation and flat timing beside it. Its verdict line
reads ``SIGNOFF OPEN brivel_gpe (not signed off): 27 passed; open: slack,
electrical``, the first top run whose misses all stand in ``signoff/pending``::

   PASS  lvs, equiv, grid, macros, placement, parasitics, corners, drc,
         crossings, constrained, exceptions, sdc, gatesim, mutants,
         coverage, design, bench, rtl, structure, size, lock
   PASS  clocks       port register skew 41.7 ps (run 25: 41.9 ps at SS)
   PASS  power, ir    576.6 mW at the workload (each partition at its run's
                      94.11 mW); IR drop VDD 1.72%, VSS 1.82%
   PASS  sdc, constrained, exceptions   with the new reset input delays
                      (note: hresetn, rst_n and trst_n are timed by
                      set_max_delay alone, with no port budget)
   OPEN  slack        setup/func and bist/SS -46.7 ps, pipe2_desc_valid into
                      pipe2_desc_ready, 17 endpoints, -205.9 ps in all;
                      hold/func and bist/FF -3.7 ps, pipe2_desc_valid into
                      u_desc_slice2.write_pointer_q, 1 endpoint;
                      TT, shift and capture met in setup and hold
   OPEN  electrical   slew: 7 pins over at SS, worst wire2916/A 0.3824 ns;
                      4 at TT, 3 at FF
   PASS  routing, levels, goals

Levels passes in the whole run this time: the partition's stages did not
run again, so its GDS is the file that the partition's own sign-off run
judged after run 25.

===========================  =============  =============
Figure                       run 25         run 26
===========================  =============  =============
setup, func, SS              -38.5 ps       -46.7 ps
endpoints missing setup      38             17
hold, func, FF               -7.8 ps        -3.7 ps
hold, func, TT               -5.1 ps        met
hold, shift, SS              -11.0 ps       met
slew, pins over at SS        74             7
hold buffers (check_final)   9.6%           10.6%
SLVT (check_final)           11.9%          17.4%
top cell area                3,548 um2      3,640 um2
===========================  =============  =============

Own checks
==========

=======================  ====================================================
Script                   Result
=======================  ====================================================
``check_final.tcl``      fails on hold buffers: 10.6% (5,296 buffers, 386.1
                         of 3,640 um2); passes SLVT 17.4% (4,582 of 26,318
                         cells), 16 chains of 144 to 194 flops, phases A, B
                         and C balanced, channels 12.0 um
``sim_top_netlist.py``   pass in 397 s: 208 chains, BIST of six pipes clean
                         and with the pipe 3 counter macro 2 defect
``sim_reset.sh``         not run again: it reads the synthesized netlists,
                         which did not change (run 25: pass)
``flat_timing.tcl``      fails: func setup -67.5 ps at SS (209 endpoints,
                         ``u_desc_slice5.read_pointer_q`` into ``u_pipe5``),
                         func hold -31.4 ps at SS (175) and -20.1 ps at FF
                         (245; partitions' ``rsp_data`` into
                         ``u_cmd_core``); shift and capture setup and hold
                         met at SS and FF (hold +6.1 ps at FF); core_clk
                         spread 251.9 ps at SS and 83.0 ps at FF, shift_a
                         100.8 ps at SS (shift_b 76.1, shift_c 76.3)
``ir_shift.tcl``         not run: run 26's grid is run 24's (3.06% and
                         3.27%), and the run cannot share the machine with
                         a top sign-off run
=======================  ====================================================

Left open
=========

* Setup at SS on 17 endpoints. The cell ECO's rule that buffers an
  endpoint's own long net made its four nets worse, and should go or be
  judged on an estimate of the split wire before it is applied. The
  descriptor inputs' deeper cause is the global route stage's hold
  repair, which put up to twelve buffers on a west descriptor input with
  long wires between them; it works on global route estimates, and the
  routed delays are much larger.
* Hold -3.7 ps at FF on one slice register.
* Seven slew pins: the turn buffers' channel nets should all get the
  halfway buffer, whatever their slew before the stage's route. That
  route seems to route every net again: its first pass took as long as a
  whole route's (16.5 minutes at eight threads, 7,193 violations after
  it against the stage route's 5,288), and nets that the
  stage did not touch read other slews after it. This was not checked
  net by net.
* Hold buffers over 10% after the rebuild, and flat timing's boundary
  paths, which the partition's views show 35 to 40 ps more favourably.
* The shift IR drop in the channel between ``u_pipe3`` and ``u_pipe4``.
