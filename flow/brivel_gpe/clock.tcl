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

# Stage loads read the partitions' views as well
proc load_stage {database corners} {
  load_top_stage $database $corners
}

# Hold repair as in the partition: flat timing reads hold 4 to 6 ps worse
# than the views do
set hold_margin     15
set hold_cells      {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Repair margins against sign-off's extraction. The routed partition read
# 0.4 ps of setup and 7 ps of slew (2%) worse at sign-off than the flow's
# global route estimate.
set setup_margin_ps 10
set slew_margin_pct 10

# Global routing counts the routes to the partitions' pins, which lie in
# the abstract's blocked outline, as overflow. Of the 1,055 gcells that it
# reported in run 11, every one had no capacity and 993 lay inside a
# partition, most within 15 um of its edge. The detailed router reaches the
# pins through their own shapes, so global routing may end with overflow.
# Thirty rounds took 25 minutes, left 2,184 and detoured long nets on M2
# and M3 by up to 1.8 ns of wire delay. Three rounds leave 85,327, mostly
# on M2 (run 11), and the detailed router takes the rest.
set global_route_options {-allow_congestion -congestion_iterations 3}

# Repair at global route is left out: repair_design with incremental
# rerouting ran 20 minutes on the top's 23,834 nets in run 11 without
# ending its first pass. The tree stage's repair stands, and the long
# nets' slews are judged at sign-off.
set global_route_repair 0
