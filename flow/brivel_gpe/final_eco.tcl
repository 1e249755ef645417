# ============================================================================
# final_eco.tcl : timing, slew and hold repair of the routed top after its
#                 last route, and the check that ends the flow
# ============================================================================

# The route repair (route_repair.tcl) routes again the nets that the cell
# ECO's route left in violation, and no stage after it times the top. This
# stage times the route repair's database under its own extraction and
# changes it in five steps:
#   1. slew: the driver of every net with a load pin over
#      eco_slew_target_ps at SS takes a stronger buffer or inverter of its
#      flavour; a net whose driver is neither, or is the largest, gets a
#      buffer halfway to its loads' centre. Partition pins count, though
#      the views give them no limit;
#   2. setup at the partition pins: a partition input's setup reads up to
#      44 ps looser by the views than in flat timing (run 28,
#      u_pipe5/desc_data[73] +14.6 ps here and -29.5 ps flat at its
#      register), so the register
#      that launches a partition input short of eco_view_setup_margin_ps
#      takes its clock from the input of its leaf buffer, where its own
#      setup and the hold of the paths it launches have room;
#   3. clock pads: a tap whose registers' mean late arrival at SS is over
#      the median entry's by more than eco_pad_tolerance_ps takes faster
#      pads, one a round for each 8 ps, nearest the source first. Phase A's
#      taps keep theirs (timing_eco.tcl gives the shift hold path that they
#      broke);
#   4. bundles: where more than eco_bundle_max of the cell ECO's halfway
#      slew buffers stand in one eco_bundle_um square, they are spread
#      along their nets between the fractions of eco_bundle_spread. In run
#      28, 122 of them on u_pipe0's descriptor turn nets stood within 8 by
#      18 um at the west edge, where the top's shift IR drop peaked;
#   5. hold buffers: a hold buffer goes when the worst hold path through it
#      keeps eco_hold_floor_ps without it in each of the four modes and at
#      each of SS, FF and TT, less eco_delay_margin times its delay there
#      and the delays of the buffers already taken whose worst paths share
#      its path's endpoint or startpoint (a buffer at a descriptor input
#      lies on the paths to both entries, and the worst path names one of
#      them). The paths are read on the route repair's database, before
#      the edits above. Buffers on paths that start at a partition pin
#      stay, since the views carry no early table and flat timing reads
#      those paths shorter than any session here.
# Each mode's session then mends the endpoints left short of
# eco_hold_target_ps with buffers at their pins, as the cell ECO does.
# The changed cells are legalized with every other cell locked, the nets
# whose pins changed lose their wires, and the top is routed again. The
# paths that the route leaves short of eco_setup_target_ps then take
# faster flavours where hold keeps its floor (run 29: the route took the
# worst setup from -25.3 to -29.5 ps in this extraction).
#
# The check session extracts the routed result and times it under the
# functional constraints at SS, FF and TT. A pin over its slew or
# capacitance limit, or a net over its fanout limit, stops the flow: no
# stage after this one changes wires or cells.
#
# Sessions (ECO_STEP):
#   extract  writes the route repair's parasitics and saves nothing
#   rooms    in MODE (func, shift, capture or bist): the hold slack and
#            the endpoint of the worst hold path through each hold buffer
#            at each corner
#   func     steps 1 to 5 and the functional hold; saves 5_7_final_eco_func
#   hold     in MODE (shift, capture or bist): that mode's hold; saves
#            5_7_final_eco_MODE
#   route    legalizes, routes and fills; saves 5_7_final_eco_routed
#   extract_routed
#            writes the routed database's parasitics and saves nothing
#   swap     Vt swaps on the paths still short of setup, which change no
#            wire; saves 5_7_final_eco_swapped
#   check    extracts and times it, and stops the flow on an electrical
#            miss; the make rule then copies it to 5_7_final_eco
# The sessions pass the changed nets and cells in $build/final_eco.nets
# and $build/final_eco.cells.

source flow/lib/top.tcl
source flow/brivel_gpe/clock.tcl
source flow/brivel_gpe/clock_trunk.tcl

set eco_step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$eco_step ni {extract rooms func hold route extract_routed swap check}} {
  error "final_eco.tcl: ECO_STEP is extract, rooms, func, hold, route, extract_routed, swap or check, not '$eco_step'"
}
set eco_mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$eco_mode ni {func shift capture bist}} {
  error "final_eco.tcl: MODE is func, shift, capture or bist, not '$eco_mode'"
}
set source_stage 5_6_route_repair
set spef         $build/final_eco.spef
set routed_spef  $build/final_eco.routed.spef
set nets_file    $build/final_eco.nets
set cells_file   $build/final_eco.cells
set hold_modes   {shift capture bist}

foreach {name value} {
  eco_hold_floor_ps        15.0
  eco_hold_target_ps       5.0
  eco_setup_target_ps      10.0
  eco_swap_rounds          3
  eco_setup_floor_ps       15.0
  eco_slew_target_ps       260.0
  eco_view_setup_margin_ps 45.0
  eco_view_early_derate    0.73
  eco_pad_tolerance_ps     8.0
  eco_pad_rounds           4
  eco_bundle_um            10.0
  eco_bundle_max           12
  eco_bundle_spread        {0.3 0.7}
  eco_delay_margin         1.2
  eco_slew_buffer          BUFx6f_ASAP7_75t_L
  eco_hold_buffers         {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
  eco_buffer_sizes         {2 3 4f 6f 8 12f 16f}
  eco_inverter_sizes       {2 3 4 5 6 8 11 13}
} {
  if {![info exists $name]} { set $name $value }
}

# Path and worst slack commands give seconds. Pin properties, reports and
# the -slack_max of find_timing_paths use the constraints' unit, ps.
proc ps {seconds} { expr {$seconds * 1e12} }

proc slack_summary {label} {
  set setup [ps [sta::worst_slack_cmd max]]
  set hold  [ps [sta::worst_slack_cmd min]]
  set tns   [ps [sta::total_negative_slack_cmd max]]
  puts [format "eco %-22s setup %8.1f ps (TNS %10.1f), hold %7.1f ps" $label $setup $tns $hold]
}

# ============================================================================
# Changed nets and cells, kept across sessions
# ============================================================================

set changed_nets  [dict create]
set changed_cells [dict create]
proc mark_net {name} {
  global changed_nets
  if {$name ne ""} { dict set changed_nets $name 1 }
}
proc mark_cell {inst} {
  global changed_cells
  dict set changed_cells [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { mark_net [$net getName] }
  }
}
proc read_names {file} {
  if {![file exists $file]} {
    error "final_eco.tcl: no $file (run the func session first)"
  }
  set channel [open $file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $names ""]
}
proc read_changes {} {
  global nets_file cells_file changed_nets changed_cells
  foreach name [read_names $nets_file]  { dict set changed_nets $name 1 }
  foreach name [read_names $cells_file] { dict set changed_cells $name 1 }
}
proc write_changes {} {
  global nets_file cells_file changed_nets changed_cells
  foreach {file names} [list $nets_file [dict keys $changed_nets] $cells_file [dict keys $changed_cells]] {
    set channel [open $file w]
    puts $channel [join [lsort $names] "\n"]
    close $channel
  }
}

# New cells are named fin_STEP_KIND_N and hold_fin_STEP_N: hold buffers
# begin with hold, as the hold repair's do, so that the hold buffer share
# (scripts/check_final.tcl) counts them
set new_count 0
proc new_name {kind} {
  global new_count eco_step eco_mode
  incr new_count
  set step [expr {$eco_step eq "hold" ? $eco_mode : $eco_step}]
  if {$kind eq "hold"} { return "hold_fin_${step}_$new_count" }
  return "fin_${step}_${kind}_$new_count"
}

# Centre of an instance's pin in um
proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc db_iterm {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {$iterm eq "NULL"} {
    error "final_eco.tcl: no pin [get_full_name $pin] in the database"
  }
  return $iterm
}

# A hold buffer is one that a hold repair or an ECO named hold*
proc hold_buffer {inst} {
  if {![regexp {^hold} [$inst getName]]} { return 0 }
  if {[$inst isDoNotTouch]} { return 0 }
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# ============================================================================
# Extraction
# ============================================================================

# A database saved after an extraction reads thousands of markers in
# sign-off's DRC (timing_eco.tcl), so each extraction has a session of its
# own and saves nothing
if {$eco_step in {extract extract_routed}} {
  if {$eco_step eq "extract"} {
    read_db $build/$source_stage.odb
  } else {
    read_db $build/5_7_final_eco_routed.odb
    set spef $routed_spef
  }
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  exit
}

# ============================================================================
# Routing session
# ============================================================================

if {$eco_step eq "route"} {
  read_db $build/5_7_final_eco_bist.odb
  read_changes
  set block [ord::get_db_block]

  lassign $routing_layers bottom_layer top_layer
  set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_layers -]
  foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }

  # Changed and new cells are legalized with every other placed cell
  # locked, so that no routed cell moves
  set locked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set destroyed 0
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco route: [dict size $changed_cells] changed cell(s), [dict size $changed_nets] changed net(s), $destroyed wire(s) taken out"

  # A whole global route gives every net its guides (cell_eco.tcl gives
  # why the incremental one does not serve)
  global_route -verbose {*}$global_route_options \
    -congestion_report_file $build/reports/5_7_final_eco.congestion.rpt
  # A pin without an access point on a kept wire (DRT-1231) loses its
  # net's wire, and the route runs again, as in cell_eco.tcl
  set log_file $build/logs/5_7_final_eco_route.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/reports/5_7_final_eco.drc.rpt \
                   -droute_end_iter $route_iterations -verbose 1} message]} break
    flush stdout
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    set pin [lindex $pins end]
    if {$attempt > 3 || $pin eq ""} {
      error "final_eco.tcl: detailed route failed: $message"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "final_eco.tcl: detailed route failed on $pin, which names no instance"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco route: $pin has no access point, wire of [$net getName] taken out, route $attempt failed"
  }

  # The route ends with no violation, and every net with two pins or
  # more has a wire again
  set channel [open $build/reports/5_7_final_eco.drc.rpt]
  set violations [regexp -all {violation type:} [read $channel]]
  close $channel
  if {$violations} {
    error "final_eco.tcl: the detailed route left $violations violation(s), see $build/reports/5_7_final_eco.drc.rpt"
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  if {[llength $unrouted]} {
    error "final_eco.tcl: [llength $unrouted] net(s) without a wire after the route: [lrange $unrouted 0 19]"
  }
  filler_placement [lmap vt $vt_flavors {string cat FILLER*_ASAP7_75t_ $vt}]
  save_top_stage 5_7_final_eco_routed
  exit
}

# ============================================================================
# Timing sessions
# ============================================================================

if {$eco_step eq "check"} {
  # CHECK_LAYOUT names another database to check (top-final-check-bad)
  if {[info exists ::env(CHECK_LAYOUT)]} {
    set layout $::env(CHECK_LAYOUT)
    set check_name final_eco_check_bad
  } else {
    set layout $build/5_7_final_eco_swapped.odb
    set check_name 5_7_final_eco
  }
  read_db $layout
  set spef $build/$check_name.check.spef
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
} else {
  if {![file exists $spef]} {
    error "final_eco.tcl: no extraction at $spef (ECO_STEP=extract first)"
  }
  switch $eco_step {
    rooms   { read_db $build/$source_stage.odb }
    func    { read_db $build/$source_stage.odb }
    swap    {
      read_db $build/5_7_final_eco_routed.odb
      set spef $routed_spef
    }
    hold    {
      set before [lindex $hold_modes [expr {[lsearch $hold_modes $eco_mode] - 1}]]
      read_db $build/5_7_final_eco_[expr {$before eq "" ? "func" : $before}].odb
      read_changes
    }
  }
  # Fillers leave room for the new cells; swaps keep every outline
  if {$eco_step ne "swap"} { remove_fillers }
}
set block [ord::get_db_block]

read_top_corners {ss ff tt}
read_spef $spef
if {$eco_mode eq "func"} {
  read_tree_sdc
} else {
  set ::clock_tree_built 1
  read_checked_sdc constraints/brivel_gpe/$eco_mode.sdc
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use_cells
protect_fixed_cells
# The partitions' early cell delays, as cell_eco.tcl reads them for hold
set_timing_derate -early -cell_delay $eco_view_early_derate \
  [get_cells -filter "ref_name == [lindex $hard_blocks 0]" *]
slack_summary "$eco_step $eco_mode start"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

if {$eco_step eq "check"} {
  set report $build/reports/$check_name.electrical.rpt
  sta::redirect_file_begin $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  set channel [open $report]
  set text [read $channel]
  close $channel
  set misses [regexp -all {\(VIOLATED\)} $text]
  sta::redirect_file_begin $build/reports/$check_name.timing.rpt
  report_checks -path_delay max -group_path_count 20 -format end -digits 1
  report_checks -path_delay min -group_path_count 20 -format end -digits 1
  sta::redirect_file_end
  foreach corner {ss ff tt} {
    set figures {}
    foreach min_max {max min} {
      set worst Inf
      foreach end [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [ps [$end slack]])}]
      }
      lappend figures [format %.1f $worst]
    }
    puts [format "eco check %s: setup %s ps, hold %s ps" $corner {*}$figures]
  }
  slack_summary "check"
  if {$misses} {
    error "final_eco.tcl: $misses pin(s) or net(s) over a slew, capacitance or fanout limit, see $report"
  }
  puts "eco check: no pin over a slew or capacitance limit and no net over a fanout limit"
  exit
}

# Delay of a buffer on the worst path of a kind through it at a corner,
# and that path's slack, both in ps, read from the path report; a report
# that does not parse stops the stage
proc buffer_delay {name min_max corner} {
  sta::redirect_string_begin
  report_checks -path_delay $min_max -through [get_pins $name/Y] -corner $corner \
    -format full -fields {input_pins} -digits 3
  set text [sta::redirect_string_end]
  if {[string match "*No paths found*" $text]} { return {} }
  set delay ""
  set slack ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)\s} $line -> value pin] && $pin eq "$name/Y"} {
      set delay $value
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack\s} $line -> value]} {
      set slack $value
    }
  }
  if {$delay eq "" || $slack eq ""} {
    error "final_eco.tcl: no delay or slack of $name in its $min_max path report at $corner"
  }
  list $delay $slack
}

# ----------------------------------------------------------------------------
# Swaps on the routed top
# ----------------------------------------------------------------------------

# Every flavour of a cell has the same outline and pins, so a swap changes
# no wire. Each round takes every cell of each path short of
# eco_setup_target_ps one flavour faster (R, L, SL) at once, then takes
# back each swap that leaves the worst hold path through its cell under
# eco_hold_floor_ps at any corner, as timing_eco.tcl does; here the
# partitions' early delays are derated as above.
# The wrappers' kit cells keep their masters, and no clock cell is swapped
proc fixed_cell {name} {
  global fixed_cells
  foreach fixed $fixed_cells {
    if {[string match *.$fixed $name]} { return 1 }
  }
  return 0
}
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc swap_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set old [[$inst getMaster] getName]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  return $old
}

if {$eco_step eq "swap"} {
  set swaps 0
  set reverted_total 0
  for {set round 0} {$round < $eco_swap_rounds} {incr round} {
    set paths [lmap end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $eco_setup_target_ps] {
      set names {}
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} continue
        lappend names [get_full_name [$pin instance]]
      }
      lsort -unique $names
    }]
    set changed [dict create]
    foreach names $paths {
      foreach name $names {
        if {[dict exists $changed $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || [fixed_cell $name] || [clock_cell $inst]} continue
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} continue
        set faster [expr {$flavour eq "R" ? "L" : "SL"}]
        dict set changed $name [swap_master $name $stem$faster]
      }
    }
    set reverted 0
    dict for {name old} $changed {
      set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
      set hold [get_property $output slack_min]
      if {[string is double -strict $hold] && $hold < $eco_hold_floor_ps} {
        swap_master $name $old
        incr reverted
      }
    }
    set kept [expr {[dict size $changed] - $reverted}]
    puts "eco swap round $round: [llength $paths] endpoint(s), $kept swap(s) kept, $reverted taken back for hold"
    incr swaps $kept
    incr reverted_total $reverted
    slack_summary "swap round $round"
    if {$kept == 0} break
  }
  puts "eco swap: $swaps swap(s) kept, $reverted_total taken back for hold"
  report_checks -path_delay max -group_path_count 10 -format end -digits 1
  save_top_stage 5_7_final_eco_swapped
  exit
}

# ----------------------------------------------------------------------------
# Rooms: each hold buffer's worst hold path in one mode
# ----------------------------------------------------------------------------

# Lines of buffer, then for each corner the slack in ps (INF without a
# path), endpoint and startpoint of its worst hold path there
proc write_rooms {file} {
  global block
  set channel [open $file w]
  set count 0
  foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} continue
    set name [$inst getName]
    set line [list $name]
    foreach corner {ss ff tt} {
      set ends [find_timing_paths -path_delay min -through [get_pins $name/Y] -corner $corner \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        lappend line INF - -
      } else {
        set end [lindex $ends 0]
        set start [get_property $end startpoint]
        lappend line [format %.3f [ps [$end slack]]] [get_full_name [$end pin]] \
          [expr {$start eq "" ? "-" : [get_full_name $start]}]
      }
    }
    puts $channel $line
    incr count
  }
  close $channel
  puts "eco rooms $::eco_mode: $count hold buffer(s) in $file"
}

if {$eco_step eq "rooms"} {
  write_rooms $build/final_eco.rooms_$eco_mode
  exit
}

# ----------------------------------------------------------------------------
# Hold at endpoints short of the target, as cell_eco.tcl
# ----------------------------------------------------------------------------

proc master_delays {master} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set fast [buffer_delay [$inst getName] min ff]
    set slow [buffer_delay [$inst getName] max ss]
    if {$fast eq "" || $slow eq ""} continue
    return [list [lindex $fast 0] [lindex $slow 0]]
  }
  error "final_eco.tcl: no timed $master in the design to read its delay from"
}

proc plan_hold {label} {
  global eco_hold_buffers eco_hold_target_ps eco_setup_floor_ps
  set flavours {}
  foreach master $eco_hold_buffers {
    lassign [master_delays $master] fast slow
    puts [format "eco %s hold: %s takes %.1f ps at FF and %.1f ps at SS" $label $master $fast $slow]
    lappend flavours [list $master $fast $slow]
  }
  set plan {}
  set ends [lmap end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $eco_hold_target_ps] {
    list [get_full_name [$end pin]] [ps [$end slack]]
  }]
  foreach end $ends {
    lassign $end pin_name hold
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { set pin [get_ports $pin_name] }
    if {[get_property $pin is_port]} {
      puts [format "eco %s hold: %s %.1f ps, a port, left as it is" $label $pin_name $hold]
      continue
    }
    set setup [get_property $pin slack_max]
    set chosen {}
    foreach target [list $eco_hold_target_ps 0.0] {
      foreach flavour $flavours {
        lassign $flavour master fast slow
        set count [expr {int(ceil(($target - $hold) / $fast))}]
        if {$setup eq "INF" || $setup - $count * $slow >= $eco_setup_floor_ps} {
          set chosen [list $master $count]
          break
        }
      }
      if {[llength $chosen]} break
    }
    if {![llength $chosen]} {
      puts [format "eco %s hold: %s %.1f ps, setup %.1f ps leaves no room for any flavour, left as it is" \
        $label $pin_name $hold $setup]
      continue
    }
    lassign $chosen master count
    puts [format "eco %s hold: %s %.1f ps, setup %s ps, %d %s" $label $pin_name $hold $setup $count $master]
    lappend plan $pin_name $master $count
  }
  return $plan
}

proc apply_hold {label plan} {
  global block
  set added 0
  foreach {pin_name master_name count} $plan {
    set master [lindex [get_lib_cells */$master_name] 0]
    for {set i 0} {$i < $count} {incr i} {
      set iterm [db_iterm [get_pins $pin_name]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isDoNotTouch]} {
        error "final_eco.tcl: $pin_name has no net that may change"
      }
      mark_net [$net getName]
      # insert_buffer makes the name unique with a number of its own
      set inst [sta::sta_to_db_inst [insert_buffer -load_pins [list [get_pins $pin_name]] \
        -buffer_cell $master -location [iterm_xy $iterm] -buffer_name [new_name hold]]]
      if {$inst eq "NULL"} {
        error "final_eco.tcl: no hold buffer inserted at $pin_name"
      }
      mark_cell $inst
      incr added
    }
  }
  puts "eco $label hold: $added buffer(s) at [expr {[llength $plan] / 3}] endpoint(s)"
}

if {$eco_step eq "hold"} {
  apply_hold $eco_mode [plan_hold $eco_mode]
  slack_summary "$eco_mode end, unextracted"
  write_changes
  save_top_stage 5_7_final_eco_$eco_mode
  exit
}

# ============================================================================
# Functional session: plans, read before any edit
# ============================================================================

# A path end that find_timing_paths returns is freed by the next path
# query, so each list of ends is read into names and figures first.

# ----------------------------------------------------------------------------
# 1. Slew
# ----------------------------------------------------------------------------

# The master of the size that drives at least factor times the present
# one, in the same family and flavour, or "" past the largest
proc stronger_master {master factor} {
  global eco_buffer_sizes eco_inverter_sizes
  if {![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> family size fast flavour]} {
    return ""
  }
  set sizes [expr {$family eq "BUF" ? $eco_buffer_sizes : $eco_inverter_sizes}]
  foreach candidate $sizes {
    regexp {^([0-9]+)} $candidate -> strength
    if {$strength > $size && $strength >= $size * $factor} {
      return ${family}x${candidate}_ASAP7_75t_$flavour
    }
  }
  return ""
}

set slew_plan {}
foreach net [get_nets -hierarchical *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} continue
  set worst 0.0
  foreach load $loads {
    set slew [get_property $load slew_max]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  if {$worst <= $eco_slew_target_ps} continue
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} {
    puts [format "eco slew: %s %.1f ps, a held or clock net, left as it is" [get_full_name $net] $worst]
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts [format "eco slew: %s %.1f ps, driven by a port, left as it is" [get_full_name $net] $worst]
    continue
  }
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
  set master [[$driver_inst getMaster] getName]
  set stronger [stronger_master $master [expr {$worst / $eco_slew_target_ps}]]
  if {$stronger ne "" && ![$driver_inst isDoNotTouch]} {
    lappend slew_plan [list size [$driver_inst getName] $stronger [get_full_name $net] $worst]
  } else {
    lappend slew_plan [list buffer [get_full_name $drivers] $eco_slew_buffer [get_full_name $net] $worst]
  }
}

# ----------------------------------------------------------------------------
# 2. Setup at the partition pins: an earlier launch
# ----------------------------------------------------------------------------

proc launch_register {pin} {
  set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return "" }
  set start [get_property [lindex $ends 0] startpoint]
  if {$start eq "" || [$start is_top_level_port]} { return "" }
  set cell [get_cells -of_objects $start]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} { return "" }
  return [get_full_name $cell]
}

set short_pins [lmap end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $eco_view_setup_margin_ps] {
  list [get_full_name [$end pin]] [ps [$end slack]]
}]
set early_launches [dict create]
foreach entry $short_pins {
  lassign $entry pin_name slack
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  set launch [launch_register $pin]
  if {$launch ne ""} {
    puts [format "eco view margin: %s %.1f ps, launched by %s" $pin_name $slack $launch]
    dict set early_launches $launch 1
  } else {
    puts [format "eco view margin: %s %.1f ps, launched by no register, left as it is" $pin_name $slack]
  }
}

set early_pins {}
foreach register [dict keys $early_launches] {
  set clock [get_pins -quiet $register/CLK]
  set leaf ""
  if {$clock ne ""} {
    set leaf_net [[db_iterm $clock] getNet]
    set driver [expr {$leaf_net eq "NULL" ? "NULL" : [$leaf_net getFirstOutput]}]
    if {$driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
      set leaf [[$driver getInst] getName]
    }
  }
  if {$leaf eq ""} {
    puts "eco view margin: $register has no leaf clock buffer, left as it is"
    continue
  }
  set arrivals {}
  foreach property {arrival_max_rise arrival_min_rise} {
    foreach pin [list [get_pins $leaf/A] [get_pins $leaf/Y]] {
      lappend arrivals [get_property $pin $property]
    }
  }
  if {[lsearch -not -regexp $arrivals {^-?[0-9.]+(e-?[0-9]+)?$}] >= 0} {
    puts "eco view margin: $register, its leaf $leaf has no clock arrival ($arrivals), left as it is"
    continue
  }
  lassign $arrivals max_in max_out min_in min_out
  set gain [expr {$max_out - $max_in}]
  set cost [expr {$min_out - $min_in}]
  set cell [get_cells $register]
  set input_room Inf
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $input] eq [get_full_name $clock]} continue
    set slack [get_property $input slack_max]
    if {[string is double -strict $slack]} { set input_room [expr {min($input_room, $slack)}] }
  }
  set hold_room Inf
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $output slack_min]
    if {[string is double -strict $slack]} { set hold_room [expr {min($hold_room, $slack)}] }
  }
  if {$input_room - $gain < $eco_setup_floor_ps || $hold_room - $cost < $eco_hold_target_ps} {
    puts [format "eco view margin: %s, no room for an earlier clock by %s (%.1f ps at SS, %.1f ps at FF; setup %s ps, hold %s ps)" \
      $register $leaf $gain $cost $input_room $hold_room]
    continue
  }
  puts [format "eco view margin: %s clocked earlier, ahead of %s (%.1f ps at SS, %.1f ps at FF; setup %.1f ps, hold %.1f ps)" \
    $register $leaf $gain $cost $input_room $hold_room]
  lappend early_pins [list [get_full_name $clock] $leaf]
}

# ----------------------------------------------------------------------------
# 4. Bundles of halfway slew buffers
# ----------------------------------------------------------------------------

# The cell ECO's halfway buffers (cell_eco.tcl names them eco_STEP_slew_N)
# that drive one pin, binned by eco_bundle_um squares
set bins [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^eco_[a-z]+_slew_[0-9]+$} [$inst getName]]} continue
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} continue
  set driver [$in_net getFirstOutput]
  set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$driver eq "NULL" || [llength $loads] != 1 || [llength [$out_net getBTerms]]} continue
  lassign [iterm_xy [$inst findITerm Y]] x y
  set key [list [expr {int(floor($x / $eco_bundle_um))}] [expr {int(floor($y / $eco_bundle_um))}]]
  dict lappend bins $key [list [$inst getName] [iterm_xy $driver] [iterm_xy [lindex $loads 0]]]
}
set block_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
}]
proc in_block {x y} {
  global block_boxes
  set dx [ord::microns_to_dbu $x]
  set dy [ord::microns_to_dbu $y]
  foreach box $block_boxes {
    if {$dx >= [$box xMin] && $dx <= [$box xMax] && $dy >= [$box yMin] && $dy <= [$box yMax]} { return 1 }
  }
  return 0
}
set spread_plan {}
lassign $eco_bundle_spread first_fraction last_fraction
dict for {key members} $bins {
  set count [llength $members]
  if {$count <= $eco_bundle_max} continue
  puts "eco bundle: $count halfway buffer(s) in the square at [lmap index $key {expr {$index * $eco_bundle_um}}] um"
  set index 0
  foreach member [lsort -dictionary -index 0 $members] {
    lassign $member name from to
    set fraction [expr {$first_fraction + ($last_fraction - $first_fraction) * $index / double($count - 1)}]
    incr index
    set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
    set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
    if {[in_block $x $y]} {
      puts [format "eco bundle: %s would stand on a partition at %.1f, %.1f um, left as it is" $name $x $y]
      continue
    }
    lappend spread_plan [list $name $x $y]
  }
}

# ----------------------------------------------------------------------------
# 3. Clock pads of late taps
# ----------------------------------------------------------------------------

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
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}
proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return "" }
  set order {R L SL}
  set at [lsearch $order $flavour]
  if {$at + 1 >= [llength $order]} { return "" }
  return $stem[lindex $order [expr {$at + 1}]]
}

set block_latency [trunk_block_latency [file join $view_folder gpe_pipe_ss.latency]]
set pad_entries {}
foreach inst [$block getInsts] {
  if {[regexp {^clktap_} [$inst getName]]} {
    lappend pad_entries [list [$inst getName] [$inst findITerm A] [trunk_tap_sinks $inst] 0.0]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend pad_entries [list "[$inst getName]/clk" [$inst findITerm clk] [list "[$inst getName]/clk"] $block_latency]
  }
}
set pad_swaps 0
for {set round 0} {$round <= $eco_pad_rounds} {incr round} {
  set arrivals [dict create]
  foreach entry $pad_entries {
    lassign $entry name iterm sinks extra
    dict set arrivals $name [expr {[trunk_mean_arrival $sinks] + $extra}]
  }
  set target [median [dict values $arrivals]]
  set changed 0
  foreach entry $pad_entries {
    lassign $entry name iterm
    set excess [expr {[dict get $arrivals $name] - $target}]
    if {$excess <= $eco_pad_tolerance_ps || ![string match clktap_* $name]} continue
    set chain [pad_chain $iterm]
    puts [format "eco pads round %d: %-28s %7.1f ps, %+6.1f ps over %.1f, %d pads" \
      $round $name [dict get $arrivals $name] $excess $target [llength $chain]]
    if {[string match clktap_clk_group_a_* $name] || $round == $eco_pad_rounds} continue
    set wanted [expr {max(1, int($excess / 8.0))}]
    foreach pad [lreverse $chain] {
      if {$wanted == 0} break
      set faster [faster_master [[$pad getMaster] getName]]
      if {$faster eq ""} continue
      set held [$pad isDoNotTouch]
      $pad setDoNotTouch 0
      replace_cell [get_cells [$pad getName]] [lindex [get_lib_cells */$faster] 0]
      $pad setDoNotTouch $held
      incr wanted -1
      incr changed
    }
  }
  incr pad_swaps $changed
  if {$changed == 0} break
}
puts "eco pads: $pad_swaps pad(s) swapped to a faster flavour"

# ============================================================================
# Edits
# ============================================================================

foreach entry $slew_plan {
  lassign $entry kind name master net_name slew
  if {$kind eq "size"} {
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    mark_cell $inst
    puts [format "eco slew: %s %s to %s, %s read %.1f ps" $name $old $master $net_name $slew]
  } else {
    # Halfway from the driver to its loads' centre, or beside the driver
    # where that point lies on a partition
    set iterm [db_iterm [get_pins $name]]
    lassign [iterm_xy $iterm] dx dy
    set sum_x 0.0
    set sum_y 0.0
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    foreach load $loads {
      lassign [iterm_xy [db_iterm $load]] lx ly
      set sum_x [expr {$sum_x + $lx}]
      set sum_y [expr {$sum_y + $ly}]
    }
    set x [expr {($dx + $sum_x / [llength $loads]) / 2.0}]
    set y [expr {($dy + $sum_y / [llength $loads]) / 2.0}]
    if {[in_block $x $y]} { lassign [list $dx $dy] x y }
    mark_net [[$iterm getNet] getName]
    set inst [sta::sta_to_db_inst [insert_buffer -net [get_nets $net_name] \
      -buffer_cell [lindex [get_lib_cells */$master] 0] -location [list $x $y] \
      -buffer_name [new_name slew]]]
    if {$inst eq "NULL"} {
      error "final_eco.tcl: no buffer inserted on $net_name"
    }
    mark_cell $inst
    puts [format "eco slew: %s on %s at %.1f, %.1f um, driven by %s, %.1f ps" \
      [$inst getName] $net_name $x $y $name $slew]
  }
}
puts "eco slew: [llength $slew_plan] net(s) over $eco_slew_target_ps ps"

foreach entry $early_pins {
  lassign $entry pin_name leaf
  set iterm [db_iterm [get_pins $pin_name]]
  set old_net [$iterm getNet]
  set new_net [[[$block findInst $leaf] findITerm A] getNet]
  mark_net [$old_net getName]
  mark_net [$new_net getName]
  $iterm disconnect
  $iterm connect $new_net
  puts "eco view margin: $pin_name moved from [$old_net getName] to [$new_net getName]"
}
puts "eco view margin: [llength $early_pins] register(s) clocked earlier"

foreach entry $spread_plan {
  lassign $entry name x y
  set inst [$block findInst $name]
  set master [$inst getMaster]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
                    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  mark_cell $inst
}
puts "eco bundle: [llength $spread_plan] halfway buffer(s) moved along their nets"

# ----------------------------------------------------------------------------
# 5. Hold buffers with room in every mode
# ----------------------------------------------------------------------------

# The rooms come from each mode's session on the route repair's
# database; the functional hold step below mends what the edits above
# (faster drivers, earlier clocks) leave short
set rooms [dict create]
foreach mode [concat func $hold_modes] {
  set channel [open $build/final_eco.rooms_$mode]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] != 10} {
      error "final_eco.tcl: final_eco.rooms_$mode: unparsed line '$line'"
    }
    set name [lindex $line 0]
    foreach corner {ss ff tt} {slack end start} [lrange $line 1 end] {
      dict set rooms $name $mode $corner [list $slack $end $start]
    }
  }
  close $channel
}

# A buffer's cost at a corner is its master's delay on the worst hold
# path through a cell of that master there, with a margin for its load
set costs [dict create]
proc buffer_cost {master corner} {
  global costs eco_delay_margin block
  if {![dict exists $costs $master $corner]} {
    set delay ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set delay [buffer_delay [$inst getName] min $corner]
      if {$delay ne ""} break
    }
    if {$delay eq ""} {
      error "final_eco.tcl: no timed $master in the design to read its delay at $corner from"
    }
    dict set costs $master $corner [expr {$eco_delay_margin * [lindex $delay 0]}]
  }
  return [dict get $costs $master $corner]
}

proc remove_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]
      || [$input isDoNotTouch] || [$output isDoNotTouch]} {
    return 0
  }
  mark_net [$input getName]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

# Candidates in every mode's list, whose worst paths start at no
# partition pin, the most room first
set candidates {}
dict for {name by_mode} $rooms {
  if {[dict size $by_mode] != [llength [concat func $hold_modes]]} continue
  set least Inf
  set from_block 0
  dict for {mode by_corner} $by_mode {
    dict for {corner entry} $by_corner {
      lassign $entry slack end start
      if {$slack ne "INF"} { set least [expr {min($least, $slack)}] }
      set start_pin [get_pins -quiet $start]
      if {$start_pin ne "" && [[[sta::sta_to_db_inst [get_cells -of_objects $start_pin]] getMaster] isBlock]} {
        set from_block 1
      }
    }
  }
  if {$from_block} continue
  lappend candidates [list $name $least]
}
set spent [dict create]
set taken 0
set taken_area 0.0
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  lassign $candidate name least
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  set fits 1
  dict for {mode by_corner} [dict get $rooms $name] {
    dict for {corner entry} $by_corner {
      lassign $entry slack end start
      if {$slack eq "INF"} continue
      set used 0.0
      foreach key [list [list $mode $corner end $end] [list $mode $corner start $start]] {
        if {[dict exists $spent $key]} { set used [expr {$used + [dict get $spent $key]}] }
      }
      if {$slack - $used - [buffer_cost [$master getName] $corner] < $eco_hold_floor_ps} { set fits 0; break }
    }
    if {!$fits} break
  }
  if {!$fits} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set master_name [$master getName]
  if {![remove_buffer $inst]} continue
  dict for {mode by_corner} [dict get $rooms $name] {
    dict for {corner entry} $by_corner {
      lassign $entry slack end start
      if {$slack eq "INF"} continue
      foreach key [list [list $mode $corner end $end] [list $mode $corner start $start]] {
        set used [expr {[dict exists $spent $key] ? [dict get $spent $key] : 0.0}]
        dict set spent $key [expr {$used + [buffer_cost $master_name $corner]}]
      }
    }
  }
  incr taken
  set taken_area [expr {$taken_area + $area}]
}
puts [format "eco hold buffers: %d of %d taken out (%.1f um2), %d weighed" \
  $taken [dict size $rooms] $taken_area [llength $candidates]]

# ----------------------------------------------------------------------------
# Functional hold
# ----------------------------------------------------------------------------

apply_hold func [plan_hold func]
write_changes
puts "eco func: [dict size $changed_cells] cell(s) and [dict size $changed_nets] net(s) changed"
# Changed nets keep the extraction of their old wires or have none, so
# these figures are not the routed database's
slack_summary "func end, unextracted"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
save_top_stage 5_7_final_eco_func
