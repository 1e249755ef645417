# ============================================================================
# global_place.tcl : brivel_gpe port buffers and global placement
# ============================================================================

source flow/lib/top.tcl

load_top_stage $build/2_2_pdn.odb $setup_corner
estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell [primary_cell BUFx2]

# Buffers at the channels' mouths, held while the rest is placed
source flow/brivel_gpe/turns.tcl
set turn_buffers [insert_turn_buffers]
foreach inst $turn_buffers {
  $inst setPlacementStatus FIRM
}
puts "turn buffers: [llength $turn_buffers]"

global_placement -timing_driven -density $place_density \
  -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================

# The top's own chains take scan bits 192 to 207, shared among the groups in
# proportion to their flops, phase A first. The fabric registers shift on
# phase A through the fabric mux, whose tree runs ahead of phase A's taps.
# Behind phase A flops they are hold-safe, but ahead of them they missed
# hold at 195 scan inputs (up to 88.8 ps at SS in run 18's sign-off). So
# the fabric chains start with the phase A flops nearest the fabric and
# end with the fabric registers, which evens out all of phase A's chains.
source flow/lib/scan.tcl
source flow/brivel_gpe/scan.tcl

set groups [dict create a {} fabric {} b {} c {}]
foreach inst [scan_tied_flops] {
  set group [flop_group $inst]
  if {$group eq ""} {
    error "scan flop [$inst getName] is on no shift phase"
  }
  dict lappend groups $group $inst
}
set chain_counts [phase_chain_counts [dict map {group flops} $groups {llength $flops}] \
  $scan_chains $scan_chain_limit]

# Phase A and fabric lengths
set phase_a_flops [dict get $groups a]
set fabric_flops  [dict get $groups fabric]
set plain_chains  [dict get $chain_counts a]
set mixed_chains  [dict get $chain_counts fabric]
set phase_a_lengths [equal_lengths [expr {[llength $phase_a_flops] + [llength $fabric_flops]}] \
  [expr {$plain_chains + $mixed_chains}]]
set plain_lengths [lrange $phase_a_lengths $mixed_chains end]
set mixed_lengths [lrange $phase_a_lengths 0 [expr {$mixed_chains - 1}]]
set fabric_lengths [equal_lengths [llength $fabric_flops] $mixed_chains]
set lead_lengths [lmap mixed $mixed_lengths fabric $fabric_lengths {expr {$mixed - $fabric}}]
if {[tcl::mathfunc::min {*}$lead_lengths] < 1} {
  error "fabric chains of $mixed_lengths flops cannot hold $fabric_lengths fabric flops"
}

# Phase A flops nearest the fabric lead its chains
set fabric_x 0
set fabric_y 0
foreach inst $fabric_flops {
  lassign [$inst getLocation] x y
  set fabric_x [expr {$fabric_x + double($x) / [llength $fabric_flops]}]
  set fabric_y [expr {$fabric_y + double($y) / [llength $fabric_flops]}]
}
set by_distance [lsort -real -index 0 [lmap inst $phase_a_flops {list [manhattan $inst $fabric_x $fabric_y] $inst}]]
set lead_count [tcl::mathop::+ {*}$lead_lengths]
set lead_flops  [lmap entry [lrange $by_distance 0 [expr {$lead_count - 1}]] {lindex $entry 1}]
set plain_flops [lmap entry [lrange $by_distance $lead_count end] {lindex $entry 1}]

# Chain members, each part entered from its scan_in pin and a fabric part
# from the phase A flop ahead of it
set chains {}
set bit $scan_first_bit
foreach part [cut_parts [scan_order $plain_flops $scan_bands] $plain_lengths] {
  lappend chains a $bit [enter_part $part {*}[port_center "scan_in\[$bit\]"]]
  incr bit
}
foreach lead [cut_parts [scan_order $lead_flops $scan_bands] $lead_lengths] \
        fabric [cut_parts [scan_order $fabric_flops $scan_bands] $fabric_lengths] {
  set lead [enter_part $lead {*}[port_center "scan_in\[$bit\]"]]
  lappend chains a $bit [concat $lead [enter_part $fabric {*}[[lindex $lead end] getLocation]]]
  incr bit
}
foreach group {b c} {
  set flops [dict get $groups $group]
  set lengths [equal_lengths [llength $flops] [dict get $chain_counts $group]]
  foreach part [cut_parts [scan_order $flops $scan_bands] $lengths] {
    lappend chains $group $bit [enter_part $part {*}[port_center "scan_in\[$bit\]"]]
    incr bit
  }
}

set dbu_per_um [[ord::get_db_block] getDefUnits]
set chain_list $build/scan_chains.txt
set list_channel [open $chain_list w]
foreach {phase bit members} $chains {
  stitch_chain shift_$phase $members "scan_in\[$bit\]" "scan_out\[$bit\]" $list_channel
  puts [format "scan chain %d on shift_%s: %d flops, head %s %.1f um from scan_in" $bit $phase \
    [llength $members] [[lindex $members 0] getName] \
    [expr {[manhattan [lindex $members 0] {*}[port_center "scan_in\[$bit\]"]] / $dbu_per_um}]]
}
close $list_channel
puts "scan ties removed: [scan_remove_idle_ties]"

# The slice registers set out in the floorplan and the turn buffers are
# free again for repair and legalization
foreach cell [get_cells [concat {*}[dict values $slice_registers]]] {
  [sta::sta_to_db_inst $cell] setPlacementStatus PLACED
}
foreach inst $turn_buffers {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

report_stage 3_1_global_place
save_top_stage 3_1_global_place
