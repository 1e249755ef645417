# ============================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage $build/2_2_pdn.odb $setup_corner

buffer_ports -inputs -outputs -buffer_cell [primary_cell BUFx2]

global_placement -timing_driven -density $place_density \
  -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================

# One phase (the partition's clk) with every flop, 32 chains by location
set chain_list $build/scan_chains.txt
file delete $chain_list
set lengths [stitch_scan_group clk [scan_tied_flops] [scan_port_names scan_in $scan_chains] \
  [scan_port_names scan_out $scan_chains] $scan_bands $chain_list]
puts "scan chains: [llength $lengths] of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
puts "scan ties removed: [scan_remove_idle_ties]"

estimate_parasitics -placement

report_stage 3_1_global_place
save_stage 3_1_global_place
