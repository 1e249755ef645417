..
   ==========================================================================
   11_top_tree_and_route.rst : top clock trees, global and detailed route
   ==========================================================================

===============================================
Run 11: brivel_gpe clock trees and global route
===============================================

The top rebuilt from synthesis with ``make top-cts THREADS=8`` on the
partition views of run 10, then global and detailed routing by the same
scripts at eight threads. Figures are the flow's own, at SS in func unless
stated, on partition views that rest on the typical-only SRAM views, so
they are estimates. Commits ``10ba66d`` (trees) and ``2361b3e`` (global
route settings).

Placement
=========

With the final partition views of run 10 the placed top reaches a WNS of
-55.5 ps and a TNS of -148 ps (run 08: -75.3 ps and -11,562 ps). The worst
paths still run from the descriptor slices at the west end of the
corridor to ``u_pipe5``.

Clock trees
===========

Two faults kept the tree stage from building.

* The tree builder copies a clock net's driver when the net's loads lie
  far apart, unless that driver is fixed. With clocks on the mux outputs it
  moved each phase's registers onto unbuffered copies of the AO22 gate,
  so ``clk_group_b`` and ``clk_group_c`` reported ``1 sinks. Skipping``.
  The muxes are now fixed before the tree.
* Built from the mux as one tree, each phase's register tree joined sinks
  at the west end of the corridor to branches at its east end (one leaf
  path ran 600 um back through five wire buffers). Arrivals within a
  phase spread over 350 to 560 ps.

The phases are now split by band under tap buffers, with a tree below
each tap, and the taps and the partitions' clock pins (with the view's
clock tree delay of 138 ps at SS) are padded to one mean arrival::

   clock taps: 8
   clock balance round 6: clktap_clk_group_a_0   892.1 ps, 21.8 ps short (pad 26.1 ps)
   clock balance round 6: clktap_clk_group_b_5   913.9 ps,  0.0 ps short (pad 26.1 ps)
   clock balance round 6: u_pipe0/clk            891.9 ps, 22.0 ps short (pad 26.1 ps)
   clock pads: 209

=========================  ================  ================
Figure                     tree stage        global route
=========================  ================  ================
setup WNS, SS              -162.3 ps         -348.1 ps
setup TNS, SS              -43,242 ps        -192,141 ps
hold, FF                   +14.7 ps          +1.6 ps
hold buffers               3,699, 9.1%       3,699, 9.1%
SLVT share                 6.0%              6.0%
=========================  ================  ================

The insertion delay of about 900 ps costs setup through the 5% derates,
which the common path up to the muxes does not recover. The worst paths
are the descriptor buses from the west slices to ``u_pipe5`` and the
ready feedback to the slices.

Global route
============

Global routing with thirty rounds ended with 2,184 overflowed gcells
(``GRT-0116``). Of the 1,055 that its report lists, every one had no
capacity and 993 lay inside a partition, most within 15 um of its edge,
on the routes to the partitions' pins. Its detours on M2 and M3 then gave
nets of 150 fF with 1.8 ns of wire delay (WNS -6,985 ps), and the repair
that followed, with incremental rerouting, had not ended its first pass
of ``repair_design`` after 20 minutes, so it was stopped.

The run that stands uses three rounds, allows the overflow, and leaves
the repair to the tree stage: 85,327 overflowed gcells, 75,146 of them on
M2, and a WNS of -348 ps.

Detailed route
==============

The first pass of detailed routing reached 10% in 6 minutes with 8,925
markers and 30% after about 30 minutes with 42,771, and was stopped then
to leave the machine to the partition's rebuild (run 13). At that rate the
first pass alone would take over an hour and a half.

What is next
============

* Long nets on M2 and M3: layer assignment by length, or fewer long
  descriptor wires (the ready feedback registered near the pipes).
* The pins' gcells: a pin access halo or a finer global grid at the
  partitions' edges.
* A shorter tree: the taps' padding to the slowest band adds up to
  600 ps.
