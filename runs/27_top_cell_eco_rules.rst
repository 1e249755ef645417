..
   ==========================================================================
   27_top_cell_eco_rules.rst : the cell ECO's rules mended on run 26's top
   ==========================================================================

================================================================
Run 27: brivel_gpe cell ECO with mended rules, on run 26's route
================================================================

Only the cell ECO stage changed (``flow/brivel_gpe/cell_eco.tcl``,
``81068e4``). ``make THREADS=8 top-publish`` ran that stage again from run
26's timing ECO database, whose stage key did not change, and then the
final stage; synthesis, the partition and the top up to the timing ECO
were not run again. Figures that touch the SRAMs rest on their
typical-only views and the specification's SRAM power, so they are
estimates.

Why
===

Run 26's sign-off left setup -46.7 ps on 17 endpoints, hold -3.7 ps at FF
on one register and seven slew pins. Read in sta on run 26's final top
with sign-off's extraction:

* ``pipe2_desc_valid`` reaches both ``pipe2_desc_ready`` and
  ``u_desc_slice2.write_pointer_q`` through three shared hold buffers,
  which held that register at -3.7 ps at FF. The stage bounded every
  buffer's removal by the least hold room of all hold buffers on the
  path, those three included, so it took none of the other three
  (43.3 to 47.0 ps of hold at FF) off ``pipe2_desc_ready``'s path.
* The seven slew pins are the far ends of turn nets of 144 to 155 um. The
  stage's own extraction of the timing ECO's database read them at 172
  to 259 ps, under its 260 ps target, and sign-off read 323 to 382 ps
  after the stage's route.
* The two reset misses start at the core reset synchronizer, whose clock
  arrives through its leaf buffer at 1,007 ps at SS on the late path,
  while ``u_pipe5``'s clock pin captures at 699 ps on the early one. The
  paths that it launches had 54.2 ps of hold at FF.
* The partitions' timing views hold a single table for each arc, from
  the latest path. On the 36 scalar outputs of the six partitions, from
  the driver of each partition's clock pin, the early arcs that the top
  reads from them (its derate of 0.95 applied) were 1.09 to 1.26 times
  flat timing's at SS and 1.12 to 1.29 times at FF, ``desc_ready`` the
  highest. Flat timing's hold misses on ``u_cmd_core.rsp_data_q``
  (-31.4 ps at SS) are what this hides from the top.

Changes
=======

1. Hold buffers leave a failing setup path one by one, each bounded by its
   own hold room and that of the buffers already taken.
2. The halfway buffer on a short endpoint's own net is gone.
3. Every two-pin turn net over 120 um gets a buffer halfway along,
   whatever its slew.
4. A partition pin still short has its launching register clocked from
   the input of its leaf clock buffer, where the register's input setup
   keeps 15 ps after that buffer's delay at SS and its launched hold
   keeps 5 ps after its delay at FF.
5. The hold work derates the partitions' early cell delays by 0.73 in
   place of the top's 0.95, which brings their clock-to-output arcs to
   flat timing's.
6. Hold buffers come in BUFx2 R, L and SL flavours, tried in that order;
   an endpoint with no room for the +5 ps target is brought to 0 ps.

Flow figures
============

From the stage's logs (``build/brivel_gpe/logs/5_5_cell_eco*.log``), on
its own extraction of run 26's timing ECO database at SS, FF and TT:

* setup at the start -202.0 ps, as in run 26; hold -41.2 ps at the start
  with the partitions' early derate of 0.73 (-6.3 ps in run 26 at 0.95);
* 77 hold buffers taken out (run 26: 73): 39.3 ps off
  ``pipe2_desc_ready``'s path and 19.3 ps off ``pipe1_desc_ready``'s,
  where run 26 took none;
* 719 slew buffers (run 26: 268), 455 of them on turn nets under the
  260 ps target;
* one clock pin buffer, at ``pipe2_desc_ready`` (15.5 ps short after the
  hold buffers; 47.9 ps of hold at its inputs);
* three registers clocked from the input of their leaf buffer: the core
  reset synchronizer (43.8 ps earlier at SS, 20.5 ps at FF) for
  ``u_pipe5/rst_n`` and ``u_pipe0/rst_n``, and the read pointers of
  descriptor slices 4 and 5 for ``u_pipe4`` and ``u_pipe5``;
* 360 hold buffers at 173 endpoints in func, 341 of them at
  ``u_cmd_core.rsp_data_q``, and one in shift. ``write_pointer_q`` of
  descriptor slice 2 had no room for the +5 ps target in any flavour and
  took one SLVT buffer for 0 ps;
* the route session took the wires of 967 of 1,231 changed nets out,
  legalized the new cells with at most 30.1 um of displacement, and
  ended its detailed route with no violation after five passes (7,906
  violations after the first, 21.9 minutes at eight threads). The stage
  took 3,124 s, 2,901 s of it in the route session.

A scratch trial of the functional session before the stage, on the same
database, showed each rule's effect in turn; the figures above are the
stage's own. The placement is run 26's, so ``runs/brivel_gpe_placed.png``
stands for this run too; no picture of the routed top was drawn.

Sign-off
========

The whole run on ``81068e4`` (``signoff run signoff/brivel_gpe.toml
--record -j 8``) took about 10,300 s (routing, its last check, ended at
10,287 s), with check_final, flat timing, the top
netlist simulation and probes in sta beside it; two earlier starts of
the electrical-only run below were stopped beside it, when the machine's
memory ran short. Its verdict line reads
``SIGNOFF FAIL brivel_gpe (not signed off): 27 passed; failed:
electrical; open: slack``::

   PASS  lock, size, equiv, structure, design, rtl, bench, coverage,
         gatesim, mutants, grid, drc, lvs, macros, placement, crossings,
         parasitics, corners, power
   PASS  ir           VDD 1.72%, VSS 1.82% (run 26 the same)
   PASS  clocks       port register skew 48.6 ps at SS (run 26: 41.7 ps);
                      at FF 46.9 ps, ``pipe2_desc_ready`` latest, behind
                      the cell ECO's clock pin buffer
   PASS  power        576.6 mW at the workload (each partition at its
                      run's 94.11 mW)
   PASS  sdc, constrained, exceptions, routing (0 router violations),
         levels, goals
   FAIL  electrical   25 of 26 items: slew, capacitance and every other
                      item pass at every mode and corner; the one failure
                      is the stale pending row of run 26, which asks to be
                      removed
   OPEN  slack        setup/func and bist/SS -28.3 ps,
                      u_pipe2/verdict_data[26] into
                      u_verdict_slice2.entry0_q[26], 20 endpoints,
                      -157.9 ps in all; hold/func and bist/FF -3.3 ps,
                      pipe1_desc_data[101] into
                      u_desc_slice1.entry1_q[101], 1 endpoint; TT, shift
                      and capture met in setup and hold

With the electrical row taken out of ``signoff/pending``, ``signoff run
signoff/brivel_gpe.toml --only electrical -j 8 --out
build/signoff/brivel_gpe.electrical``, run after the whole run on the
same database, reads
``PASS  electrical   25 of 25 items passed, 2498 s`` and ``SIGNOFF
PARTIAL``, as ``--only`` gives.

In sta on the final top with sign-off's extraction (one corner a
session, the sign-off constraints), every miss of run 26 is met:

=================================================  ==========  ==========
Endpoint                                           run 26      run 27
=================================================  ==========  ==========
``pipe2_desc_ready``, setup at SS                  -46.7 ps    +8.8 ps
``u_pipe5/rst_n``, setup at SS                     -45.5 ps    +26.6 ps
``u_pipe0/rst_n``, setup at SS                     -34.9 ps    +41.1 ps
``pipe1_desc_ready``, setup at SS                  -32.6 ps    +3.1 ps
``u_pipe5/desc_data[5]``, setup at SS              -18.6 ps    +55.6 ps
``u_desc_slice2.write_pointer_q``, hold at FF      -3.7 ps     +6.1 ps
=================================================  ==========  ==========

The 20 setup misses of run 27 are all in verdict slices 2 and 0 and
descriptor slices 2, 3 and 5; 13 of them are within 5 ps. The worst runs
from ``u_pipe2/verdict_data[26]`` through its turn buffer and seven wire
buffers across the corridor, with hops of up to 140 ps at SS. No cell
of the cell ECO is on it, but the ECO's route seems to take up every net
again: its first pass took 22 minutes at eight threads, as a whole
route's does. This was not checked net by net.

===========================  =============  =============
Figure                       run 26         run 27
===========================  =============  =============
setup, func, SS              -46.7 ps       -28.3 ps
endpoints missing setup      17             20
hold, func, FF               -3.7 ps        -3.3 ps
slew, pins over at SS        7              0
hold buffers (check_final)   10.6%          11.0%
SLVT (check_final)           17.4%          16.9%
top cell area                3,640 um2      3,731 um2
===========================  =============  =============

Own checks
==========

=======================  ====================================================
Script                   Result
=======================  ====================================================
``check_final.tcl``      fails on hold buffers: 11.0% (5,642 buffers, 411.3
                         of 3,731 um2); passes SLVT 16.9% (4,579 of 27,116
                         cells), 16 chains of 144 to 194 flops, phases A, B
                         and C balanced, channels 12.0 um
``sim_top_netlist.py``   pass in 589 s: 208 chains, BIST of six pipes clean
                         and with the pipe 3 counter macro 2 defect
``sim_reset.sh``         not run again: it reads the synthesized netlists,
                         which did not change (run 25: pass)
``flat_timing.tcl``      fails: func setup -9.2 ps at SS (2 endpoints, into
                         ``scan_out[198]``), func hold -22.3 ps at SS (53,
                         from ``scan_in[123]`` into ``u_pipe3``) and
                         -18.3 ps at FF (104, from ``pipe1_desc_data[101]``);
                         shift and capture setup and hold met at SS and FF;
                         core_clk spread 251.9 ps at SS and 93.3 ps at FF,
                         shift_a 100.6 ps at SS (shift_b 76.1, shift_c
                         76.4)
``ir_shift.tcl``         not run: run 27's grid is run 24's (3.06% and
                         3.27%); a first start on run 26's database was
                         stopped beside the cell ECO's route, when the two
                         held 41 GB of the machine's 47
=======================  ====================================================

Flat timing's worst paths all start or end at top ports. The
constraints give those ports their delays from a reference register that
they pick from every register of the clock (``at_mean_arrival``); in the
flat hierarchy that includes the partitions' registers. For
``pipe1_desc_data[101]`` at FF the flat session picked
``u_pipe5/u_queue.entry[192]``, clocked at 506.4 ps on the early path,
where sign-off at the top picked ``u_cmd_core.partial_q[27]`` at
521.4 ps: 15 ps tighter for hold, and the same path reads -18.3 ps flat
and -3.3 ps at sign-off. ``flat_timing.tcl`` does not correct for this.
A probe with the port paths set false, not part of the script, read func
setup
-4.7 ps and hold -5.8 ps at SS (4 endpoints, the partitions' ``rsp_data``
into ``u_cmd_core``) and both met at FF; run 26's worst there was
-31.4 ps at SS.

Left open
=========

* Setup at SS on 20 slice endpoints. A Vt swap pass after the cell ECO,
  where no wire changes, is the next step: a scratch trial of
  ``timing_eco.tcl``'s path step on this database took its own
  extraction from -28.3 to -5.6 ps with 43 swaps, and the flat
  extraction then read -11.3 ps on ``u_desc_slice2.entry0_q[1]``, whose
  path in run 27's database holds eleven hold buffers, all SLVT already.
* Hold -3.3 ps at FF on one slice register.
* Hold buffers 11.0%: 341 of the 361 new ones sit at ``u_cmd_core``'s
  response registers, for hold that only flat timing sees.
* Flat timing's port reference, above, and the clock spreads.
* The shift IR drop in the channel between ``u_pipe3`` and ``u_pipe4``.
* Port register skew is 48.6 ps at SS against 50 ps. At FF
  ``pipe2_desc_ready`` is the latest port register (46.9 ps from the
  mean), behind the clock pin buffer that the cell ECO gave it; that rule
  does not weigh the port register skew limit.
