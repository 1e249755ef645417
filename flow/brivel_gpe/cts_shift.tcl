# ============================================================================
# cts_shift.tcl : brivel_gpe fabric registers balanced with phase A in shift
# ============================================================================

# Second session of the tree stage (cts.tcl). In shift the fabric mux
# passes phase A to the fabric registers; pads in front of its phase input
# bring them to phase A's mean arrival (clock_trunk.tcl), timed under the
# shift constraints alone.

source flow/lib/common.tcl
source flow/brivel_gpe/clock.tcl
source flow/brivel_gpe/clock_trunk.tcl

load_stage $build/4_0_cts_trees.odb [list $setup_corner]
set_wire_rc -clock -layer $clock_layer
delete_clock [all_clocks]
set ::clock_tree_built 1
read_checked_sdc $shift_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set phase_a_taps {}
foreach inst [$block getInsts] {
  if {[string match "clktap_[lindex $phase_nets 0]_*" [$inst getName]]} {
    lappend phase_a_taps $inst
  }
}
if {[llength $phase_a_taps] == 0} {
  error "cts_shift.tcl: no tap of [lindex $phase_nets 0]"
}
set first_pad 0
foreach inst [$block getInsts] {
  if {[regexp {^clkpad_(\d+)$} [$inst getName] -> index]} {
    set first_pad [expr {max($first_pad, $index + 1)}]
  }
}
set pads [trunk_balance_shift $shift_fabric_mux $phase_a_taps \
  $clock_pad_master $clock_balance_tolerance_ps $clock_balance_rounds $first_pad]
puts "shift pads in front of the fabric mux: [llength $pads]"

global_connect
write_db $build/4_0_cts_shift.odb
