# ============================================================================
# pdn.tcl : brivel_gpe rails, straps, bump mesh and partition vias
# ============================================================================

source flow/lib/top.tcl

read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Bump grid
# ============================================================================

# The bump grid is centred on the monitor's site, below the channel between
# u_pipe3 and u_pipe4, and the M9 straps lie under its columns. Columns
# alternate VDD and VSS, so every strap carries the rail of its bumps.
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in $hard_blocks ? [$inst getName] : [continue]}
}]]
set west_box  [[$block findInst [lindex $partitions 3]] getBBox]
set east_box  [[$block findInst [lindex $partitions 4]] getBBox]
set core      [$block getCoreArea]
set die       [$block getDieArea]
set monitor_x [expr {([microns [$west_box xMax]] + [microns [$east_box xMin]]) / 2}]
set monitor_y [expr {[microns [$core yMin]] + $monitor_size / 2}]

set columns {}
for {set x [expr {$monitor_x - floor(($monitor_x - [microns [$core xMin]] - $bump_pad / 2) / $bump_pitch) * $bump_pitch}]} \
    {$x + $bump_pad / 2 <= [microns [$core xMax]]} {set x [expr {$x + $bump_pitch}]} {
  lappend columns $x
}
set rows {}
for {set y $monitor_y} {$y + $bump_pad / 2 <= [microns [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
  lappend rows $y
}
puts [format "bumps: %d columns from x = %.3f um, VDD first, %d rows from y = %.3f um" \
  [llength $columns] [lindex $columns 0] [llength $rows] [lindex $rows 0]]

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $power_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

# A strap's offset places its centre line and counts from the core's edge.
# Counted to its edge instead, the straps of runs 05 to 15 lay 10 um west
# of their bump columns, and a third of the bump points missed them.
foreach dx $bump_strap_offsets {
  add_pdn_stripe -grid core -layer $bump_strap_layer -width $bump_strap_width \
    -spacing [expr {$bump_pitch - $bump_strap_width}] -pitch [expr {2 * $bump_pitch}] \
    -offset [expr {[lindex $columns 0] + $dx - [microns [$core xMin]]}] -starts_with POWER
}

foreach {pair cut_pitch} $power_connects {
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers $pair
  } else {
    add_pdn_connect -grid core -layers $pair -cut_pitch $cut_pitch
  }
}

# ============================================================================
# Partition grid
# ============================================================================

# The partitions' supply pins run along M6 across each block, so the M7
# straps above reach them through vias alone
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $hard_blocks \
  -orient {R0} -halo [lrepeat 4 $macro_halo]
foreach {pair cut_pitch} $block_connects {
  add_pdn_connect -grid partitions -layers $pair -cut_pitch $cut_pitch
}

pdngen

# ============================================================================
# Bump sources
# ============================================================================

# Each bump feeds its straps at nine points spread over its pad, on the
# outer and middle straps, and the monitor's site has no bump. The list
# serves the IR runs.
set sources [dict create VDD {} VSS {}]
set column_index 0
foreach x $columns {
  set net [expr {$column_index % 2 ? "VSS" : "VDD"}]
  foreach y $rows {
    if {abs($x - $monitor_x) < 1e-3 && abs($y - $monitor_y) < 1e-3} continue
    foreach dx {-8 0 8} {
      foreach dy {-8 0 8} {
        dict lappend sources $net [list $bump_strap_layer [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  incr column_index
}

# The sign-off configuration includes this file; its committed copy is
# signoff/brivel_gpe.bumps.toml, which the top's publish step compares.
set channel [open $build/bumps.toml w]
puts $channel "# Bump sources of brivel_gpe, nine points a bump, generated by flow/brivel_gpe/pdn.tcl"
puts $channel "\[power\]"
dict for {net points} $sources {
  set items [lmap point $points {format {["%s", %.3f, %.3f]} {*}$point}]
  puts $channel "sources.$net = \[\n  [join $items ",\n  "]\n\]"
}
close $channel
puts "bump sources: [expr {[llength [dict get $sources VDD]] / 9}] VDD and [expr {[llength [dict get $sources VSS]] / 9}] VSS bumps in $build/bumps.toml"

save_stage 2_2_pdn
