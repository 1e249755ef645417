# ============================================================================
# cts.tcl : brivel_gpe clock trees below the muxes, balanced in func
# ============================================================================

# The tree stage runs in four sessions: this one builds the trees and
# balances them under the functional constraints, cts_shift.tcl balances
# the fabric registers with phase A under the shift constraints,
# cts_repair.tcl repairs, and cts_shift_hold.tcl repairs hold in shift. An
# input delay with a reference pin cannot be replaced in a session, so
# each set of constraints gets its own.

source flow/lib/common.tcl
source flow/brivel_gpe/clock.tcl
source flow/brivel_gpe/clock_trunk.tcl

load_stage $build/3_2_place.odb [list $setup_corner $hold_corner]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# ============================================================================
# Trees
# ============================================================================

# The trees are built from clocks defined on the clock muxes' outputs and
# on tck alone. With the clocks on the ports, the tree builder takes the
# muxes for clock gates, copies them and reconnects their inputs, and the
# constraints name those cells. The root net clk reaches only the muxes and
# the shift generator beside them, and keeps its port buffer.
#
# The tree builder also copies a clock net's driver when the net's loads
# lie far apart, unless the driver is fixed: with the muxes free it moved
# each phase's registers onto unbuffered copies of the AO22 gate and built
# a tree only for the registers left beside it. The muxes, and the taps
# below, are therefore fixed where they stand.
set block [ord::get_db_block]
delete_clock [all_clocks]
foreach {name pin} $tree_roots {
  [$block findInst [lindex [split $pin /] 0]] setPlacementStatus FIRM
  create_clock -name $name -period 1000 [get_pins $pin]
}
create_clock -name tree_tck -period 1000 [get_ports tck]

# The partitions' clock pins on the phase nets, before the tree
# builder buffers the trunks
set block_clock_pins {}
foreach net_name $phase_nets {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isBlock]} {
      lappend block_clock_pins $iterm
    }
  }
}

# Taps by band for the three phases (clock_trunk.tcl)
set taps {}
foreach net_name $phase_nets {
  lappend taps {*}[trunk_make_taps $net_name $clock_tap_bands $clock_tap_master]
}
detailed_placement
foreach tap $taps {
  $tap setPlacementStatus FIRM
}
set tree_nets [concat [lmap tap $taps {[[$tap findITerm Y] getNet] getName}] $plain_tree_nets]
puts "clock taps: [llength $taps]"
# -repair_clock_nets also buffers the trunks from the muxes to the taps
# and partitions, which are not among the tree's nets
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -clk_nets $tree_nets \
  -repair_clock_nets -dont_use_dummy_load {*}$clock_options

delete_clock [all_clocks]

# The tck tree's sinks are sparse, and its H-tree left a leaf buffer 92 um
# from its four registers, whose clock pins read 61.7 ps of slew at TT at
# sign-off (run 21, limit 60 ps). Such leaves are moved onto their
# registers.
puts "clock leaves moved: [trunk_pull_leaves tck $clock_leaf_reach_um]"

# The shift generator's registers sit on the root net. A tap of their own
# joins the balance below, so that shift_a_out leaves a register clocked at
# the core registers' mean arrival, and the phases start from it.
set shift_tap [trunk_make_group_tap $shift_generator $clock_tap_master clktap_shift_generator]
detailed_placement
$shift_tap setPlacementStatus FIRM

read_tree_sdc

# Balance: every tap's registers and every partition's registers of the
# three phases to one mean arrival at the setup corner
set block_latency [trunk_block_latency [file join $view_folder gpe_pipe_$setup_corner.latency]]
puts "partition registers' mean clock arrival from its pin: $block_latency ps"
set entries {}
foreach tap $taps {
  lappend entries [list [$tap getName] [$tap findITerm A] [trunk_tap_sinks $tap] 0.0]
}
lappend entries [list [$shift_tap getName] [$shift_tap findITerm A] [trunk_tap_sinks $shift_tap] 0.0]
foreach iterm $block_clock_pins {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lappend entries [list $pin $iterm [list $pin] $block_latency]
}
set pads [trunk_balance $entries $clock_pad_master $clock_balance_tolerance_ps $clock_balance_rounds]
puts "clock pads: [llength $pads]"

global_connect
write_db $build/4_0_cts_trees.odb
