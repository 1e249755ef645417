# ============================================================================
# clock.tcl : brivel_gpe clock tree and routing settings
# ============================================================================

source flow/lib/top.tcl

set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root      BUFx12f_ASAP7_75t_L
set clock_layer     M5
set clock_options   {-sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60}
set tree_roots {
  tree_a       u_clock_mux_a.u_output_gate/Y
  tree_b       u_clock_mux_b.u_output_gate/Y
  tree_c       u_clock_mux_c.u_output_gate/Y
  tree_fabric  u_clock_mux_fabric.u_output_gate/Y
}

# Phase nets below the muxes get taps by band, a tree below each tap, and
# pads that balance taps and partitions (clock_trunk.tcl). The fabric and
# TAP trees are compact and built plainly.
set phase_nets      {clk_group_a clk_group_b clk_group_c}
set plain_tree_nets {clk_fabric tck}
set clock_tap_bands 6
set clock_tap_master BUFx16f_ASAP7_75t_L
set clock_pad_master BUFx4_ASAP7_75t_L
set clock_balance_tolerance_ps 15
set clock_balance_rounds 6
set clock_leaf_reach_um  30
set shift_generator  u_shift_gen.

# In shift the fabric mux passes phase A: its registers are balanced with
# phase A's under the shift constraints (clock_trunk.tcl)
set shift_sdc        constraints/brivel_gpe/shift.sdc
set shift_fabric_mux u_clock_mux_fabric.u_output_gate

# Stage loads read the partitions' views as well
proc load_stage {database corners} {
  load_top_stage $database $corners
}

# Hold repair margin. Flat timing reads hold 4 to 6 ps worse than the
# views do. At 15 ps, as in the partition, the functional and shift hold
# repairs of the tree stage took 10.3% of the cell area on run 20's views,
# over the 10% limit.
set hold_margin     10
set hold_cells      {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Repair margins against sign-off's extraction. Slew takes 30%, because
# run 18's long top nets read up to 0.497 ns at SS at sign-off against the
# 0.32 ns limit (72 pins, most at the inputs of the repair's own wire
# buffers), after a repair aimed 10% under the limit.
set setup_margin_ps 10
set slew_margin_pct 30

# Global routing counts the routes to the partitions' pins, which lie in
# the abstract's blocked outline, as overflow: in run 11 every one of the
# 1,055 gcells that it listed had no capacity, and 993 lay inside a
# partition. The detailed router reaches the pins through their own shapes,
# so global routing may end with overflow.
#
# Run 11 ended with 85,327 overflowed gcells after three rounds and 2,184
# after thirty, with long nets detoured on M2 and M3. With the pins beside
# the corridor and the turn buffers at the channels' mouths (run 15), three
# rounds at a flat adjustment of 0.25 left 4,198 and a WNS of -304 ps at
# SS; with M2 and M3 reduced to 0.4 and 0.6 of their tracks, which moves
# long nets up, thirty rounds ended without overflow in 4 minutes. M2 keeps
# half its tracks for the west descriptor pins: in run 28, with about 3,250
# hold buffers within 20 um of them, 0.4 left 46 gcells overflowed there
# after thirty rounds, and the reroute after repair stopped (GRT-0232).
set global_route_adjustments {M2 0.5 M3 0.4 M4-M7 0.25}
set global_route_options {-allow_congestion -congestion_iterations 30}

# The setup repair there keeps every buffer: in run 16 its first buffer
# removal left a vertical edge's usage below zero in the incremental route
# (GRT-0229, usage 65534) and stopped the stage, and in run 15 it removed
# one of the turn buffers.
set global_route_setup_options {-skip_buffer_removal}

# Repair at global route runs on these routes: in run 15 it took setup at
# SS from -474.8 to -267.8 ps and hold at FF from -29.9 to +14.9 ps, with
# the whole stage taking 30 minutes at eight threads.
