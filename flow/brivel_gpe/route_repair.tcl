# ============================================================================
# route_repair.tcl : second route of the cell ECO's leftover violations
# ============================================================================

source flow/lib/top.tcl
source flow/brivel_gpe/clock.tcl

read_db $build/5_5_cell_eco.odb
set block [ord::get_db_block]

# Nets named in the cell ECO's violations
set report $build/reports/5_5_cell_eco.drc.rpt
if {![file exists $report]} {
  error "route_repair.tcl: no $report"
}
set channel [open $report]
set text [read $channel]
close $channel
set violations [regexp -all {violation type:} $text]
set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $text] {set name}]]

if {$violations == 0} {
  puts "route repair: no violation left by the cell ECO"
  write_db $build/5_6_route_repair.odb
  exit
}

# The router's retry inside the cell ECO session kept 201 violations
# through 26 passes. A session of its own, with the nets of each
# violation unrouted, starts that route afresh.
remove_fillers
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "route_repair.tcl: $name in $report names no net"
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "route repair: $violations violation(s), $destroyed wire(s) taken out"

lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_layers -]
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose {*}$global_route_options \
  -congestion_report_file $build/reports/5_6_route_repair.congestion.rpt
detailed_route -output_drc $build/reports/5_6_route_repair.drc.rpt \
  -droute_end_iter $route_iterations -verbose 1

# Every net with two pins or more has a wire again
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  error "route_repair.tcl: [llength $unrouted] net(s) without a wire: [lrange $unrouted 0 19]"
}

filler_placement [lmap vt $vt_flavors {string cat FILLER*_ASAP7_75t_ $vt}]
save_top_stage 5_6_route_repair
