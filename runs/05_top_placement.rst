..
   ==========================================================================
   05_top_placement.rst : constraints, floorplan and placement of the top
   ==========================================================================

==========================================
Run 05: brivel_gpe floorplan and placement
==========================================

Synthesis first turned each clock mux into AND-OR gates with generated
names, merged ``shift_a_q`` with its tester copy and left ``scan_mode`` only
as an inverted flop output, so the constraints had no stable pins. The two
wrappers ``gpe_clock_mux`` and ``gpe_shift_gen`` now instantiate kit cells
with fixed names (an inverter pair and an AO22 for each mux, a BUFx4 for
each phase and for ``shift_a_out``). The generated clocks stand on the
phase drivers' outputs with ``-edges {1 11 21}``, ``{4 14 24}`` and
``{7 17 27}``. The top testbench still passes all its runs.

The early check on the synthesized top passes in all four modes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  constrained  33 of 33 items passed, 94 s
   PASS  exceptions   3 of 3 items passed, 94 s
   PASS  sdc          40 of 40 items passed, 97 s
   figures: timed_endpoints=15934 exceptions=55 excepted_endpoints=1980 max_delays_ns=8

The floorplan (``flow/brivel_gpe/floorplan.tcl``, commit ``8832f9e``) sets
the six partitions in one row in R0 with 11.988 um channels, the slices at
the two ends of the corridor, the 40 x 40 um monitor keep-out on a bump
site in the spine below the channel between ``u_pipe3`` and ``u_pipe4``,
M7 straps and an M8/M9 mesh, and a bump map that alternates VDD and VSS by
whole lines. The picture ``brivel_gpe_placed.png`` beside this record
shows the placement with the S = 5 views, drawn by ``make top-image``.

The placements are compared below. Both use timing in func at SS with
placement parasitics.

=====================================  ==================  ==================
Figure                                 S = 4 views         S = 5 views
=====================================  ==================  ==================
outline (um)                           947.6 x 315.6       957.6 x 319.1
utilization                            48%                 54%
placed WNS                             +3.4 ps             -164.9 ps
placed TNS                             0                   -366 ps
=====================================  ==================  ==================

The first column, at commit ``8832f9e``, is a trial with the abstract of
the S = 4 partition, so it does not describe this release. The second was
run afterwards on the same scripts with the S = 5 views. It misses the
goal of -50 ps and is open. Its worst endpoints are partition inputs at the
far end of the row (``u_pipe5/desc_valid`` at -164.9 ps, ``u_pipe5/pipe_en``
at -87.2 ps, ``u_pipe4/desc_valid`` at -33.8 ps). The S = 5 view asks
297 ps of setup at these pins, which leaves about 610 ps for some 900 um
of wire from the descriptor slices, and that wire takes about 750 ps at
the platform's wire RC on the lower layers. The 600 ps budget holds only
if these nets are routed on M6 and M7, which the flow does not yet ask
for. Sixteen slew violations also remain after the last legalization.

The views that ``make views`` writes name the partition's pins as escaped
scalars (``desc_data\[0\]``), while the top instantiates ``gpe_pipe`` with
bus ports. A sign-off timing session on those views stops with signal 11
in ``sta::FindRegClkPins::matchPin``. Views regrouped into buses link and
time correctly, but the regrouping is not part of the flow yet, so CI runs
the top's early check without the partition's Liberty, which leaves the
paths through the partitions unjudged there.
