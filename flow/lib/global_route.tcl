# ============================================================================
# global_route.tcl : global route and repair on its parasitics
# ============================================================================

source flow/lib/common.tcl
source flow/$design_name/clock.tcl

load_stage $build/4_cts.odb [list $setup_corner $hold_corner]
read_tree_sdc

# ============================================================================
# Global route
# ============================================================================

lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_layers -]
# A level may give its own adjustments as layer range and fraction pairs
if {![info exists global_route_adjustments]} {
  set global_route_adjustments [list $bottom_layer-$top_layer 0.25]
}
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
if {![info exists global_route_options]} {
  set global_route_options {-congestion_iterations 30}
}
global_route -verbose {*}$global_route_options \
  -congestion_report_file $build/reports/5_1_global_route.congestion.rpt
estimate_parasitics -global_routing

report_stage 5_0_global_route
report_clock_stage 5_0_global_route

# ============================================================================
# Repair
# ============================================================================

# Wire loads from the routes replace the placement estimate, so setup and
# hold are repaired again and the changed nets rerouted. A level may leave
# this repair out (global_route_repair 0) and keep its tree stage's repair.
# A level may add options to the setup repair (global_route_setup_options).
if {![info exists global_route_repair]} {
  set global_route_repair 1
}
if {![info exists global_route_setup_options]} {
  set global_route_setup_options {}
}
if {$global_route_repair} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 {*}$global_route_setup_options
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
  set_dont_use $hold_cells
  detailed_placement
  # A level that allows congestion allows it in the reroute too
  global_route -end_incremental {*}[lsearch -all -inline $global_route_options -allow_congestion] \
    -congestion_report_file $build/reports/5_1_global_route.congestion.rpt
  estimate_parasitics -global_routing
}

report_stage 5_1_global_route
report_clock_stage 5_1_global_route
save_stage 5_1_global_route
