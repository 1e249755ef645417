# ============================================================================
# cell_eco.tcl : cells added and removed on the routed top, and their routes
# ============================================================================

# The timing ECO (timing_eco.tcl) changes flavours alone and leaves three
# kinds of miss that need other cells:
#   1. setup: the hold repair of the global route stage put up to ten
#      buffers on a descriptor input, sized on its estimates, and routed
#      they take more delay than the input's budget leaves. On each path
#      that misses, hold buffers go, largest delay at SS first, while the
#      worst hold path through each buffer taken keeps eco_hold_floor_ps
#      at SS, FF and TT. A register endpoint still short may take its
#      clock later through one buffer;
#   2. slew: a net from a turn buffer runs about 150 um on M3 down its
#      channel, and its far pin read up to 0.41 ns at SS against 0.32 ns in
#      run 25. Each two-pin net over eco_slew_min_um whose load reads over
#      eco_slew_target_ps, and each two-pin turn net over eco_turn_min_um,
#      gets a buffer halfway along;
#   3. hold: each endpoint short of eco_hold_target_ps at a corner gets
#      buffers at its pin, as many as its shortfall needs at FF, if its
#      setup slack keeps eco_setup_floor_ps after them at SS. The hold
#      work reads the partitions' clock-to-output arcs as flat timing
#      does (eco_view_early_derate).
# The new cells are legalized with every other cell locked, and the nets
# whose pins changed lose their wires. The global route is then whole, and
# the detailed route takes up every net again: in run 26 its first pass
# took as long as the route stage's, and untouched nets read other slews
# after it.
#
# Sessions (ECO_STEP):
#   extract  writes the routed database's parasitics and saves nothing
#            (saving after an extraction rewrote its wires: timing_eco.tcl)
#   func     setup, slew and hold under the functional constraints, at SS,
#            FF and TT; saves 5_5_cell_eco_func with no new routes
#   shift    hold under the shift constraints; saves 5_5_cell_eco_shift
#   route    legalizes, routes the changed nets and fills; saves
#            5_5_cell_eco
# The sessions pass the changed nets in $build/cell_eco.nets.

source flow/lib/common.tcl
source flow/brivel_gpe/clock.tcl

set eco_step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "func"}]
if {$eco_step ni {extract func shift route}} {
  error "cell_eco.tcl: ECO_STEP is extract, func, shift or route, not $eco_step"
}
set source_stage 5_4_timing_eco
set spef         $build/cell_eco.spef
set nets_file    $build/cell_eco.nets

foreach {name value} {
  eco_hold_floor_ps    15.0
  eco_setup_floor_ps   15.0
  eco_setup_target_ps  10.0
  eco_hold_target_ps   5.0
  eco_slew_target_ps   260.0
  eco_slew_min_um      60.0
  eco_turn_min_um      120.0
  eco_view_early_derate 0.73
  eco_slew_buffer      BUFx6f_ASAP7_75t_L
  eco_skew_buffer      BUFx4_ASAP7_75t_L
  eco_hold_buffers     {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
} {
  if {![info exists $name]} { set $name $value }
}

if {$eco_step eq "extract"} {
  read_db $build/$source_stage.odb
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  exit
}

# Path and worst slack commands give seconds. Pin properties, reports and
# the -slack_max of find_timing_paths use the constraints' unit, ps.
proc ps {seconds} { expr {$seconds * 1e12} }

proc slack_summary {label} {
  set setup [ps [sta::worst_slack_cmd max]]
  set hold  [ps [sta::worst_slack_cmd min]]
  set tns   [ps [sta::total_negative_slack_cmd max]]
  puts [format "eco %-18s setup %8.1f ps (TNS %10.1f), hold %7.1f ps" $label $setup $tns $hold]
}

# The nets whose wires must go, by name, kept across sessions
set changed_nets [dict create]
proc mark_net {name} {
  global changed_nets
  if {$name ne ""} { dict set changed_nets $name 1 }
}
proc read_changed_nets {} {
  global nets_file
  if {![file exists $nets_file]} {
    error "cell_eco.tcl: no $nets_file (run the func session first)"
  }
  set channel [open $nets_file]
  foreach name [split [string trim [read $channel]] "\n"] {
    mark_net $name
  }
  close $channel
}
proc write_changed_nets {} {
  global nets_file changed_nets
  set channel [open $nets_file w]
  puts $channel [join [lsort [dict keys $changed_nets]] "\n"]
  close $channel
}

# Centre of an instance's pin, or of the instance, in um
proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc db_iterm {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {$iterm eq "NULL"} {
    error "cell_eco.tcl: no pin [get_full_name $pin] in the database"
  }
  return $iterm
}

# New cells are named eco_STEP_slew_N and hold_eco_STEP_N: hold buffers
# begin with hold, as the hold repair's do, so that the hold buffer share
# (scripts/check_final.tcl) counts them
set new_count 0
proc new_name {kind} {
  global new_count eco_step
  incr new_count
  if {$kind eq "hold"} { return "hold_eco_${eco_step}_$new_count" }
  return "eco_${eco_step}_${kind}_$new_count"
}
proc new_cell {name} {
  regexp {^(hold_)?eco_} $name
}

# A buffer goes by moving its loads onto its input net; its output net
# goes with it. remove_buffers left every named hold buffer in place
# (RSZ-0026, 0 removed). A buffer that drives a port stays.
proc remove_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cell_eco.tcl: no buffer $name to remove"
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
    return 0
  }
  mark_net [$input getName]
  mark_net [$output getName]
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

# ============================================================================
# Routing session
# ============================================================================

if {$eco_step eq "route"} {
  read_db $build/5_5_cell_eco_shift.odb
  read_changed_nets
  set block [ord::get_db_block]

  lassign $routing_layers bottom_layer top_layer
  set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_layers -]
  foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }

  # New cells are PLACED; every other placed cell is locked while they are
  # legalized, so that no routed cell moves, and placed again after
  set locked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] eq "PLACED" && ![new_cell [$inst getName]]} {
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
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco route: [dict size $changed_nets] changed net(s), $destroyed wire(s) taken out"

  # A whole global route gives every net its guides. The incremental one
  # (global_route -start_incremental and -end_incremental around the
  # edits, with each changed net's pin taken off and put back) rerouted
  # 149 nets and left 207 of the new cells' nets, made in the earlier
  # sessions, without guides. The whole route took under three minutes in
  # the global route stage.
  global_route -verbose {*}$global_route_options \
    -congestion_report_file $build/reports/5_5_cell_eco.congestion.rpt
  # The router can stop (DRT-1231) on a pin that has no access point, on a
  # net whose wire was kept: in run 28 on the scan enable pin of
  # u_verdict_slice0.entry1_q[16], with no new cell beside it. Such a net
  # loses its wire, and the route runs again.
  set log_file $build/logs/5_5_cell_eco.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/reports/5_5_cell_eco.drc.rpt \
                   -droute_end_iter $route_iterations -verbose 1} message]} break
    flush stdout
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    set pin [lindex $pins end]
    if {$attempt > 3 || $pin eq ""} {
      error "cell_eco.tcl: detailed route failed: $message"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "cell_eco.tcl: detailed route failed on $pin, which names no instance"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco route: $pin has no access point, wire of [$net getName] taken out, route $attempt failed"
  }

  # Every net with two pins or more has a wire again
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  if {[llength $unrouted]} {
    error "cell_eco.tcl: [llength $unrouted] net(s) without a wire after the route: [lrange $unrouted 0 19]"
  }
  filler_placement [lmap vt $vt_flavors {string cat FILLER*_ASAP7_75t_ $vt}]
  save_top_stage 5_5_cell_eco
  file delete $spef
  exit
}

# ============================================================================
# Timing sessions
# ============================================================================

if {![file exists $spef]} {
  error "cell_eco.tcl: no extraction at $spef (ECO_STEP=extract first)"
}
if {$eco_step eq "func"} {
  read_db $build/$source_stage.odb
} else {
  read_db $build/5_5_cell_eco_func.odb
  read_changed_nets
}
set block [ord::get_db_block]

# Fillers leave room for the new cells
remove_fillers

read_top_corners {ss ff tt}
read_spef $spef
if {$eco_step eq "func"} {
  read_tree_sdc
} else {
  set ::clock_tree_built 1
  read_checked_sdc $shift_sdc
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use_cells
protect_fixed_cells

# The partitions' timing views hold one table for each arc, from the
# latest path: write_timing_model as installed writes no early table. Hold
# at the top therefore reads their clock-to-output arcs long. On run 26
# the views' early arcs were up to 1.27 times flat timing's at SS and 1.29
# times at FF (each partition's desc_ready, from the driver of its clock
# pin, the top's derate of 0.95 included). The ECO's hold work takes the
# partitions' early cell delays at eco_view_early_derate in place of the
# top's 0.95, so that it mends the paths that flat timing finds short.
# Sign-off still reads the views as they are.
set_timing_derate -early -cell_delay $eco_view_early_derate \
  [get_cells -filter "ref_name == [lindex $hard_blocks 0]" *]
slack_summary start

# Every change is chosen before the first edit and applied afterwards;
# only the worst slacks are read after the edits. A path end that
# find_timing_paths returns is freed by the next path query, and using it
# then stopped the session, so each list of ends is read into names and
# figures before any other query.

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
    error "cell_eco.tcl: no delay or slack of $name in its $min_max path report at $corner"
  }
  list $delay $slack
}

# ----------------------------------------------------------------------------
# Hold: a buffer at the endpoint pin of each path that misses
# ----------------------------------------------------------------------------

# The hold buffer's delay, shortest at FF and longest at SS, is read from
# the worst paths through a cell of its master already in the design.
proc master_delays {master} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set fast [buffer_delay [$inst getName] min ff]
    set slow [buffer_delay [$inst getName] max ss]
    if {$fast eq "" || $slow eq ""} continue
    return [list [lindex $fast 0] [lindex $slow 0]]
  }
  error "cell_eco.tcl: no timed $master in the design to read its delay from"
}

# Each endpoint short of eco_hold_target_ps at some corner gets as many
# buffers as cover the shortfall at FF's delay, if its setup slack keeps
# eco_setup_floor_ps after them at SS's delay; failing that, as many as
# bring it to 0 ps. The flavours of eco_hold_buffers are tried in their
# order; a faster one fits an endpoint with little setup room (run 26's hold miss at FF,
# u_desc_slice2.write_pointer_q, had 43.2 ps of setup here, and the first
# flavour takes 40.9 ps at SS). Returns the plan as endpoint pin, master,
# count.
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
  set added 0
  foreach {pin_name master_name count} $plan {
    set master [lindex [get_lib_cells */$master_name] 0]
    for {set i 0} {$i < $count} {incr i} {
      set iterm [db_iterm [get_pins $pin_name]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isDoNotTouch]} {
        error "cell_eco.tcl: $pin_name has no net that may change"
      }
      set name [new_name hold]
      mark_net [$net getName]
      insert_buffer -load_pins [list [get_pins $pin_name]] -buffer_cell $master \
        -location [iterm_xy $iterm] -buffer_name $name -net_name ${name}_net
      incr added
    }
  }
  puts "eco $label hold: $added buffer(s) at [expr {[llength $plan] / 3}] endpoint(s)"
}

if {$eco_step eq "shift"} {
  apply_hold shift [plan_hold shift]
  slack_summary "shift end"
  write_changed_nets
  save_top_stage 5_5_cell_eco_shift
  exit
}

# ----------------------------------------------------------------------------
# 1. Setup: hold buffers out of paths that miss
# ----------------------------------------------------------------------------

# A hold buffer is one that the hold repair named
proc hold_buffer {name} {
  global block
  if {![regexp {(^|/)hold[0-9]+$} $name]} { return 0 }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} { return 0 }
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Each path short of eco_setup_target_ps loses its hold buffers with the
# largest delay at SS first, while the hold slack of the worst hold path
# through every one of them keeps eco_hold_floor_ps at each corner, less
# the delay of the buffers already taken. A buffer taken for one path
# counts for every path through it.
set removed [dict create]
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $eco_setup_target_ps] {
  set names {}
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {[lsearch -exact $names $name] < 0 && [hold_buffer $name]} { lappend names $name }
  }
  lappend ends [list [get_full_name [$end pin]] [ps [$end slack]] $names]
}
set short_ends [dict create]
foreach end $ends {
  lassign $end end_name end_slack names
  set deficit [expr {$eco_setup_target_ps - $end_slack}]
  if {[llength $names] == 0} {
    dict set short_ends $end_name $deficit
    continue
  }
  set gains {}
  set gained 0.0
  foreach name $names {
    if {[dict exists $removed $name]} {
      set gained [expr {$gained + [dict get $removed $name]}]
      continue
    }
    set setup [buffer_delay $name max ss]
    if {$setup eq ""} continue
    set costs [dict create]
    set rooms [dict create]
    set usable 1
    foreach corner {ss ff tt} {
      set hold [buffer_delay $name min $corner]
      if {$hold eq ""} { set usable 0; break }
      lassign $hold delay slack
      dict set costs $corner $delay
      dict set rooms $corner [expr {$slack - $eco_hold_floor_ps}]
    }
    if {$usable} { lappend gains [list $name [lindex $setup 0] $costs $rooms] }
  }
  # The room is the least hold slack, less the floor, of the buffers taken
  # so far and the one weighed, as if every buffer taken lay on each one's
  # worst hold path. A buffer that is not taken sets no bound: on run 26,
  # two shared buffers next to the input, short of hold at FF on a side
  # branch, kept every buffer of pipe2_desc_ready's path in place, though
  # three of them had 43 to 47 ps of hold at FF.
  set spent [dict create ss 0.0 ff 0.0 tt 0.0]
  set room  [dict create ss Inf ff Inf tt Inf]
  foreach entry [lsort -real -decreasing -index 1 $gains] {
    if {$gained >= $deficit} break
    lassign $entry name gain costs rooms
    set fits 1
    foreach corner {ss ff tt} {
      set bound [expr {min([dict get $room $corner], [dict get $rooms $corner])}]
      if {[dict get $spent $corner] + [dict get $costs $corner] > $bound} { set fits 0 }
    }
    if {!$fits} continue
    foreach corner {ss ff tt} {
      dict set spent $corner [expr {[dict get $spent $corner] + [dict get $costs $corner]}]
      dict set room $corner [expr {min([dict get $room $corner], [dict get $rooms $corner])}]
    }
    dict set removed $name $gain
    set gained [expr {$gained + $gain}]
  }
  puts [format "eco setup: %s %.1f ps, %d hold buffer(s) on the path, %.1f ps of them taken out" \
    $end_name $end_slack [llength $names] $gained]
  if {$gained < $deficit} {
    dict set short_ends $end_name [expr {$deficit - $gained}]
  }
}

# ----------------------------------------------------------------------------
# 2. Slew: a buffer halfway along each long two-pin net over the target
# ----------------------------------------------------------------------------

# Two-pin nets whose load pin reads over eco_slew_target_ps, below the
# limit of 320 ps for the difference between this extraction and sign-off's.
# A two-pin net from a turn buffer (turns.tcl) over eco_turn_min_um gets
# its buffer whatever its slew: in run 26 seven of them read 172 to 259 ps
# here and 323 to 382 ps at sign-off, once this stage's route had taken
# them again; every pin over the limit there was one of them.
set slew_nets {}
set turn_count 0
foreach net [get_nets -hierarchical *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] != 1 || [llength $drivers] != 1} continue
  set slew [get_property $loads slew_max]
  if {$slew eq ""} continue
  set turn [string match turn_* [get_full_name [get_cells -of_objects $drivers]]]
  if {!$turn && $slew < $eco_slew_target_ps} continue
  set net_name [get_full_name $net]
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} continue
  lassign [iterm_xy [db_iterm $drivers]] dx dy
  lassign [iterm_xy [db_iterm $loads]] lx ly
  set length [expr {abs($dx - $lx) + abs($dy - $ly)}]
  if {$slew < $eco_slew_target_ps} {
    if {$length < $eco_turn_min_um} continue
    incr turn_count
  } elseif {$length < $eco_slew_min_um} {
    continue
  }
  lappend slew_nets [list $net_name [$db_net getName] [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}] $slew $length]
}

# ----------------------------------------------------------------------------
# 2b. Setup left over: the endpoint's clock
# ----------------------------------------------------------------------------

# A register endpoint still short after the hold buffers may take its
# clock later through one buffer at its clock pin, if the hold slack at
# its inputs and the setup slack of the paths that it launches keep their
# floors after that buffer's delay. (Run 26 also put a buffer halfway
# along such an endpoint's own long net; each of the four endpoints so
# treated read 1.9 to 19.8 ps worse at sign-off than in this stage before
# the edit, so that rule is gone.)
lassign [master_delays $eco_skew_buffer] skew_fast skew_slow
puts [format "eco setup: %s takes %.1f ps at FF and %.1f ps at SS" $eco_skew_buffer $skew_fast $skew_slow]
set skew_pins {}

# The register that launches the worst setup path to a pin, if the path
# starts at a register's clock pin; read before any other path query
proc launch_register {pin} {
  set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return "" }
  set start [get_property [lindex $ends 0] startpoint]
  if {$start eq "" || [$start is_top_level_port]} { return "" }
  set cell [get_cells -of_objects $start]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} { return "" }
  return [get_full_name $cell]
}
set early_launches [dict create]
dict for {end_name remaining} $short_ends {
  set pin [get_pins -quiet $end_name]
  if {$pin eq ""} {
    puts [format "eco setup: %s short by %.1f ps, a port, left as it is" $end_name $remaining]
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set clock [get_pins -quiet [get_full_name $cell]/CLK]
  if {![regexp {^(SDF|DFF)} $master] || $clock eq ""} {
    set launch [launch_register $pin]
    if {$launch eq ""} {
      puts [format "eco setup: %s short by %.1f ps, left as it is" $end_name $remaining]
    } else {
      puts [format "eco setup: %s short by %.1f ps, launched by %s" $end_name $remaining $launch]
      dict set early_launches $launch 1
    }
    continue
  }
  set clock_net [sta::sta_to_db_net [get_nets -of_objects $clock]]
  set hold_room Inf
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $input] eq [get_full_name $clock]} continue
    set slack [get_property $input slack_min]
    if {[string is double -strict $slack]} { set hold_room [expr {min($hold_room, $slack)}] }
  }
  set launch_room Inf
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $output slack_max]
    if {[string is double -strict $slack]} { set launch_room [expr {min($launch_room, $slack)}] }
  }
  if {$clock_net eq "NULL" || [$clock_net isDoNotTouch] ||
      $hold_room - $skew_fast < $eco_hold_floor_ps || $launch_room - $skew_slow < $eco_setup_floor_ps} {
    puts [format "eco setup: %s short by %.1f ps, no room for a later clock (hold %s ps, launch %s ps)" \
      $end_name $remaining $hold_room $launch_room]
    continue
  }
  puts [format "eco setup: %s short by %.1f ps, clock later (hold %.1f ps, launch %.1f ps)" \
    $end_name $remaining $hold_room $launch_room]
  lappend skew_pins [get_full_name $clock]
}

# An endpoint that is no register (a partition pin) may gain from an
# earlier launch instead: the register that launches its worst path takes
# its clock from the input of its leaf clock buffer, one level up the
# tree, if the setup slack at its inputs keeps eco_setup_floor_ps after
# that buffer's delay at SS and the hold slack of the paths that it
# launches keeps eco_hold_target_ps after its delay at FF; the hold step
# below then mends any endpoint that this leaves short. At run 26's
# sign-off the core reset synchronizer, whose leaf added 51.8 ps at SS,
# launched the two worst reset paths into partitions (-45.5 and -34.9 ps),
# while the paths that it launched had 54.2 ps of hold at FF.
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
    puts "eco setup: $register has no leaf clock buffer, left as it is"
    continue
  }
  # A clock buffer is on no data path, so its delay comes from the clock
  # arrivals at its pins: the latest over the corners (SS) for the gain,
  # the earliest (FF) for the cost
  set in_pin  [get_pins $leaf/A]
  set out_pin [get_pins $leaf/Y]
  set arrivals {}
  foreach property {arrival_max_rise arrival_min_rise} {
    foreach pin [list $in_pin $out_pin] {
      lappend arrivals [get_property $pin $property]
    }
  }
  if {[lsearch -not -regexp $arrivals {^-?[0-9.]+(e-?[0-9]+)?$}] >= 0} {
    puts "eco setup: $register, its leaf $leaf has no clock arrival ($arrivals), left as it is"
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
    puts [format "eco setup: %s, no room for an earlier clock by %s (%.1f ps at SS, %.1f ps at FF; setup %s ps, hold %s ps)" \
      $register $leaf $gain $cost $input_room $hold_room]
    continue
  }
  puts [format "eco setup: %s clocked earlier, ahead of %s (%.1f ps at SS, %.1f ps at FF; setup %.1f ps, hold %.1f ps)" \
    $register $leaf $gain $cost $input_room $hold_room]
  lappend early_pins [list [get_full_name $clock] $leaf]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set taken 0
foreach name [dict keys $removed] {
  incr taken [remove_buffer $name]
}
puts "eco setup: $taken of [dict size $removed] hold buffer(s) taken out"

set slew_buffer [lindex [get_lib_cells */$eco_slew_buffer] 0]
foreach entry $slew_nets {
  lassign $entry net_name db_name x y slew length
  set name [new_name slew]
  mark_net $db_name
  insert_buffer -net [get_nets $net_name] -buffer_cell $slew_buffer -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  puts [format "eco slew: %s on %s, %.1f ps over %.0f um" $name $net_name $slew $length]
}
puts "eco slew: [llength $slew_nets] buffer(s), $turn_count of them on turn nets under the slew target"

set skew_buffer [lindex [get_lib_cells */$eco_skew_buffer] 0]
foreach pin_name [lsort -unique $skew_pins] {
  set iterm [db_iterm [get_pins $pin_name]]
  set name [new_name skew]
  mark_net [[$iterm getNet] getName]
  insert_buffer -load_pins [list [get_pins $pin_name]] -buffer_cell $skew_buffer \
    -location [iterm_xy $iterm] -buffer_name $name -net_name ${name}_net
  puts "eco setup: $name at $pin_name"
}
puts "eco setup: [llength [lsort -unique $skew_pins]] clock pin buffer(s)"

foreach entry $early_pins {
  lassign $entry pin_name leaf
  set iterm [db_iterm [get_pins $pin_name]]
  set old_net [$iterm getNet]
  set new_net [[[$block findInst $leaf] findITerm A] getNet]
  mark_net [$old_net getName]
  mark_net [$new_net getName]
  $iterm disconnect
  $iterm connect $new_net
  puts "eco setup: $pin_name moved from [$old_net getName] to [$new_net getName]"
}
puts "eco setup: [llength $early_pins] register(s) clocked earlier"

# ----------------------------------------------------------------------------
# 3. Hold
# ----------------------------------------------------------------------------

# Planned after the other edits, since the slew buffers speed their paths
# up. Their new nets have no extracted wire until the stage is extracted
# again, and the nets that they split keep theirs.
apply_hold func [plan_hold func]

write_changed_nets
puts "eco func: [dict size $changed_nets] net(s) to route again"
# The new nets have no extracted wire yet, so that these figures read far
# worse than the database does (-1,477.6 ps in run 26's session, where the
# saved database read -18.2 ps once extracted again)
slack_summary "end, unextracted"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
save_top_stage 5_5_cell_eco_func
