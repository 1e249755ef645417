# ============================================================================
# flat_timing.tcl : flat timing and skew through the hierarchy
# ============================================================================

# Usage: openroad -no_init -exit scripts/flat_timing.tcl, with CORNER (ss
# or ff) and MODE in the environment. TOP=gpe_pipe times the partition
# alone. FLAT_HOOK names a Tcl file sourced once the constraints are in.
# FLAT_TOP_NETLIST and FLAT_TOP_SPEF name another netlist and SPEF of the
# top than its final ones (the flow's flat ECO, flow/brivel_gpe/flat_eco.tcl).

set top    [expr {[info exists ::env(TOP)] ? $::env(TOP) : "brivel_gpe"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set spefs  [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/flat"}]

set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-24s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

proc note {name detail} {
  puts [format "%-24s note %s" $name $detail]
}

proc give_up {name detail} {
  verdict $name 0 $detail
  puts "$::failures failed"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

set hierarchy  [expr {$top ne "gpe_pipe"}]
set netlists   [list build/gpe_pipe/final/gpe_pipe.v]
set parasitics [list $spefs/gpe_pipe.spef]
set top_netlist [expr {[info exists ::env(FLAT_TOP_NETLIST)] ? $::env(FLAT_TOP_NETLIST) : "build/$top/final/$top.v"}]
set top_spef    [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : "$spefs/$top.spef"}]
if {$hierarchy} {
  lappend netlists $top_netlist
  lappend parasitics $top_spef
}
set sdc constraints/$top/$mode.sdc

set missing [lmap file [concat $netlists $parasitics $sdc] {
  expr {[file readable $file] ? [continue] : $file}
}]
if {[llength $missing]} {
  give_up inputs "missing [join $missing {, }]"
}
if {$corner ni {ss ff} || $mode ni {func bist shift capture}} {
  give_up inputs "CORNER '$corner' and MODE '$mode' name no session"
}

# Both levels must load the same flavours, and the partition's setup holds
# the macros for either
set ::env(DESIGN) $top
foreach {name value} {BUILD build/flat NUM_STAGES 5} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/lib/common.tcl

set pipe_setup [interp create]
$pipe_setup eval source flow/gpe_pipe/setup.tcl
set pipe_flavours [$pipe_setup eval set vt_flavors]
set macro_roles   [$pipe_setup eval set macro_roles]
interp delete $pipe_setup
if {$pipe_flavours ne $vt_flavors} {
  give_up flavours "the partition uses {$pipe_flavours} and $top {$vt_flavors}"
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

set start [clock seconds]

read_corners $corner
foreach file [kit_lef] {
  read_lef $file
}
foreach file $netlists {
  read_verilog $file
}

# The partitions stay hierarchical instances, so that each one's own SPEF
# can be read under its instance path
if {$hierarchy} {
  link_design -hier $top
} else {
  link_design $top
}

set spef_reads [list [list $spefs/gpe_pipe.spef]]
if {$hierarchy} {
  set spef_reads [list [list $top_spef]]
  for {set index 0} {$index < $partition_count} {incr index} {
    lappend spef_reads [list -path u_pipe$index $spefs/gpe_pipe.spef]
  }
}
foreach arguments $spef_reads {
  if {[catch {read_spef {*}$arguments} message]} {
    give_up parasitics "read_spef $arguments: $message"
  }
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up parasitics "unparsed annotation report: [string trim $annotation]"
}
set drivers [llength [get_pins -hierarchical -filter "direction == output" *]]

puts "loaded $top at $corner in [expr {[clock seconds] - $start}] s, $drivers driver pins"

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
if {[catch {read_checked_sdc $sdc} message]} {
  give_up constraints $message
}
set_propagated_clock [all_clocks]

# The latency of the edge that clocks each register, midway between its
# early and late paths, which takes the derate back out. SRAM clock pins
# are gathered apart and reported without a limit.
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

proc clock_latencies {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]

      # A generated clock's source paths repeat its master's arrivals
      if {[string match "* (genclk) *" [$path tag]]} {
        continue
      }
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        lappend ::unparsed_tags [$path tag]
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
      dict lappend found $clock $latency
    }
    $paths finish
  }
  return [dict map {clock values} $found {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

# Each clock's latencies at the register clock pins and at the SRAM clock
# pins, as lists of {latency pin}, and the count of pins that no clock reaches
proc clock_pin_latencies {clock_pins sram_masters} {
  set register_latency [dict create]
  set sram_latency     [dict create]
  set unclocked        0
  foreach pin $clock_pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    # SRAM clocks have no register arc and sample on the rising edge
    set edge [active_edge $pin]
    if {$edge eq ""} {
      set edge rise
    }
    set latencies [clock_latencies $pin $edge]
    if {[dict size $latencies] == 0} {
      incr unclocked
      continue
    }
    dict for {clock latency} $latencies {
      if {$master in $sram_masters} {
        dict lappend sram_latency $clock [list $latency [get_full_name $pin]]
      } else {
        dict lappend register_latency $clock [list $latency [get_full_name $pin]]
      }
    }
  }
  return [list $register_latency $sram_latency $unclocked]
}

proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set earliest [sta::time_sta_ui $earliest]
  set latest   [sta::time_sta_ui $latest]
  return [list [expr {$latest - $earliest}] $earliest $earliest_pin $latest $latest_pin]
}

if {[info exists ::env(FLAT_HOOK)] && $::env(FLAT_HOOK) ne ""} {
  if {[catch {source $::env(FLAT_HOOK)} message]} {
    give_up hook "$::env(FLAT_HOOK): $message"
  }
}

# ============================================================================
# Parasitics
# ============================================================================

# Drivers without wires (ties, unloaded outputs) stay unannotated, but a
# SPEF that missed its instance leaves thousands
set unannotated_limit [expr {$drivers / 50}]
verdict parasitics [expr {$unannotated + $partial <= $unannotated_limit}] \
  "$unannotated unannotated and $partial partly annotated of $drivers drivers (limit $unannotated_limit)"

# ============================================================================
# Setup and hold
# ============================================================================

foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    verdict ${check}_$mode 0 "no constrained paths at $corner"
    continue
  }

  # One path comes back for each group. Path ends go stale once another
  # search runs, so they are read first.
  set path [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
  set slack [get_property $path slack]
  set from  [get_full_name [get_property $path startpoint]]
  set to    [get_full_name [get_property $path endpoint]]
  set count [sta::endpoint_violation_count $side]
  set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  verdict ${check}_$mode [expr {$slack >= 0}] [format \
    "%.1f ps worst, %.1f ps total, %d endpoints failing at %s, %s to %s" $slack $tns $count $corner $from $to]
}

# ============================================================================
# Clock skew
# ============================================================================

sta::worst_slack_cmd max

set sram_masters [dict values $macro_roles]
set unparsed_tags {}
set clock_pins    [sta::all_registers -clock_pins]
lassign [clock_pin_latencies $clock_pins $sram_masters] register_latency sram_latency unclocked
note clock_pins "[llength $clock_pins] register and SRAM clock pins, $unclocked reached by no clock in $mode"
if {[llength $unparsed_tags]} {
  verdict clock_paths 0 "[llength $unparsed_tags] clock arrivals not understood, first '[lindex $unparsed_tags 0]'"
}

set domains {
  brivel_gpe {
    func    {core_clk fabric_clk tck}
    bist    {core_clk fabric_clk tck}
    shift   {shift_a shift_b shift_c}
    capture {shift_a shift_b shift_c}
  }
  gpe_pipe {
    func    core_clk
    bist    core_clk
    shift   shift_clk
    capture shift_clk
  }
}
set required [dict get $domains $top $mode]
set skew_limit 100.0


foreach clock [lsort -unique [concat $required [dict keys $register_latency]]] {
  if {![dict exists $register_latency $clock]} {
    verdict skew_$clock 0 "$clock reaches no register in $mode"
    continue
  }
  set entries [dict get $register_latency $clock]
  lassign [spread $entries] skew earliest earliest_pin latest latest_pin
  verdict skew_$clock [expr {$skew <= $skew_limit}] [format \
    "%.1f ps over %d registers at %s (limit %.0f ps), %.1f ps at %s to %.1f ps at %s" \
    $skew [llength $entries] $corner $skew_limit $earliest $earliest_pin $latest $latest_pin]
}

dict for {clock entries} $sram_latency {
  lassign [spread $entries] skew earliest earliest_pin latest latest_pin
  note sram_skew_$clock [format "%.1f ps over %d SRAM clock pins at %s, %.1f ps at %s to %.1f ps at %s" \
    $skew [llength $entries] $corner $earliest $earliest_pin $latest $latest_pin]
}

# ============================================================================
# Worst paths
# ============================================================================

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

puts "$top $mode at $corner in [expr {[clock seconds] - $start}] s"
puts "$failures failed"
exit [expr {$failures > 0}]
