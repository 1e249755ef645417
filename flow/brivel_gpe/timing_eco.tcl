# ============================================================================
# timing_eco.tcl : Vt swaps on the routed top from its extracted timing
# ============================================================================

# Every flavour of a cell has the same outline and pins, so a swap needs no
# new routing. The routed top is extracted and timed at SS, FF and TT under
# the functional constraints, and changed in four steps:
#   1. clock pads: early taps and partition pins take slower (R) pads
#      until their registers' mean late arrival at SS is within
#      eco_pad_tolerance_ps of the median entry's, as clock_trunk.tcl
#      balanced them on placement estimates;
#   2. setup: every cell of each failing path takes the next faster flavour
#      at once, and each swap that leaves a hold slack through its cell
#      under eco_hold_floor_ps at any corner is taken back, in up to three
#      rounds;
#   3. hold: the same, one flavour slower, against eco_setup_floor_ps;
#   4. slew: drivers of pins over the slew limit take the next faster
#      flavour, in up to two rounds.
# Fixed and held cells are never swapped, except the clock pads in step 1.
# Each step prints its counts and the worst slacks after it.

source flow/lib/common.tcl
source flow/brivel_gpe/clock.tcl
source flow/brivel_gpe/clock_trunk.tcl

# Three sessions (ECO_STEP): "extract" writes the routed database's
# parasitics and saves nothing, "pads" swaps clock pads, and "paths" swaps
# on the data paths. The extraction rewrites the database's wires: a
# database saved after it gave 20,662 V1 enclosure markers (V1.M2.EN.2)
# and 741 M3 corner spacing markers in sign-off's DRC. The port budgets'
# reference registers are picked when the constraints are read, and an
# input delay with a reference pin cannot be replaced in a session, so the
# paths are timed in a session of their own against the references that
# the new clock arrivals give.
set eco_step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "pads"}]
if {$eco_step ni {extract pads paths}} {
  error "timing_eco.tcl: ECO_STEP is extract, pads or paths, not $eco_step"
}
set spef $build/timing_eco.spef
if {$eco_step eq "extract"} {
  # Extracted before the corners are read, as for the views (abstract.tcl);
  # the swaps keep every wire, so both later sessions read this file
  read_db $build/5_3_route_eco.odb
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  exit
}
if {![file exists $spef]} {
  error "timing_eco.tcl: no extraction at $spef (ECO_STEP=extract first)"
}
if {$eco_step eq "pads"} {
  read_db $build/5_3_route_eco.odb
} else {
  read_db $build/5_4_timing_eco_pads.odb
}
set block [ord::get_db_block]

# The parasitics come before the constraints, so that the port budgets'
# reference registers are picked on extracted clock arrivals, as sign-off
# picks them
read_top_corners {ss ff tt}
read_spef $spef
read_tree_sdc
set_dont_use $dont_use_cells
protect_fixed_cells

foreach {name value} {
  eco_hold_floor_ps   15.0
  eco_setup_floor_ps  15.0
  eco_setup_target_ps 5.0
  eco_pad_tolerance_ps 8.0
  eco_pad_rounds      4
} {
  if {![info exists $name]} { set $name $value }
}

# ============================================================================
# Flavours
# ============================================================================

# R is the slowest flavour, SL the fastest
set flavour_order {R L SL}

proc cell_flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { return $flavour }
  return ""
}

proc flavour_master {master flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$flavour
}

# The next flavour towards faster (+1) or slower (-1), or "" at the end
proc next_flavour {master direction} {
  global flavour_order
  set at [lsearch $flavour_order [cell_flavour $master]]
  if {$at < 0} { return "" }
  set to [expr {$at + $direction}]
  if {$to < 0 || $to >= [llength $flavour_order]} { return "" }
  return [lindex $flavour_order $to]
}

set swaps [dict create]
# Clock pads and taps are held from repair (cts_repair.tcl); a pad swap
# releases its pad for the swap alone
proc swap_cell {name master} {
  global swaps
  set old [get_property [get_cells $name] ref_name]
  set inst [[ord::get_db_block] findInst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  $inst setDoNotTouch $held
  if {![dict exists $swaps $name]} { dict set swaps $name $old }
  return $old
}

proc swappable {name} {
  global fixed_cells
  set cell [get_cells $name]
  if {[get_property $cell is_hierarchical]} { return 0 }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} { return 0 }
  if {[[$inst getMaster] isBlock]} { return 0 }
  foreach fixed $fixed_cells {
    if {[string match *.$fixed $name]} { return 0 }
  }
  return [expr {[cell_flavour [[$inst getMaster] getName]] ne ""}]
}

proc ps {seconds} { expr {$seconds * 1e12} }

proc slack_summary {label} {
  set setup [ps [sta::worst_slack_cmd max]]
  set hold  [ps [sta::worst_slack_cmd min]]
  set tns   [ps [sta::total_negative_slack_cmd max]]
  puts [format "eco %-18s setup %8.1f ps (TNS %10.1f), hold %7.1f ps" $label $setup $tns $hold]
}

slack_summary start

# ============================================================================
# 1. Clock pads
# ============================================================================

# The pads in front of an input pin, nearest the pin first
proc pad_chain {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match clkpad_* [$driver getName]]} break
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

set block_latency [trunk_block_latency [file join $view_folder gpe_pipe_ss.latency]]
set pad_entries {}
foreach tap [$block getInsts] {
  if {[regexp {^clktap_} [$tap getName]]} {
    lappend pad_entries [list [$tap getName] [$tap findITerm A] [trunk_tap_sinks $tap] 0.0]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend pad_entries [list "[$inst getName]/clk" $iterm [list "[$inst getName]/clk"] $block_latency]
  }
}

proc entry_arrivals {} {
  global pad_entries
  set arrivals [dict create]
  foreach entry $pad_entries {
    lassign $entry name iterm sinks extra
    dict set arrivals $name [expr {[trunk_mean_arrival $sinks] + $extra}]
  }
  return $arrivals
}

# Each tap and each partition pin counts as one entry, however many
# registers it clocks, and the target is the median entry
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

for {set round 0} {$eco_step eq "pads" && $round <= $eco_pad_rounds} {incr round} {
  set arrivals [entry_arrivals]
  set target [median [dict values $arrivals]]
  set changed 0
  foreach entry $pad_entries {
    lassign $entry name iterm
    set arrival [dict get $arrivals $name]
    set deficit [expr {$target - $arrival}]
    set chain [pad_chain $iterm]
    puts [format "eco pads round %d: %-30s %7.1f ps, %+6.1f ps to %.1f, %d pads" \
      $round $name $arrival $deficit $target [llength $chain]]
    if {$round == $eco_pad_rounds || $deficit <= $eco_pad_tolerance_ps} continue
    # Early entries take slower pads, one a round for each 8 ps, nearest
    # the source first. Late entries keep theirs: faster pads on phase A's
    # taps moved its registers away from the fabric registers, which shift
    # balances with phase A on the pads in front of the fabric mux, and a
    # shift hold path into the fabric went from -7.8 to -31.9 ps at SS.
    set direction -1
    set wanted [expr {max(1, int(abs($deficit) / 8.0))}]
    foreach pad [lreverse $chain] {
      if {$wanted == 0} break
      set master [[$pad getMaster] getName]
      set flavour [next_flavour $master $direction]
      if {$flavour eq ""} continue
      swap_cell [$pad getName] [flavour_master $master $flavour]
      incr wanted -1
      incr changed
    }
  }
  if {$changed == 0} break
}
if {$eco_step eq "pads"} {
  slack_summary pads
  save_stage 5_4_timing_eco_pads
  exit
}

# ============================================================================
# 2. Setup
# ============================================================================

proc path_cells {path_end} {
  set names {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {[lsearch -exact $names $name] < 0} { lappend names $name }
  }
  return $names
}

proc output_pin {name} {
  lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0
}

# Pin properties and the -slack_max of find_timing_paths are in the
# constraints' time unit, ps, where the path and worst slack commands give
# seconds.
proc through_slack {name side} {
  get_property [output_pin $name] slack_$side
}

# Each round swaps every cell of each failing path one flavour faster at
# once, then takes back the swaps that leave a hold slack through the cell
# under the floor. Taking a swap back only adds hold slack elsewhere.
set setup_swaps 0
set setup_reverted 0
for {set round 0} {$round < 3} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $eco_setup_target_ps]
  set changed {}
  foreach end $ends {
    foreach name [path_cells $end] {
      if {[dict exists $changed $name] || ![swappable $name]} continue
      set master [get_property [get_cells $name] ref_name]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} continue
      set flavour [next_flavour $master 1]
      if {$flavour eq ""} continue
      dict set changed $name [swap_cell $name [flavour_master $master $flavour]]
    }
  }
  set reverted 0
  dict for {name old} $changed {
    if {[through_slack $name min] < $eco_hold_floor_ps} {
      swap_cell $name $old
      incr reverted
    }
  }
  set kept [expr {[dict size $changed] - $reverted}]
  puts "eco setup round $round: [llength $ends] endpoint(s), $kept swap(s) kept, $reverted taken back for hold"
  incr setup_swaps $kept
  incr setup_reverted $reverted
  slack_summary "setup round $round"
  if {$kept == 0} break
}
puts "eco setup: $setup_swaps swap(s) kept, $setup_reverted taken back for hold"
slack_summary setup

# ============================================================================
# 3. Hold
# ============================================================================

# The same for hold, one flavour slower, against a setup floor
set hold_swaps 0
for {set round 0} {$round < 2} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set changed {}
  foreach end $ends {
    foreach name [path_cells $end] {
      if {[dict exists $changed $name] || ![swappable $name]} continue
      set master [get_property [get_cells $name] ref_name]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} continue
      set flavour [next_flavour $master -1]
      if {$flavour eq ""} continue
      dict set changed $name [swap_cell $name [flavour_master $master $flavour]]
    }
  }
  set reverted 0
  dict for {name old} $changed {
    if {[through_slack $name max] < $eco_setup_floor_ps} {
      swap_cell $name $old
      incr reverted
    }
  }
  set kept [expr {[dict size $changed] - $reverted}]
  puts "eco hold round $round: [llength $ends] endpoint(s), $kept swap(s) kept, $reverted taken back for setup"
  incr hold_swaps $kept
  slack_summary "hold round $round"
  if {$kept == 0} break
}
puts "eco hold: $hold_swaps swap(s)"
slack_summary hold

# ============================================================================
# 4. Slew
# ============================================================================

set slew_swaps 0
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
for {set round 0} {$round < 2} {incr round} {
  set pins [slew_violators]
  puts "eco slew round $round: [llength $pins] pin(s) over the limit"
  set changed 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {![swappable $cell]} continue
    set master [get_property [get_cells $cell] ref_name]
    set flavour [next_flavour $master 1]
    if {$flavour eq ""} continue
    swap_cell $cell [flavour_master $master $flavour]
    incr slew_swaps
    incr changed
  }
  if {$changed == 0} break
}
puts "eco slew: [llength [slew_violators]] pin(s) over the limit after the swaps"
puts "eco slew: $slew_swaps swap(s)"

# ============================================================================
# Result
# ============================================================================

set count 0
dict for {name old} $swaps {
  set new [get_property [get_cells $name] ref_name]
  if {$new ne $old} { incr count }
}
puts "eco: $count cell(s) in a new flavour"
slack_summary end
save_stage 5_4_timing_eco
file delete $spef
