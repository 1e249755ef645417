# ============================================================================
# floorplan.tcl : brivel_gpe partition row, keep-out, pins and taps
# ============================================================================

source flow/lib/top.tcl

# ============================================================================
# Netlist
# ============================================================================

foreach file [concat [kit_lef] [block_lef]] {
  read_lef $file
}
read_top_corners $setup_corner
read_verilog $::env(NETLIST)
link_design $design_name
read_flow_sdc
set_flow_rc

# One tie cell for each load of the netlist's ties
repair_tie_fanout [primary_cell TIELOx1]/L
repair_tie_fanout [primary_cell TIEHIx1]/H

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Scan flops
# ============================================================================

# Every flop behind a clock mux becomes a scan flop, apart from the
# synchronizers. The shift generator and the TAP keep their plain flops.
source flow/lib/scan_swap.tcl
source flow/brivel_gpe/scan.tcl

set scan_enable [[$block findBTerm scan_en] getNet]
set phases [scanned_flops]
dict for {phase flops} $phases {
  puts "scan flops on phase $phase: [llength $flops]"
}
puts "scan flops: [scan_swap_flops [concat {*}[dict values $phases]] $scan_enable]"

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Coordinates snap down to the site grid, x to sites and y to rows
proc snap_x {value} {
  return [expr {floor($value / 0.054 + 1e-6) * 0.054}]
}
proc snap_y {value} {
  return [expr {floor($value / 0.27 + 1e-6) * 0.27}]
}

# ============================================================================
# Outline
# ============================================================================

# The partitions stand in one row between the spine on the south side and
# the datapath corridor on the north side:
#
#   width    = 2 x side margin + 6 x partition width + 5 x channel
#   height   = width / 3, snapped to rows
#   corridor = height - 2 x core margin - spine - partition height
#
# The S = 4 view (144.342 x 155.52 um) gives a width of
# 2 x 10.8 + 6 x 144.342 + 5 x 11.988 = 947.592 um and a height of
# 315.63 um, which leaves a corridor of 315.63 - 8.64 - 64.8 - 155.52 =
# 86.67 um. A partition of 146.016 x 177.12 um gives 957.636 x 319.14 um
# and a corridor of 68.58 um. The spine holds the 40 um monitor at its
# south edge and a 24.8 um lane north of it for the command and read-back
# buses.
set partition_master [$db findMaster [lindex $hard_blocks 0]]
set partition_width  [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

set die_width  [expr {2 * $side_margin + $partition_count * $partition_width + ($partition_count - 1) * $channel_width}]
set die_height [snap_y [expr {$die_width / $aspect_ratio}]]
set corridor   [expr {$die_height - 2 * $core_margin - $spine_height - $partition_height}]
if {$corridor < $corridor_minimum} {
  set corridor   $corridor_minimum
  set die_height [expr {2 * $core_margin + $spine_height + $partition_height + $corridor}]
}
puts [format "outline %.3f x %.3f um (%.2f:1), partition %.3f x %.3f um, corridor %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $partition_width $partition_height $corridor]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$die_width - $core_margin}]
set core_uy [expr {$die_height - $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $kit/openRoad/make_tracks.tcl

# ============================================================================
# Partition row
# ============================================================================

set row_y     [expr {$core_ly + $spine_height}]
set row_top   [expr {$row_y + $partition_height}]
set row_pitch [expr {$partition_width + $channel_width}]

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == [lindex $hard_blocks 0]" *] {
  get_full_name $cell
}]]
if {[llength $partitions] != $partition_count} {
  error "found [llength $partitions] partitions, expected $partition_count"
}

set index 0
foreach name $partitions {
  set x [expr {$side_margin + $index * $row_pitch}]
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# A hard blockage over each partition and its halo keeps global placement,
# and not only legalization, out of the halo
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
    [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]
}

# ============================================================================
# Monitor keep-out
# ============================================================================

# The monitor stands on the core's south edge below the channel between
# u_pipe3 and u_pipe4, and its centre fixes the bump grid
set west_box  [[$block findInst [lindex $partitions 3]] getBBox]
set east_box  [[$block findInst [lindex $partitions 4]] getBBox]
set monitor_x [expr {([ord::dbu_to_microns [$west_box xMax]] + [ord::dbu_to_microns [$east_box xMin]]) / 2}]
set monitor_y [expr {$core_ly + $monitor_size / 2}]
set monitor_lx [expr {$monitor_x - $monitor_size / 2}]
set monitor_ly [expr {$monitor_y - $monitor_size / 2}]
set monitor_ux [expr {$monitor_x + $monitor_size / 2}]
set monitor_uy [expr {$monitor_y + $monitor_size / 2}]

set keep_out [odb::dbBlockage_create $block \
  [dbu $monitor_lx] [dbu $monitor_ly] [dbu $monitor_ux] [dbu $monitor_uy]]
foreach layer $monitor_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [dbu $monitor_lx] [dbu $monitor_ly] [dbu $monitor_ux] [dbu $monitor_uy]
}

# Rows are split around the keep-out, so that no rail, tap or filler is
# drawn inside it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu $monitor_ly] || [$box yMin] >= [dbu $monitor_uy]} continue
  set site    [$row getSite]
  set name    [$row getName]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set left    [$box xMin]
  set right   [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {([dbu [snap_x $monitor_lx]] - $left) / $spacing}]
  set east_start [expr {$left + int(ceil(double([dbu $monitor_ux] - $left) / $spacing)) * $spacing}]
  set east_sites [expr {($right - $east_start) / $spacing}]
  odb::dbRow_create $block ${name}_west $site $left [$box yMin] $orient HORIZONTAL $west_sites $spacing
  odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $spacing
}

# The spine's top row ends on the partitions' halo, and the VSS rail on its
# upper edge met no M5 strap, since the strap's via would reach into the
# halo. Fed only from the channels along 18 nm rails, it read a shift drop
# of 398 mV (VSS 56.9%) in run 16, so the row is left out.
set spine_top [dbu [expr {$row_y - $macro_halo}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] == $spine_top} {
    puts "spine's top row [$row getName] removed"
    odb::dbRow_destroy $row
  }
}

# ============================================================================
# Slice areas
# ============================================================================

# The descriptor slices take the corridor's west end, next to their pins,
# and the verdict slices its east end, but for those whose partition lies
# beyond slice_reach (setup.tcl), which stand at that reach from their
# partition's edge. The global placer takes no region
# beside macros, since it counts every fixed instance into the region's
# area, so the slice registers are set out here in name order at half
# density and held FIRM until global placement has placed the rest.
# They are sorted by their names. Sorting the handles, which hold the
# instances' addresses, gave a different order in every run.
set corridor_ly [expr {$row_top + $macro_halo}]

proc set_out {lx ux patterns} {
  global block corridor_ly core_uy
  set named [lmap cell [get_cells $patterns] {
    set inst [sta::sta_to_db_inst $cell]
    list [$inst getName] $inst
  }]
  set insts [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
  set width   [[[lindex $insts 0] getMaster] getWidth]
  set height  [[[lindex $insts 0] getMaster] getHeight]
  set columns [expr {int(([dbu $ux] - [dbu $lx]) / (2 * $width))}]
  set rows    [expr {int(([dbu $core_uy] - [dbu $corridor_ly]) / $height)}]
  set needed  [expr {([llength $insts] + $columns - 1) / $columns}]
  set step    [expr {max(1, $rows / $needed)}]
  set index 0
  foreach inst $insts {
    set x [expr {[dbu $lx] + ($index % $columns) * 2 * $width}]
    set y [expr {[dbu $core_uy] - (1 + ($index / $columns) * $step) * $height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "[llength $insts] slice registers in $columns columns, every $step rows"
}

# Registers of the slices of partition index, by the names that synthesis
# gives them
proc slice_cells {kind index} {
  if {$kind eq "descriptor"} {
    return [list "u_desc_slice${index}.*" "pipe${index}_desc_ready*"]
  }
  return [list "u_verdict_slice${index}.*" "pipe${index}_verdict_valid*"]
}

set shared_descriptor {}
set shared_verdict    {}
set index 0
foreach name $partitions {
  set box  [[$block findInst $name] getBBox]
  set west [snap_x [expr {[ord::dbu_to_microns [$box xMin]] - $slice_reach}]]
  if {$west > $core_lx + $descriptor_area_width} {
    puts "descriptor slice $index at $west um"
    set_out $west [expr {$west + $slice_area_width}] [slice_cells descriptor $index]
  } else {
    lappend shared_descriptor {*}[slice_cells descriptor $index]
  }
  set east [snap_x [expr {[ord::dbu_to_microns [$box xMax]] + $slice_reach}]]
  if {$east < $core_ux - $verdict_area_width} {
    puts "verdict slice $index at $east um"
    set_out [expr {$east - $slice_area_width}] $east [slice_cells verdict $index]
  } else {
    lappend shared_verdict {*}[slice_cells verdict $index]
  }
  incr index
}
set_out $core_lx [expr {$core_lx + $descriptor_area_width}] $shared_descriptor
set_out [expr {$core_ux - $verdict_area_width}] $core_ux $shared_verdict

# ============================================================================
# Pins
# ============================================================================

# Descriptor pins take the west edge beside the corridor, verdict pins the
# east edge beside the corridor. Pins beside u_pipe0 or u_pipe5 would have
# to turn north in the 10.8 um side margin, which also carries those
# partitions' own buses: in run 14 about 300 descriptor inputs there left
# the margin overflowed at global route and their nets detoured by up to
# 160 fF. Each pipe's scan bits stand below their partition. The clocks,
# resets, AHB-Lite and TAP take the south edge west of the monitor, the
# rest of the scan ports the south edge east of it.
set_io_pin_constraint -pin_names [get_ports [dict get $pin_sides west]] \
  -region left:$corridor_ly-$core_uy
set_io_pin_constraint -pin_names [get_ports [dict get $pin_sides east]] \
  -region right:$corridor_ly-$core_uy

set pipe_scan_names {}
set index 0
foreach name $partitions {
  set bits {}
  for {set bit [expr {32 * $index}]} {$bit < 32 * ($index + 1)} {incr bit} {
    lappend bits "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set box [[$block findInst $name] getBBox]
  set x   [ord::dbu_to_microns [$box xMin]]
  set_io_pin_constraint -pin_names [get_ports $bits] -region bottom:$x-[expr {$x + $partition_width}]
  lappend pipe_scan_names {*}$bits
  incr index
}

set south_west_hi [expr {$monitor_lx - 10.0}]
set south_east_lo [expr {$monitor_ux + 10.0}]
set south_ports   [get_ports [dict get $pin_sides south]]
set control_ports [lsearch -all -inline -not -regexp [lmap port $south_ports {get_full_name $port}] {^(scan_|shift_)}]
set test_ports    [lsearch -all -inline -regexp [lmap port $south_ports {get_full_name $port}] {^(scan_|shift_)}]
set test_ports    [lmap port $test_ports {expr {$port in $pipe_scan_names ? [continue] : $port}}]
set_io_pin_constraint -pin_names [get_ports $control_ports] -region bottom:$core_lx-$south_west_hi
set_io_pin_constraint -pin_names [get_ports $test_ports]    -region bottom:$south_east_lo-$core_ux

# Pins stand three tracks apart, which leaves 819 slots on the west edge
# for its 780 descriptor pins, so they spread over the whole 67.5 um. At
# two tracks the placer filled every M4 and M6 slot from y 247 to 287 um
# and left 289 to 302 um empty. In run 19 the input and hold buffers
# behind that stretch overflowed 60 edges of the first global route (35 on
# M4, 13 on M6, 10 on M2), and the reroute after repair stopped on 33
# gcells at x 6.8 to 10.8 um, y 243 to 282 um.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 3 -min_distance_in_tracks

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance \
  -tapcell_master [primary_cell TAPCELL] \
  -endcap_master  [primary_cell TAPCELL] \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

save_stage 2_1_floorplan
