# ============================================================================
# flat_late_clock.tcl : one slow clock leaf inside a partition
# ============================================================================

# Slows the clock buffer of one leaf in u_pipe2 (in the partition itself
# when timed alone) twentyfold. OpenROAD has no set_annotated_delay, so the
# buffer's own derate does it. Its registers then clock some hundreds of
# ps late, which must fail hold and skew.
set prefix [expr {[llength [get_cells -quiet u_pipe2]] ? "u_pipe2/" : ""}]
set flop [lindex [get_cells -quiet ${prefix}u_counter.held*] 0]
if {$flop eq ""} {
  error "no u_counter.held flop under '$prefix'"
}

set clock_net [get_nets -of_objects [get_pins [get_full_name $flop]/CLK]]
set driver [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
set_timing_derate -early 20 -cell_delay $driver
set_timing_derate -late  20 -cell_delay $driver

set loads [llength [get_pins -of_objects $clock_net -filter "direction == input"]]
puts "slow clock leaf: [get_full_name $driver] ([get_property $driver ref_name]) drives $loads pins"
