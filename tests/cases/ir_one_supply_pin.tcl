# ============================================================================
# ir_one_supply_pin.tcl : VSS fed over its lowest pin shape alone
# ============================================================================

set shapes {}
foreach bterm [[[ord::get_db_block] findNet VSS] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box yMin] $box]
    }
  }
}
if {[llength $shapes] < 2} {
  error "VSS has [llength $shapes] pin shapes, too few to remove any"
}

foreach shape [lrange [lsort -integer -index 0 $shapes] 1 end] {
  odb::dbBox_destroy [lindex $shape 1]
}
puts "removed [expr {[llength $shapes] - 1}] of [llength $shapes] VSS pin shapes"
