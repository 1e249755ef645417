# ============================================================================
# flat_eco.tcl : Vt swaps on the final top, judged by flat timing through
#                the hierarchy
# ============================================================================

# The final ECO (final_eco.tcl) times the top against the partitions'
# views. Flat timing reads some paths through the partition pins tighter
# than the views do: run 29's final top met setup at the flow's views with
# wire11505 and wire2630 at R on the path from u_desc_slice5.read_pointer_q
# into u_pipe5, and flat timing read that path at -18.1 ps. This stage
# times the final ECO's database flat, with the partitions' own netlists
# and parasitics, and changes cell flavours only. Every flavour of a cell
# has the same outline and pins, so no wire changes and no route is needed.
#
# Steps, each a session:
#   export  reads 5_7_final_eco and writes its netlist, the top cells that
#           no swap may touch (clock cells, registers, the wrappers' kit
#           cells, held cells and tap cells) or may only make faster (the
#           drivers of partition pins' nets, since the views give those
#           pins no slew limit), and each partition's clock pad chain
#   pads    flat at SS in shift: while a shift phase spreads over
#           flat_skew_target_ps and its latest register lies in a
#           partition, that partition's clock pads take a faster flavour,
#           one a round, nearest the clock source first. Run 29: the only
#           register of phase B earlier than 2044 ps, at 2010.9 ps, is
#           u_desc_slice3.read_pointer_q, which the cell ECO clocks early,
#           and u_pipe2's registers end the phase at 2114.9 ps
#   plan    flat at SS in func: the cells of each path short of
#           flat_setup_target_ps take a faster flavour (R, L, SL), a round
#           at a time; each swap whose cell's worst hold path falls under
#           flat_hold_floor_ps is taken back. Then every other swappable
#           cell of L or SL whose worst setup path keeps
#           flat_recover_slack_ps takes R, which draws less internal power
#           (BUFx6f at TT: 0.50 at R, 0.52 at L and 0.62 at SL for the same
#           input slew), and such swaps on paths left short of
#           flat_setup_target_ps are taken back, until none is
#   verify  flat in one CORNER and MODE: the swaps that fail hold there,
#           each faster swap whose cell's worst hold path falls under
#           flat_hold_floor_ps, and the pads when they worsen the
#           session's worst hold
#   apply   the top's own timing against the views at SS, FF and TT in
#           func, on the final ECO's extraction: the swaps left by every
#           verify session, then the faster swaps whose cells' hold falls
#           under flat_hold_floor_ps and the power swaps on paths short of
#           eco_setup_target_ps or on nets over a slew limit go back.
#           A pin over its slew or capacitance limit, or a net over its
#           fanout limit, stops the flow; saves 5_8_flat_eco. make
#           top-flat-eco-check-bad runs this check alone on the route
#           repair's database, whose net17436 reads 0.400 ns at SS
# The flat sessions (pads, plan, verify) run through scripts/flat_timing.tcl,
# which sources this file as its hook once the constraints are in.

set eco_step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$eco_step ni {export pads plan verify apply}} {
  error "flat_eco.tcl: ECO_STEP is export, pads, plan, verify or apply, not '$eco_step'"
}
set eco_dir $::env(FLAT_ECO_DIR)
file mkdir $eco_dir

foreach {name value} {
  flat_setup_target_ps  5.0
  flat_hold_floor_ps    15.0
  flat_recover_slack_ps 80.0
  flat_skew_target_ps   95.0
  flat_setup_rounds     3
  flat_pad_rounds       4
  flat_recover_rounds   12
  eco_setup_target_ps   10.0
  eco_view_early_derate 0.73
} {
  if {![info exists $name]} { set $name $value }
}

# ----------------------------------------------------------------------------
# Swap lists: lines of instance, first master, new master and kind (setup,
# power or pad)
# ----------------------------------------------------------------------------

proc read_lines {file} {
  if {![file exists $file]} {
    error "flat_eco.tcl: $file is missing"
  }
  set channel [open $file]
  set lines [lmap line [split [read $channel] "\n"] {
    set line [string trim $line]
    expr {$line eq "" ? [continue] : $line}
  }]
  close $channel
  return $lines
}

proc write_swaps {file swaps} {
  set channel [open $file.new w]
  dict for {name entry} $swaps {
    puts $channel "$name $entry"
  }
  close $channel
  file rename -force $file.new $file
}

proc read_swaps {file} {
  set swaps [dict create]
  foreach line [read_lines $file] {
    if {[llength $line] != 4} {
      error "flat_eco.tcl: $file: unparsed line '$line'"
    }
    dict set swaps [lindex $line 0] [lrange $line 1 end]
  }
  return $swaps
}

proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return "" }
  set next [dict get {R L L SL SL ""} $flavour]
  return [expr {$next eq "" ? "" : "$stem$next"}]
}

proc flavour {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { return "" }
  return $flavour
}

# ============================================================================
# Export
# ============================================================================

if {$eco_step eq "export"} {
  source flow/lib/top.tcl
  read_db $build/5_7_final_eco.odb
  set block [ord::get_db_block]
  write_verilog -remove_cells [lmap vt $vt_flavors {string cat FILLER*_ASAP7_75t_ $vt}] $eco_dir/brivel_gpe.v

  # Cells that no swap may touch
  set channel [open $eco_dir/fixed.txt w]
  set held 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set reason ""
    if {[$master isBlock] || [$master isFiller] || [flavour [$master getName]] eq ""} {
      continue
    } elseif {[$master getType] ne "CORE"} {
      set reason physical
    } elseif {[$inst isDoNotTouch]} {
      set reason held
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
      set reason register
    } else {
      foreach fixed $fixed_cells {
        if {[string match *.$fixed $name]} { set reason kit }
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set reason clock }
      }
    }
    # The views give the partition pins no slew limit, so the drivers of
    # their nets keep any flavour as fast as they have (power swaps only)
    if {$reason eq ""} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach other [$net getITerms] {
          if {[[[$other getInst] getMaster] isBlock]} { set reason partition_driver }
        }
      }
    }
    if {$reason ne ""} {
      puts $channel "$name $reason"
      incr held
    }
  }
  close $channel

  # Each partition's clock pads, from its clock pin back to the first cell
  # that is not a pad, written nearest the source first
  set channel [open $eco_dir/pads.txt w]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set chain {}
    set iterm [$inst findITerm clk]
    while {1} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![string match clkpad_* [$driver getName]]} break
      lappend chain [$driver getName]
      set iterm [$driver findITerm A]
    }
    puts $channel "[$inst getName] [lreverse $chain]"
  }
  close $channel
  puts "flat eco export: netlist, $held cells held, pads of [llength [read_lines $eco_dir/pads.txt]] partitions"
  exit
}

# ============================================================================
# Flat sessions (sourced by scripts/flat_timing.tcl)
# ============================================================================

if {$eco_step in {pads plan verify}} {
  set fixed [dict create]
  foreach line [read_lines $eco_dir/fixed.txt] {
    dict set fixed [lindex $line 0] [lindex $line 1]
  }

  proc swap_to {name master} {
    set cells [get_lib_cells */$master]
    if {[llength $cells] != 1} {
      error "flat_eco.tcl: [llength $cells] Liberty cells $master"
    }
    replace_cell [get_cells $name] [lindex $cells 0]
  }

  proc apply_swaps {swaps kinds} {
    set count 0
    dict for {name entry} $swaps {
      lassign $entry first master kind
      if {$kind ni $kinds} continue
      swap_to $name $master
      incr count
    }
    return $count
  }

  # Top cells on a path, each once
  proc path_cells {end} {
    set names {}
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {[string first / $name] < 0} { lappend names $name }
    }
    return [lsort -unique $names]
  }

  proc output_slack {name min_max} {
    set worst Inf
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
      if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
  }

  proc worst_slack {min_max} {
    set worst Inf
    foreach end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $end slack])}]
    }
    list $worst [sta::endpoint_violation_count $min_max]
  }

  # Top cells only: a partition's cells are named under its instance. A
  # driver of a partition pin's net may take a faster flavour only.
  proc swappable {name kind} {
    global fixed
    if {[string first / $name] >= 0} { return 0 }
    if {[dict exists $fixed $name] && !($kind eq "setup" && [dict get $fixed $name] eq "partition_driver")} {
      return 0
    }
    return [expr {[flavour [get_property [get_cells $name] ref_name]] ne ""}]
  }
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

if {$eco_step eq "pads"} {
  set pads [dict create]
  foreach line [read_lines $eco_dir/pads.txt] {
    dict set pads [lindex $line 0] [lrange $line 1 end]
  }
  set swaps [dict create]
  set clock_pins [sta::all_registers -clock_pins]
  set sram_masters [dict values $macro_roles]
  for {set round 0} {$round <= $flat_pad_rounds} {incr round} {
    # Arrivals are there once the timing is updated. An arrival that
    # clock_latencies cannot read would leave its register out of the
    # spread, so it stops the step, as it fails flat_timing.tcl's check.
    sta::worst_slack_cmd max
    set ::unparsed_tags {}
    set register_latency [lindex [clock_pin_latencies $clock_pins $sram_masters] 0]
    if {[llength $::unparsed_tags]} {
      error "flat_eco.tcl: [llength $::unparsed_tags] clock arrivals not understood, first '[lindex $::unparsed_tags 0]'"
    }
    set changed 0
    foreach clock {shift_a shift_b shift_c} {
      lassign [spread [dict get $register_latency $clock]] skew earliest earliest_pin latest latest_pin
      set partition [lindex [split $latest_pin /] 0]
      puts [format "flat eco pads round %d: %s %.1f ps, %.1f ps at %s to %.1f ps at %s" \
        $round $clock $skew $earliest $earliest_pin $latest $latest_pin]
      if {$skew <= $flat_skew_target_ps || ![dict exists $pads $partition] || $round == $flat_pad_rounds} continue
      foreach pad [dict get $pads $partition] {
        if {[dict exists $swaps $pad]} continue
        set master [get_property [get_cells $pad] ref_name]
        set faster [faster_master $master]
        if {$faster eq ""} continue
        swap_to $pad $faster
        dict set swaps $pad [list $master $faster pad]
        puts "flat eco pads: $pad of $partition $master to $faster"
        incr changed
        break
      }
    }
    if {$changed == 0} break
  }
  write_swaps $eco_dir/pads.swaps $swaps
  puts "flat eco pads: [dict size $swaps] pad(s) swapped"
  exit
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

if {$eco_step eq "plan"} {
  set swaps [read_swaps $eco_dir/pads.swaps]
  apply_swaps $swaps pad
  lassign [worst_slack max] setup failing
  puts [format "flat eco plan start: setup %.1f ps, %d endpoint(s) failing" $setup $failing]

  # Faster flavours on the paths short of setup
  for {set round 0} {$round < $flat_setup_rounds} {incr round} {
    set paths [lmap end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $flat_setup_target_ps] { path_cells $end }]
    set changed [dict create]
    foreach names $paths {
      foreach name $names {
        if {[dict exists $changed $name] || ![swappable $name setup]} continue
        set master [get_property [get_cells $name] ref_name]
        set faster [faster_master $master]
        if {$faster eq ""} continue
        swap_to $name $faster
        dict set changed $name $master
      }
    }
    set reverted 0
    dict for {name master} $changed {
      if {[output_slack $name min] < $flat_hold_floor_ps} {
        swap_to $name $master
        incr reverted
        continue
      }
      set first [expr {[dict exists $swaps $name] ? [lindex [dict get $swaps $name] 0] : $master}]
      dict set swaps $name [list $first [get_property [get_cells $name] ref_name] setup]
    }
    lassign [worst_slack max] setup failing
    puts [format "flat eco plan setup round %d: %d path(s), %d swap(s) kept, %d taken back for hold; setup %.1f ps, %d failing" \
      $round [llength $paths] [expr {[dict size $changed] - $reverted}] $reverted $setup $failing]
    if {[dict size $changed] == $reverted} break
  }

  # R where setup has room
  set power [dict create]
  foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} continue
    set name [get_full_name $cell]
    if {[dict exists $swaps $name] || ![swappable $name power]} continue
    set master [get_property $cell ref_name]
    if {[flavour $master] eq "R"} continue
    if {[output_slack $name max] < $flat_recover_slack_ps} continue
    dict set power $name $master
  }
  dict for {name master} $power {
    swap_to $name [regsub {_(L|SL)$} $master _R]
  }
  puts "flat eco plan power: [dict size $power] cell(s) to R"
  for {set round 0} {$round < $flat_recover_rounds} {incr round} {
    set back 0
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $flat_setup_target_ps] {
      foreach name [path_cells $end] {
        if {![dict exists $power $name]} continue
        swap_to $name [dict get $power $name]
        dict unset power $name
        incr back
      }
    }
    lassign [worst_slack max] setup failing
    puts [format "flat eco plan power round %d: %d taken back; setup %.1f ps, %d failing" $round $back $setup $failing]
    if {$back == 0} break
  }
  if {$back != 0} {
    error "flat_eco.tcl: power swaps still taken back after $flat_recover_rounds rounds"
  }
  dict for {name master} $power {
    dict set swaps $name [list $master [get_property [get_cells $name] ref_name] power]
  }
  lassign [worst_slack min] hold hold_failing
  puts [format "flat eco plan end: setup %.1f ps, %d failing; hold %.1f ps, %d failing; %d swap(s)" \
    $setup $failing $hold $hold_failing [dict size $swaps]]
  write_swaps $eco_dir/plan.swaps $swaps
  exit
}

# ----------------------------------------------------------------------------
# Verify
# ----------------------------------------------------------------------------

if {$eco_step eq "verify"} {
  set swaps [read_swaps $eco_dir/plan.swaps]
  set back {}
  lassign [worst_slack min] hold_before failing_before
  apply_swaps $swaps pad
  lassign [worst_slack min] hold_pads failing_pads
  if {$hold_pads < min($hold_before, $flat_hold_floor_ps) - 0.05 || $failing_pads > $failing_before} {
    dict for {name entry} $swaps {
      if {[lindex $entry 2] eq "pad"} { lappend back $name }
    }
  }
  apply_swaps $swaps {setup power}
  dict for {name entry} $swaps {
    if {[lindex $entry 2] eq "setup" && [output_slack $name min] < $flat_hold_floor_ps} { lappend back $name }
  }
  lassign [worst_slack min] hold_after failing_after
  lassign [worst_slack max] setup_after setup_failing
  puts [format "flat eco verify %s %s: hold %.1f ps (%d failing) before, %.1f ps (%d) with the pads, %.1f ps (%d) with all; setup %.1f ps (%d); %d to take back" \
    $corner $mode $hold_before $failing_before $hold_pads $failing_pads $hold_after $failing_after \
    $setup_after $setup_failing [llength $back]]
  set channel [open $eco_dir/back_${corner}_$mode.txt w]
  puts $channel [join $back "\n"]
  close $channel
  exit
}

# ============================================================================
# Apply, against the views
# ============================================================================

source flow/lib/top.tcl
source flow/brivel_gpe/clock.tcl

proc ps {seconds} { expr {$seconds * 1e12} }
proc slack_summary {label} {
  set setup [ps [sta::worst_slack_cmd max]]
  set hold  [ps [sta::worst_slack_cmd min]]
  set tns   [ps [sta::total_negative_slack_cmd max]]
  puts [format "flat eco %-22s setup %8.1f ps (TNS %10.1f), hold %7.1f ps" $label $setup $tns $hold]
}

# CHECK_LAYOUT and CHECK_SPEF name another database and its extraction,
# whose electrical check runs without any swap (top-flat-eco-check-bad)
set checking [info exists ::env(CHECK_LAYOUT)]
if {$checking} {
  set layout      $::env(CHECK_LAYOUT)
  set layout_spef $::env(CHECK_SPEF)
  set check_name  flat_eco_check_bad
} else {
  set layout      $build/5_7_final_eco.odb
  set layout_spef $build/5_7_final_eco.check.spef
  set check_name  5_8_flat_eco
}
read_db $layout
set block [ord::get_db_block]
read_top_corners {ss ff tt}
read_spef $layout_spef
read_tree_sdc
set_dont_use $dont_use_cells
protect_fixed_cells
# The partitions' early cell delays, as the final ECO reads them for hold
set_timing_derate -early -cell_delay $eco_view_early_derate \
  [get_cells -filter "ref_name == [lindex $hard_blocks 0]" *]
slack_summary "apply start"

set swaps [dict create]
set back [dict create]
if {!$checking} {
  set swaps [read_swaps $eco_dir/plan.swaps]
  if {[llength [glob -nocomplain $eco_dir/back_*.txt]] != 8} {
    error "flat_eco.tcl: [llength [glob -nocomplain $eco_dir/back_*.txt]] verify lists, not 8"
  }
  foreach file [glob $eco_dir/back_*.txt] {
    foreach name [read_lines $file] { dict set back $name [file rootname [file tail $file]] }
  }
}

proc swap_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  $inst setDoNotTouch $held
}

set applied [dict create]
dict for {name entry} $swaps {
  lassign $entry first master kind
  if {[dict exists $back $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $first} {
    error "flat_eco.tcl: $name is not a $first in 5_7_final_eco"
  }
  swap_master $name $master
  dict set applied $name $entry
}
puts "flat eco apply: [dict size $applied] of [dict size $swaps] swap(s), [dict size $back] taken back by the flat sessions"
slack_summary "apply swaps"

# Hold of the faster swaps, at every corner
set reverted 0
dict for {name entry} $applied {
  lassign $entry first master kind
  if {$kind ne "setup"} continue
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set hold [get_property $pin slack_min]
    if {[string is double -strict $hold] && $hold < $flat_hold_floor_ps} {
      swap_master $name $first
      dict unset applied $name
      incr reverted
      break
    }
  }
}
puts "flat eco apply: $reverted faster swap(s) taken back for hold"

# Setup of the power swaps
for {set round 0} {$round < $flat_recover_rounds} {incr round} {
  set taken 0
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $eco_setup_target_ps] {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {![dict exists $applied $name] || [lindex [dict get $applied $name] 2] ne "power"} continue
      swap_master $name [lindex [dict get $applied $name] 0]
      dict unset applied $name
      incr taken
    }
  }
  puts "flat eco apply setup round $round: $taken power swap(s) taken back"
  if {$taken == 0} break
}
if {$taken != 0} {
  error "flat_eco.tcl: power swaps still taken back after $flat_recover_rounds rounds"
}

# Slew, capacitance and fanout: a power swap that drives a pin over its
# limit goes back; any other miss stops the flow
set report $build/reports/$check_name.electrical.rpt
for {set round 0} {1} {incr round} {
  sta::redirect_file_begin $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set misses 0
  set taken 0
  foreach line $lines {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
    incr misses
    set pin [get_pins -quiet $pin_name]
    set net [expr {$pin eq "" ? [get_nets -quiet $pin_name] : [get_nets -of_objects $pin]}]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {[dict exists $applied $name] && [lindex [dict get $applied $name] 2] eq "power"} {
        swap_master $name [lindex [dict get $applied $name] 0]
        dict unset applied $name
        incr taken
      }
    }
  }
  puts "flat eco apply electrical round $round: $misses miss(es), $taken power swap(s) taken back"
  if {$misses == 0} break
  if {$taken == 0} {
    error "flat_eco.tcl: $misses pin(s) or net(s) over a slew, capacitance or fanout limit, see $report"
  }
}

if {$checking} {
  puts "flat eco check: no pin over a slew or capacitance limit and no net over a fanout limit"
  exit
}

set kinds [dict create setup 0 power 0 pad 0]
dict for {name entry} $applied { dict incr kinds [lindex $entry 2] }
puts "flat eco apply: [dict size $applied] swap(s) kept ([join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }])"
set channel [open $eco_dir/applied.swaps w]
dict for {name entry} $applied { puts $channel "$name $entry" }
close $channel
foreach corner {ss ff tt} {
  set figures {}
  foreach min_max {max min} {
    set worst Inf
    foreach end [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1] {
      set worst [expr {min($worst, [ps [$end slack]])}]
    }
    lappend figures [format %.1f $worst]
  }
  puts [format "flat eco apply %s: setup %s ps, hold %s ps" $corner {*}$figures]
}
slack_summary "apply end"
report_vt_share
save_top_stage 5_8_flat_eco
