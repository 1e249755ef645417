# ============================================================================
# route_eco.tcl : Vt swaps and reroute of marked nets on the routed block
# ============================================================================

source flow/lib/common.tcl
source flow/$design_name/eco.tcl

read_db $build/5_2_route.unfilled.odb
set block [ord::get_db_block]

# ============================================================================
# Vt swaps
# ============================================================================

# Every flavour of a cell has the same outline and pins, so a swap needs no
# new routing
foreach {instance master} $eco_swaps {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance"
  }
  set old [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  puts "eco: $instance $old -> $master"
}

# ============================================================================
# Router markers
# ============================================================================

# The router leaves a few markers that its later iterations cannot clear.
# The signal nets in them lose their wires and are routed again around the
# rest, which stays as it is.
set marked $eco_reroute_nets
set report [open $build/reports/5_2_route.drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        lappend marked $name
      }
    }
  }
}
close $report
set marked [lsort -unique $marked]

foreach name $marked {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength $eco_swaps] / 2}] cell(s) swapped, [llength $marked] net(s) rerouted: $marked"

# ============================================================================
# Route blockages
# ============================================================================

# A level may keep the rerouted nets out of given boxes, as layer and
# corners in um (eco_route_blockages). The blockages stand for the route
# alone and are taken out before fill, so that neither DEF nor GDS has them.
if {![info exists eco_route_blockages]} {
  set eco_route_blockages {}
}
set tech      [[ord::get_db] getTech]
set dbu       [$block getDbUnitsPerMicron]
set blockages {}
foreach {layer x1 y1 x2 y2} $eco_route_blockages {
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  puts "eco: $layer blockage ($x1, $y1) - ($x2, $y2)"
}

if {[llength $marked]} {
  detailed_route -output_drc $build/reports/5_3_route_eco.drc.rpt \
    -droute_end_iter $route_iterations -verbose 1
}

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

filler_placement [lmap vt $vt_flavors {string cat FILLER*_ASAP7_75t_ $vt}]
save_stage 5_3_route_eco
