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
top-publish`` on the flow of ``2c27b3e``. Figures that touch the SRAMs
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
41 s. Its sign-off was not run again.

The top, from each stage's report (setup at SS in func, the flow's own
timing on placement estimates or global routes):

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
(``720f30d``). In the stage's rerun the first route stopped on the same
pin after the same passes (6,932 violations after the first, 204 after
the second), the session took the wire of ``scan_enable_tree_net_0_108``
out and began the second route. That route had not finished when this
run ended and was stopped, so run 28 has no final top database.

Not run
=======

Nothing was judged on a final top: no sign-off run, and none of
``check_final.tcl``, ``sim_top_netlist.py``, ``sim_reset.sh``,
``flat_timing.tcl`` or ``ir_shift.tcl`` on it. Run 27's sign-off and
own checks judged the top before the repairs and stand for no figure of
this run. ``runs/brivel_gpe_placed.png`` is run 28's placed top, drawn
by ``make top-image`` from its placement database (partitions in blue,
the process monitor keep-out in red, cells in grey); no picture of the
routed top was drawn.

What was run on run 28's databases:

=======================================  ===============================================
Check                                    Result
=======================================  ===============================================
``check_final.tcl`` on the timing ECO's  fails on hold buffers: 11.2% (5,649 buffers,
database, before the cell ECO            412.0 of 3,672 um2); passes SLVT 16.9% (4,500
                                         of 26,616 cells), 16 chains of 144 to 194
                                         flops with each phase balanced, channels
                                         12.0 um
``sim_top_netlist.py`` on the placed     pass in 1,100 s: 208 chains, BIST of six pipes
top and the final partition netlists     clean, with the pipe 3 counter macro 2 defect
                                         (polled), and with the pipe 1 rule stage 2
                                         defect read once after the pass with TCK
                                         stopped (first read done 0 on every pipe,
                                         second read the result)
``sim_top_netlist.py --bad`` on the      11 of 11 bad inputs fail as expected, the new
placed top                               stopped-TCK plan with the wrong macro among
                                         them, after the chain length and phase
                                         patterns were loosened (``892b131``)
``signoff run --early`` on the           lock, sdc, constrained and exceptions pass
synthesized top                          in every mode, without the partition's views
Function checks (CI dry run of           lock, design, bench, coverage (99.5% of
``892b131``)                             lines, 99.0% of branches) and mutants (28 of
                                         30, 18 of 20) pass at the top; 12 of 12
                                         landing checks pass
=======================================  ===============================================
