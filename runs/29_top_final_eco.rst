..
   ==========================================================================
   29_top_final_eco.rst : the top's final ECO and its check after the last route
   ==========================================================================

==============================================================
Run 29: brivel_gpe repaired by ECO after its last route
==============================================================

Run 28's final top missed five figures that the project had given
better before it: slew at sign-off, the top's static IR drop in shift,
core_clk skew through the hierarchy, flat setup and the hold buffer
share. Run 29 is an ECO on run 28's route repair database, in a new
stage after it, ``5_7_final_eco`` (``flow/brivel_gpe/final_eco.tcl``).
Every stage before it kept its key, so ``make THREADS=10 top-publish``
ran this stage and the final stage alone. The partition did not change.
Figures that touch the SRAMs rest on their typical-only views and the
specification's SRAM power, so they are estimates.

Causes
======

Each cause was read on run 28's route repair database, in sessions with
the flow's own extraction (OpenRCX), which reads ``net17436``'s two
pins at 399.8 and 398.9 ps at SS, as sign-off does (0.400 ns).

* Slew: the route repair routes again the nets of the cell ECO's
  leftover violations, and no stage after it timed the top or repaired
  slew. ``net17436`` was one of its 142 nets.
* Shift IR drop: the cell ECO puts a buffer halfway along every two-pin
  turn net over 120 um. Each pipe's descriptor turn nets run side by side
  from the turn buffers near the north edge (y about 249 um) down to the
  partition pins (y about 90 um), so their halfway points coincide: seven
  bundles of 34 to 109 buffers stood within one 10 um square each, all at
  y 170 to 180 um. In the west strip (x 4 to 12 um) the drop away from the
  bundle was 10 to 15 mV and at it 31.3 mV (122 BUFx6f within 8 by 18 um).
* core_clk skew: the latest register is the shift generator's
  ``shift_b_q``, behind ``clktap_shift_generator``, whose 37 pads put its
  registers' mean late arrival at SS 42.3 ps over the median entry's
  (1,009.1 against 966.9 ps). The timing ECO's pad step slows early
  entries only and leaves late ones as they are.
* Flat setup: the partition views read a partition input's setup looser
  than flat timing does. For ``u_pipe5/desc_data[73]``, the flow's session
  reads +14.6 ps at the pin and flat timing -29.5 ps at its register
  ``u_pipe5/u_front.desc_key[17]``, 44 ps apart. The cell ECO clocks the
  launching register earlier only for pins short in the views' timing. In
  run 28 it chose the read pointers of slices 3 and 4 and slice 5's
  ``out_valid``, not slice 5's read pointer, which launches all 13 flat
  misses.
* Hold buffers: the hold repairs of the tree, shift and global route
  stages size their buffers on estimates. On the routed top 4,029 of the
  5,864 hold buffers kept over 40 ps of hold slack in all four modes at
  the worst corner. The cell ECO takes hold buffers out only on paths that
  miss setup, and it added 245.

Fix
===

The stage times the route repair's database under its own extraction at
SS, FF and TT and changes it in five steps, then mends each mode's hold,
legalizes the changed cells with every other cell locked, and routes the
changed nets again. Its last session extracts the routed result, times it
and stops the flow if any pin is over its slew or capacitance limit or
any net over its fanout limit, so that no stage after the last timing and
slew repair changes wires or cells. The final stage reads its database
only once that check passes.

1. Slew: the driver of every net with a load pin over 260 ps at SS takes
   a stronger buffer or inverter of its flavour; where none is strong
   enough, a buffer goes halfway to the loads' centre.
2. Partition inputs: a register that launches a partition input short of
   45 ps in the views' timing takes its clock from its leaf buffer's
   input, where its own setup keeps 15 ps and the hold of what it
   launches keeps 5 ps.
3. Clock pads: a tap over the median entry's mean late arrival by more
   than 8 ps takes faster pads, nearest the source first, in up to four
   rounds. Phase A's taps keep theirs.
4. Bundles: where more than 12 of the cell ECO's halfway buffers stand in
   one 10 um square, they are spread along their nets between 0.3 and
   0.7 of the way from driver to load.
5. Hold buffers: a hold buffer goes when the worst hold path through it,
   in each of the four modes and at each of SS, FF and TT, keeps 15 ps
   without it, less 1.2 times its delay there and the delays of the
   buffers already taken whose worst paths share its endpoint or
   startpoint. Buffers on paths from a partition pin stay.

A first version weighed each buffer's delay at SS against its worst slack
over the corners, and took 214 buffers; with the delay of each corner,
and buffers accounted by endpoint alone, it took 1,062 and the
functional hold step then put 336 back at 182 endpoints (the worst at
-48.3 ps), because a buffer at a descriptor input lies on the paths to
both entries. Accounted by endpoint and startpoint, it took 869 and put
113 back.

Flow figures
============

The stage ran as its make rule runs it, at ten threads, session by
session: the extraction, the four modes' hold rooms side by side (9.8 to
12.3 minutes each), the functional session, the three modes' hold
sessions, the route, the routed extraction, the swaps and the check.
The routed extraction was the check session's extraction of the same
routed database, the same command, copied. The stage key was then made
and the checked database copied to ``5_7_final_eco.odb``, and ``make
THREADS=10 top-publish`` ran the final stage and the GDS alone.

The functional session started at -25.3 ps setup (TNS -69.6 ps) and
-2.1 ps hold, with the partitions' early derate of 0.73.

* Slew: 107 nets had a load over 260 ps at SS. 103 drivers took a
  stronger size (``place17437`` BUFx3 to BUFx6f for ``net17436``), and 4
  nets whose driver was already a BUFx6f or larger took a buffer halfway
  to their loads. Most of the 107 are the command nets that run from
  ``u_cmd_core`` to two partitions each, and their worst loads were
  partition pins, up to 1,155.6 ps at ``u_pipe5/cmd_data[19]``. The views
  give partition pins no slew limit, so neither sign-off nor the check
  below sees them; run 28's sign-off reported only ``net17436``.
* Partition inputs: 13 pins of ``u_pipe5`` and ``u_pipe4`` were within
  45 ps, and four registers took their clock one level up:
  ``u_desc_slice5.read_pointer_q`` (31.5 ps earlier at SS, 16.0 ps at
  FF), ``u_desc_slice4.out_valid`` and ``u_desc_slice4.entry0_q`` bits 90
  and 93 (36.2 to 37.0 ps).
* Clock pads: 9 pads of ``clktap_shift_generator`` went from L to SL in
  four rounds, and its registers' mean late arrival from 1,009.1 to
  976.2 ps and then within 8 ps of the median entry (966.9 ps).
  ``clktap_clk_group_a_3`` (+40.0 ps) and ``clktap_clk_group_a_2``
  (+18.7 ps) are phase A's and kept theirs.
* Bundles: seven squares, at x 0, 160, 320, 470, 480, 630 and 790 um and
  y 170 um, held 34 to 109 halfway buffers each; 602 were moved.
* Hold buffers: 869 of the 5,864 came out (63.4 um2), of 5,462 whose
  worst paths start at no partition pin. The functional hold step put
  113 buffers at 100 endpoints, 54 of them at ``u_cmd_core.rsp_data_q``
  (the worst -17.8 ps at ``u_desc_slice4.entry0_q[97]``); the shift and
  capture sessions put none and the bist session two.

The route legalized 824 changed cells (largest move 3.7 um) and took out
the wires of 2,356 of the 2,488 changed nets. The global route had no
overflow. The detailed route went 15,524, 333, 224 and 0 violations in
four passes (2,040 s; 2,188 s for the session).

In the routed database's extraction setup read -29.5 ps at SS (TNS
-159.1 ps), at ``u_desc_slice5.entry0_q[55]``, and -25.5 ps at
``u_verdict_slice2.entry0_q[17]``, which read -6.0 ps at run 28's
sign-off. The endpoints' slacks before the route were not listed.
The swap session took 187 cells of the 43 endpoints short of 10 ps one
flavour faster, and none had to go back for hold. Setup then read -11.8
ps (TNS -21.9 ps) on two endpoints, ``u_desc_slice5.entry0_q`` bits 27
and 22, whose cells were all SL already.

The check session extracted the swapped database and found no pin over
a slew or capacitance limit and no net over a fanout limit. Its worst
slacks, with the partitions' early derate:

======  ============  ===========
Corner  Setup         Hold
======  ============  ===========
SS      -11.8 ps      +4.3 ps
FF      +144.2 ps     +2.2 ps
TT      +84.6 ps      +8.8 ps
======  ============  ===========

``make top-final-check-bad`` runs the check on run 28's route repair
database, and it fails there as it must, on ``_17149_/A1`` and
``_16934_/A1``.

==================================  ===========  ===========  ============
Stage                               run 28       run 29       Note
==================================  ===========  ===========  ============
route repair, own extraction        -25.3 ps     -25.3 ps     start
final ECO, after its route          n/a          -29.5 ps     0 markers
final ECO, after its swaps          n/a          -11.8 ps     TNS -21.9 ps
``check_final.tcl`` cell area       3,790 um2    3,747 um2
hold buffers                        11.3%        9.9%         5,110 buffers
==================================  ===========  ===========  ============

Sign-off
========

The top's whole sign-off (``signoff run signoff/brivel_gpe.toml -j 8
--record``, 10,865 s) on the final database of ``6115fec``::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  rtl          6 of 6 items passed, 142 s
   PASS  bench        17 of 17 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  gatesim      24 of 24 items passed, 218 s
   N/A   antenna      the kit has no antenna rules
   PASS  mutants      2 of 2 items passed, 341 s
   PASS  grid         7 of 7 items passed, 1462 s
   PASS  lvs          7 of 7 items passed, 3137 s
   PASS  drc          3 of 3 items passed, 3143 s
   PASS  macros       7 of 7 items passed, 3932 s
   PASS  power        5 of 5 items passed, 3940 s
   PASS  placement    4 of 4 items passed, 4586 s
   PASS  crossings    15 of 15 items passed, 5685 s
   PASS  ir           2 of 2 items passed, 6493 s
   PASS  parasitics   3 of 3 items passed, 6708 s
   FAIL  electrical   25 of 26 items passed, 6708 s
   OPEN  slack        70 of 72 items passed, 6709 s
   PASS  corners      17 of 17 items passed, 6709 s
   PASS  clocks       56 of 56 items passed, 8336 s
   PASS  constrained  33 of 33 items passed, 8337 s
   PASS  exceptions   3 of 3 items passed, 8338 s
   PASS  sdc          40 of 40 items passed, 8340 s
   PASS  routing      6 of 6 items passed, 10865 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL brivel_gpe (not signed off): 27 passed; failed: electrical;
   open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Setup misses by 9.1 ps at SS in func and bist on 2 of 6,525 endpoints
(16.5 ps in all), both from ``pipe5_desc_data`` into slice 5's first
entry; every other mode and corner meets setup. Hold is met everywhere,
by 3.3 ps at FF (``pipe0_desc_data[72]``):

=======================================  ==========  ===============
Worst setup endpoints at SS, func        Slack       Start
=======================================  ==========  ===============
``u_desc_slice5.entry0_q[27]``           -9.1 ps     ``pipe5_desc_data[27]``
``u_desc_slice5.entry0_q[22]``           -7.3 ps     ``pipe5_desc_data[22]``
``u_desc_slice5.entry0_q[55]``           +9.9 ps     ``pipe5_desc_data[55]``
``u_desc_slice5.entry0_q[53]``           +10.7 ps    ``pipe5_desc_data[53]``
=======================================  ==========  ===============

Electrical failed on one item alone: the pending row
``brivel_gpe:electrical``, written for run 28's two slew pins, under
which nothing failed (the row was taken out while the run was under
way, and the run had read the file at its start). Every slew,
capacitance and fanout item passed. ``signoff run --only electrical -j 4`` in its own folder on the same
database, started once the row was out, passes 25 of 25 items (3,579 s).

Crossings pass 15 of 15, the first whole run to judge the entries of
``b6fa9b3``. DRC, LVS, routing, equivalence, clocks, power (577 mW) and
the workload IR drop (VDD 1.72%, VSS 1.82%) pass.


Own checks
==========

On run 29's final top, while the sign-off ran:

=======================================  ===============================================
Check                                    Result
=======================================  ===============================================
``check_final.tcl``                      pass: hold buffers 9.9% (5,110 buffers, 372.7
                                         of 3,747 um2; run 28: 11.3%), SLVT 16.5%
                                         (4,412 of 26,785 cells), 16 chains of 144 to
                                         194 flops with each phase balanced, channels
                                         12.0 um
``sim_top_netlist.py``                   pass in 684 s: 208 chains, BIST of six pipes
                                         clean, with the pipe 3 counter macro 2 defect
                                         (polled), and with the pipe 1 rule stage 2
                                         defect read after the pass with TCK stopped
``sim_reset.sh``                         pass: 6 partition and 15 top control outputs,
                                         none unknown after reset (the synthesized
                                         netlists that it reads did not change)
``flat_timing.tcl``                      fails in func and bist: setup -18.1 ps at SS
                                         (3 endpoints, ``u_desc_slice5.read_pointer_q``
                                         into ``u_pipe5/u_front.desc_key[17]``), hold
                                         -5.3 ps at SS (1 endpoint) and -12.3 ps at FF
                                         (13 endpoints, ``u_pipe3/rsp_error`` into
                                         ``u_cmd_core.rsp_error_q[3]`` the worst); shift
                                         and capture meet both; no port path fails
Clock skew (``flat_timing.tcl``)         fails: core_clk 225.2 ps at SS in func,
                                         158.6 ps in shift; shift_b 104.0 ps at SS;
                                         shift_a 85.3 ps and shift_c 73.1 ps pass;
                                         within 100 ps at FF
``ir_shift.tcl``                         partition passes (VDD 0.101%, VSS 0.119%);
                                         the top fails at VDD 2.81% and VSS 3.29%
                                         (99.1 mW), both worst at ``wire17979``
                                         (x 9.0 um, y 180 um)
``make top-final-check-bad``             the check fails on run 28's route repair
                                         database, as it must
``make flat-timing-bad``                 fails on its bad input (hold and skew), as it
                                         must
=======================================  ===============================================

Against the figures given before run 28:

====================================  ===============  ===============  ===============
Item                                  Before run 28    Run 28           Run 29
====================================  ===============  ===============  ===============
Slew at sign-off                      no pin over      2 pins, 0.400    no pin over
                                      (run 27)         ns at SS
Top shift IR drop, VDD and VSS        3.06%, 3.27%     4.47%, 4.86%     2.81%, 3.29%
                                      (run 24)
core_clk skew at SS, func and shift   251.9, 169.3 ps  271.1, 169.6 ps  225.2, 158.6 ps
                                      (run 27)
Flat setup at SS, func                -9.2 ps (run     -29.5 ps         -18.1 ps
                                      27)
Hold buffers                          11.0% (run 27)   11.3%            9.9%
====================================  ===============  ===============  ===============

Slew, core_clk skew, the hold buffer share and the top's shift drop on
VDD are back to or better than the figures given before run 28, and the
hold buffer share now meets its limit. Two figures are not back:

* The top's shift drop on VSS reads 3.29% against run 24's 3.27%. The
  bundle at the west edge is spread over y 138 to 201 um, and the drop
  there now runs from 18 to 23 mV over that length, on a strip whose
  drop away from it is 13 to 15 mV. The worst pin is a repair buffer,
  ``wire17979``, with 39 of the spread halfway buffers within x 14 um
  and y 170 to 190 um. The strip between the die edge and ``u_pipe0`` is
  8 um wide and fed along its rails, so the halfway buffers there would
  need to be fewer or smaller, or the grid there denser; neither was
  tried.
* Flat setup reads -18.1 ps against run 27's -9.2 ps. The read pointer of
  slice 5 now launches 31.5 ps earlier, but on the same path
  ``wire11505`` and ``wire2630`` read 87.3 and 89.7 ps against 76.9 and
  79.0 ps in run 28, after the route. The swap session weighs the views'
  timing only, where these pins are not short.

A probe on the final database, in the check session's extraction,
read the slew at every partition input pin: 135 of 1,308 are over the
kit's 320 ps limit at SS, the worst 0.805 ns at ``u_pipe0/cmd_data[2]``,
all on command nets. The views give partition pins no limit, so neither
sign-off nor the stage's check sees them, and flat timing does not check
slew. The stage's slew step took their drivers to stronger sizes, which
does not bring a net that runs to two partitions under 320 ps.

Two figures outside the table moved the wrong way. The flat hold miss
at FF now covers 13 endpoints against 5 (-12.3 ps against -11.9 ps), all
on partition outputs into ``u_cmd_core``, whose hold buffers the stage
keeps; the cause of the new eight was not traced. shift_b's skew went
from 99.0 to 104.0 ps at SS: its earliest register,
``u_desc_slice3.read_pointer_q``, moved 49.8 ps earlier and its latest
44.7 ps, after the shift generator's faster pads; why the two moved
apart by 5 ps was not traced.
