# ============================================================================
# common.tcl : kit, design loading and reports for every stage
# ============================================================================

set design_name $::env(DESIGN)
set build       $::env(BUILD)
set kit         $::env(FLOW_HOME)/platforms/asap7
set stages      $::env(NUM_STAGES)
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

source flow/$design_name/setup.tcl

# ============================================================================
# Kit views
# ============================================================================

set corner_files {
  ss {SS 211120 220122 220123}
  ff {FF 211120 220122 220123}
  tt {TT 211120 220122 220123}
}

# Liberty of every flavour at one corner, macros last
proc kit_liberty {corner} {
  global kit vt_flavors corner_files macro_roles
  lassign [dict get $corner_files $corner] tag logic_date buffer_date flop_date
  set files {}
  foreach vt $vt_flavors {
    set flavour [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {AO OA SIMPLE} {
      lappend files $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${logic_date}.lib.gz
    }
    lappend files $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_${buffer_date}.lib.gz
    lappend files $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_${flop_date}.lib
  }
  foreach {role master} $macro_roles {
    lappend files $kit/lib/NLDM/$master.lib
  }
  return $files
}

proc kit_lef {} {
  global kit vt_flavors macro_roles
  set files [list $kit/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_flavors {
    lappend files $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach {role master} $macro_roles {
    lappend files $kit/lef/$master.lef
  }
  return $files
}

# Cell names carry their flavour as the last suffix
proc primary_cell {name} {
  global vt_flavors
  return ${name}_ASAP7_75t_[lindex $vt_flavors 0]
}

# ============================================================================
# Session setup
# ============================================================================

# The kit's Liberty has timing groups on output pins, which STA-1212 reports
# for every cell
proc read_corners {corners} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_liberty $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Every STA warning while the SDC is read means a name that matches nothing
proc read_checked_sdc {file} {
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_unchecked $id $message
  }
  set failed [catch {source $file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {$failed} {
    error "$file: $message"
  }
  if {[llength $::sdc_warnings]} {
    error "$file: [llength $::sdc_warnings] constraint(s) match nothing: [join $::sdc_warnings {; }]"
  }
}

proc set_flow_rc {} {
  global kit
  source $kit/setRC.tcl
}

# The flow frees the test enables that the SDC holds, so that their trees
# are built and their paths repaired at the functional clock
proc read_flow_sdc {} {
  global flow_sdc flow_free_ports
  read_checked_sdc $flow_sdc
  foreach port $flow_free_ports {
    unset_case_analysis [get_ports $port]
  }
}

# Once the tree is built, port budgets count from the registers' mean clock
# arrival. The scan enable stays free, so that hold repair sees its paths
# into the SE pins, which sign-off times in capture mode with a minimum
# input delay of 0 at the mean arrival. Its setup is left out here: sign-off
# times it only against the 10 ns shift clock in capture mode, and its paths
# into the clock gates near the root cannot meet the 1 ns input budget.
proc read_tree_sdc {} {
  global scan_enable_port
  set ::clock_tree_built 1
  read_flow_sdc
  set_propagated_clock [all_clocks]
  set_false_path -setup -from [get_ports $scan_enable_port]
}

proc load_stage {database corners} {
  global dont_use_cells
  read_db $database
  read_corners $corners
  read_flow_sdc
  set_flow_rc
  set_dont_use $dont_use_cells
}

# Cells added since the grid was built get their supplies here
proc save_stage {name} {
  global build
  global_connect
  write_db $build/$name.odb
}

# ============================================================================
# Reports
# ============================================================================

proc report_stage {name} {
  global build
  set report $build/reports/$name.rpt
  file mkdir [file dirname $report]
  set channel [open $report w]
  puts $channel "# $name"
  close $channel
  tee -append -file $report { report_design_area }
  tee -append -file $report { report_worst_slack -max -digits 1 }
  tee -append -file $report { report_tns -digits 1 }
  tee -append -file $report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  tee -append -file $report {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1
  }
  tee -quiet -file $build/reports/$name.vt.rpt { report_vt_share }
}

# Cell flavours over the logic cells (taps, ties and fill aside)
proc report_vt_share {} {
  global vt_flavors
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      continue
    }
    if {[string match TIE* [$master getName]]} {
      continue
    }
    dict incr counts $vt
    incr total
  }
  foreach vt $vt_flavors {
    set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
    puts [format "%-4s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  }
  puts [format "%-4s %7d" all $total]
}

# ============================================================================
# Clock tree reports
# ============================================================================

proc corner_slack {corner min_max} {
  set paths [find_timing_paths -path_delay $min_max -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst 0.0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  if {[llength $paths] == 0} {
    set path [lindex [find_timing_paths -path_delay $min_max -corner $corner] 0]
    set worst [get_property $path slack]
  }
  return [format "%8.1f ps worst, %9.1f ps total, %5d endpoints" $worst $total [llength $paths]]
}

# Skew and arrivals, slack by corner, hold buffers and flavours against
# their limits
proc report_clock_stage {name} {
  global build setup_corner hold_corner slvt_share_limit hold_area_limit vt_flavors
  set report $build/reports/$name.clock.rpt
  set channel [open $report w]

  # Late arrivals are the setup corner's and early ones the hold corner's
  set flop_clocks [lsearch -all -inline -glob [lmap pin [get_pins -hierarchical */CLK] {
    expr {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : ""}
  }] ?*]
  foreach {corner property} [list $setup_corner arrival_max_rise $hold_corner arrival_min_rise] {
    set arrivals [lsort -real [lmap pin $flop_clocks {get_property $pin $property}]]
    set count [llength $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    puts $channel [format "%-22s %7.1f to %7.1f ps, mean %7.1f, middle 90%% %7.1f to %7.1f" \
      "register_arrival_$corner" [lindex $arrivals 0] [lindex $arrivals end] $mean \
      [lindex $arrivals [expr {$count / 20}]] [lindex $arrivals [expr {$count - 1 - $count / 20}]]]
  }
  foreach pin [get_pins -hierarchical -filter "is_clock" */*clk] {
    puts $channel [format "%-22s %7.1f ps %s" "macro_arrival_$setup_corner" \
      [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }

  foreach corner [list $setup_corner $hold_corner] {
    puts $channel "setup_$corner  [corner_slack $corner max]"
    puts $channel "hold_$corner   [corner_slack $corner min]"
  }

  set cell_area 0.0
  set hold_area 0.0
  set holds 0
  set flavours [dict create]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr holds
    }
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt] && ![string match TIE* [$master getName]]} {
      dict incr flavours $vt
      incr cells
    }
  }
  set hold_share [expr {$hold_area / $cell_area}]
  puts $channel [format "%-22s %-4s %d buffers, %.1f um2, %.1f%% of %.0f um2 of cells, limit %.0f%%" \
    hold_buffers [expr {$hold_share <= $hold_area_limit ? "pass" : "FAIL"}] \
    $holds $hold_area [expr {100 * $hold_share}] $cell_area [expr {100 * $hold_area_limit}]]
  set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
  set slvt_share [expr {double($slvt) / max($cells, 1)}]
  puts $channel [format "%-22s %-4s %d of %d cells, %.1f%%, limit %.0f%%" \
    slvt_share [expr {$slvt_share <= $slvt_share_limit ? "pass" : "FAIL"}] \
    $slvt $cells [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}]]
  close $channel

  foreach corner [list $setup_corner $hold_corner] {
    tee -quiet -append -file $report [list report_clock_skew -corner $corner -digits 1]
  }
  tee -quiet -append -file $report \
    [list report_checks -path_delay min -corner $hold_corner -group_path_count 5 -digits 1]
}
