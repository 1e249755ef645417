..
   ==========================================================================
   28_top_reset_repairs.rst : the top laid out again after its reset repairs
   ==========================================================================

=============================================================
Run 28: brivel_gpe built again from synthesis on repaired RTL
=============================================================

Three faults of the top RTL were repaired (``613cc3c``), and the ECO
stages' slack targets now reach ``find_timing_paths`` in ps. The build
folder was empty, so the partition was built again from synthesis with
``make THREADS=6 final publish views build/gpe_pipe/synth/gpe_pipe.v``,
run 23's thread count, and the top from synthesis with ``make THREADS=10
top-publish`` on the flow of ``2c27b3e``. The cell ECO ran on the flow of
``720f30d`` and the route repair and final stages on that of
``3e1fc63``. Figures that touch the SRAMs
rest on their typical-only views and the specification's SRAM power, so
they are estimates.

Cause and fix
=============

* An AHB-Lite master may place a transfer at the first ``hclk`` edge
  after the one that samples ``hresetn`` high. Behind its two-flop
  synchronizer the slave was still in reset at that edge, cleared the
  address phase and answered OKAY. The fabric registers now take
  ``hresetn`` directly as a synchronous reset, and it is timed as an
  AHB-Lite input (900 ps). The slave drives ``ahb_hreadyout`` high and
  OKAY in reset.
* The core reset synchronizer also delayed the assertion of ``rst_n`` by
  two core edges, so each descriptor slice took up to three descriptors
  that the reset then dropped. ``rst_n`` now clears both stages at once
  and is released through them. The one-period bound from ``rst_n``
  covers its path through the stages' reset pins too.
* BIST_STATUS showed the synchronizer's done one TCK edge before fail and
  the failing macro were loaded. It now shows the done bit loaded at the
  same edge as they are.
* The timing ECO's 5 ps setup target and the cell ECO's 10 ps setup and
  5 ps hold targets were passed to ``-slack_max`` in seconds, which it
  reads in ps, so they acted as 0 ps. They are now passed in ps.

The first global route left 46 overflowed gcells at the west descriptor
pins, where about 3,250 hold buffers stand within 20 um of the edge, and
the reroute after repair stopped with GRT-0232. In a scratch session on
the tree database, M2 at half its tracks for global routing (adjustment
0.5 in place of 0.6) routed without overflow in 21 rounds, and 0.6 gave
the flow's 46 again. The top's adjustment is now 0.5 (``2c27b3e``).

Flow figures
============

The partition's stage times were 2,997 s for the detailed route and
1,138 s for the route ECO, which ended with no violation. Its final
database reads as run 23's in ``check_final.tcl`` (2,681 hold buffers,
195.4 um2, 9.2%; utilization 52.5%), and ``sim_netlist.py`` passes in
41 s.

The top, from each stage's report (setup at SS in func, the flow's own
timing on placement estimates or global routes), and the sign-off's
worst slacks:

==================================  ===========  ===========  ============
Stage                               run 26       run 28       Note
==================================  ===========  ===========  ============
placement                           +0.3 ps      +0.3 ps
clock tree, after repair            -69.9 ps     -44.5 ps     TNS -301 ps
global route, before its repair     n/a          -244.4 ps    0 overflow
global route, after repair          -395.2 ps    -317.1 ps    1,966 s
detailed route                      0 markers    0 markers    3,145 s
timing ECO, start                   -499.6 ps    -414.7 ps    own extraction
timing ECO, end                     -194.7 ps    -141.8 ps    hold +1.2 ps
cell ECO, route                     0 markers    201 markers  4,134 s
route repair                        n/a          0 markers    2,085 s
sign-off, setup at SS               -46.7 ps     -22.6 ps     8 endpoints
sign-off, hold                      -3.7 ps      +4.1 ps      FF
==================================  ===========  ===========  ============

The timing ECO's pads took the taps and partition pins, which lay from
860.5 to 1,009.8 ps of mean late arrival at SS, to 947.9 ps and over
after their first round (median 964.4 ps). Its setup step kept 6,131
swaps in three rounds and took 17 back for hold; 23 endpoints were still
short of the 5 ps target after the last round. No hold swap was needed,
and 63 pins stayed over the slew limit after 47 swaps.

The cell ECO's functional session, on its own extraction of the timing
ECO's database, started at -141.7 ps setup and -36.7 ps hold (with the
partitions' early derate of 0.73). It took 30 hold buffers out of the
paths of 35 slice endpoints short of the 10 ps setup target
(``u_desc_slice2.entry0_q[55]`` from -141.7 ps, 170.4 ps taken out); 18
of them had between 0 and +9.9 ps, which the 0 ps target of before
would have left. It added 704 slew buffers (455 of them on turn nets), clocked three
registers from their leaf buffer's input (the read pointers of descriptor
slices 3 and 4 and ``u_desc_slice5.out_valid``), and put 242 hold buffers
at 140 endpoints short of the 5 ps hold target. The shift session added
three hold buffers. ``pipe5_desc_ready`` was 3.3 ps short with no room
for a later clock.

The first route session stopped in its second pass with DRT-1231: the
scan enable pin of ``u_verdict_slice0.entry1_q[16]``, on
``scan_enable_tree_net_0_108``, had no access point. The stage had kept
that net's wire, and no new cell stands beside the flop. The session now
reads such a pin from its log, takes its net's wire out and routes again
(``720f30d``). With the build folder kept, ``make THREADS=10
top-publish`` ran the cell ECO again, and it gave the same figures as
above. The first route stopped on the same pin after the same passes
(7,098 violations after the first, 204 after the second). The second
route, with that net's wire taken out, ended its 30 passes with 201
violations, unchanged from the fifth pass on (4,134 s for the route
session). Of them, 124 lay in a strip 25 um wide at the west descriptor
pins (x 0 to 25 um, y 260 to 300 um), where 4,264 cells stand and none is
new, and 44 among the 237 new hold buffers between x 370 and 580 um
near the south edge of the core (y 50 to 80 um).
The report counted 79 shorts, 57 metal spacing, 44 end-of-line keep-out
and 21 cut and end-of-line spacing violations.

A new stage, ``5_6_route_repair`` (``flow/brivel_gpe/route_repair.tcl``,
``3e1fc63``), reads the cell ECO's report, takes out the wires of every
signal net that it names (142), and runs the global route and a
detailed route in a session of its own. The global route routed those
142 nets alone, without overflow. It ended with no violation
after four passes (1,110, 189, 126 and 0). Its detailed route took
2,085 s at ten threads.
The final stage reads its database.

Sign-off
========

The partition's sign-off was run again on its rebuilt database
(``signoff run signoff/gpe_pipe.toml -j 4 --record``, 889 s). It gives
``SIGNOFF PASS gpe_pipe`` with 28 checks passed, and every recorded
figure equals run 23's (setup +9.4 ps, hold +1.6 ps).

The top's whole sign-off (``signoff run signoff/brivel_gpe.toml -j 8
--record``, 10,931 s) on the final database of ``3e1fc63``::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  rtl          6 of 6 items passed, 118 s
   PASS  bench        17 of 17 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  gatesim      24 of 24 items passed, 197 s
   N/A   antenna      the kit has no antenna rules
   PASS  mutants      2 of 2 items passed, 321 s
   PASS  grid         7 of 7 items passed, 1250 s
   PASS  placement    4 of 4 items passed, 1320 s
   PASS  macros       7 of 7 items passed, 1334 s
   PASS  lvs          7 of 7 items passed, 3599 s
   FAIL  crossings    12 of 15 items passed, 4978 s
   PASS  power        5 of 5 items passed, 5482 s
   PASS  drc          3 of 3 items passed, 5573 s
   PASS  parasitics   3 of 3 items passed, 6668 s
   FAIL  electrical   13 of 25 items passed, 6669 s
   OPEN  slack        70 of 72 items passed, 6670 s
   PASS  corners      17 of 17 items passed, 6670 s
   PASS  ir           2 of 2 items passed, 7489 s
   PASS  clocks       56 of 56 items passed, 8750 s
   PASS  constrained  33 of 33 items passed, 8751 s
   PASS  exceptions   3 of 3 items passed, 8751 s
   PASS  sdc          40 of 40 items passed, 8754 s
   PASS  routing      6 of 6 items passed, 10931 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL brivel_gpe (not signed off): 26 passed; failed: crossings,
   electrical; open: slack

Setup misses by 22.6 ps at SS in func and bist on 8 of 6,525 endpoints
(53.9 ps in all). Every other mode and corner meets setup, and hold is met
everywhere, by 4.1 ps at FF (``pipe2_desc_data[55]``):

=======================================  ==========  ===============
Worst setup endpoints at SS, func        Slack       Start
=======================================  ==========  ===============
``u_desc_slice5.entry0_q[55]``           -22.6 ps    ``pipe5_desc_data[55]``
``u_desc_slice5.entry1_q[55]``           -8.6 ps     ``pipe5_desc_data[55]``
``u_desc_slice5.entry0_q[27]``           -8.5 ps     ``pipe5_desc_data[27]``
``u_verdict_slice2.entry0_q[17]``        -6.0 ps     ``u_pipe2``
``u_desc_slice1.entry1_q[101]``          -4.1 ps     ``pipe1_desc_data[101]``
=======================================  ==========  ===============

Hold, clocks (port register skew 45.0 ps at SS against 50 ps), DRC,
LVS, routing, equivalence, power (576.8 mW) and the workload IR drop
(VDD 1.72%, VSS 1.82%) pass. The routing check ran the die in two
tilings. Their tile reports held 21 and 7 end-of-line, corner and metal
spacing markers, most among the new hold buffers near the south edge,
and the check's own list of violations is empty (rules: 0 violations).
Why the tile markers were not counted was not looked into.

Two pins break the 320 ps slew limit in every mode and corner:
``_17149_/A1`` and ``_16934_/A1`` (0.400 and 0.399 ns at SS), both on
``net17436`` from the BUFx3 ``place17437``. That net was one of the 142
that the route repair took up again. Its wire before the repair was not
timed, so whether the repair lengthened it is not known.

Crossings fail on three items, all in the configuration's entries, not
in the design:

* ``rst_n`` now clears ``u_core_reset_sync.sync_q`` as well as
  ``meta_q``, and the reset entry named only ``meta_q``;
* the chains are stitched by location, and in run 28 the fabric register
  ``u_ahb_slave.snapshot_q[51]`` ends chain 201, where ``request_addr``
  ended one before. The entry for fabric registers at chain ends named
  ``ahb_hrdata`` and ``request_addr``, so the first was unlisted and the
  second matched nothing.

Both entries are mended (``b6fa9b3``). The chains' ends move with each
stitching, so the chain-end entry must follow them. With the mended
entries, ``signoff run --only crossings`` on the same final database
passes 15 of 15 items in 270 s. No whole run has judged them yet.

Own checks
==========

=======================================  ===============================================
Check                                    Result
=======================================  ===============================================
``check_final.tcl``                      fails on hold buffers: 11.3% (5,864 buffers,
                                         427.6 of 3,790 um2); passes SLVT 16.3% (4,484
                                         of 27,535 cells), 16 chains of 144 to 194
                                         flops with each phase balanced, channels
                                         12.0 um
``sim_top_netlist.py``                   pass in 732 s: 208 chains, BIST of six pipes
                                         clean, with the pipe 3 counter macro 2 defect
                                         (polled), and with the pipe 1 rule stage 2
                                         defect read after the pass with TCK stopped
``sim_reset.sh``                         pass: 6 partition and 15 top control outputs,
                                         none unknown after reset
``flat_timing.tcl``                      fails in func and bist: setup -29.5 ps at SS
                                         (13 endpoints, ``u_desc_slice5.read_pointer_q``
                                         into ``u_pipe5/u_front.desc_key[17]``), hold
                                         -4.8 ps at SS and -11.9 ps at FF (5 endpoints,
                                         ``u_pipe3/rsp_error`` into
                                         ``u_cmd_core.rsp_error_q[3]``); shift and
                                         capture meet both; no port path fails
Clock skew (``flat_timing.tcl``)         fails: core_clk 271.1 ps at SS in func
                                         (``u_shift_gen.shift_b_q`` latest), 169.6 ps in
                                         shift, shift_a 100.3 ps at SS; within 100 ps
                                         at FF
``ir_shift.tcl``                         partition passes (VDD 0.101%, VSS 0.119%);
                                         the top fails at VDD 4.47% and VSS
                                         4.86% (99.3 mW), both worst at slew
                                         buffers by the west descriptor pins
                                         (x 9.3 um, y 176 um)
=======================================  ===============================================

The flat hold miss at ``u_cmd_core.rsp_error_q[3]`` lies on a partition
output, where sign-off reads the partition's clock-to-output from the
views' late tables. Sign-off meets hold there, and flat timing misses by
11.9 ps at FF.

The bad-input targets ``flat-timing-bad``, ``ir-shift-bad``,
``ir-shift-top-bad`` and ``gds-merge-bad`` were not run on run 28's final
databases.
No picture of the routed top was drawn; ``runs/brivel_gpe_placed.png``
is run 28's placed top (``make top-image``).
