# ============================================================================
# ir_shift.tcl : static IR drop of a level in scan shift
# ============================================================================

set layout    $::env(LAYOUT)
set limit_pct $::env(LIMIT_PCT)
set out       $::env(IR_OUT)

# A top level reads its partitions' views from BLOCK_VIEWS
if {[info exists ::env(BLOCK_VIEWS)]} {
  source flow/lib/top.tcl
} else {
  source flow/lib/common.tcl
}
file mkdir $out
if {![string is double -strict $limit_pct]} {
  error "no drop limit: LIMIT_PCT is '$limit_pct'"
}
if {![file exists $layout]} {
  error "$layout does not exist"
}

set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-14s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

proc note {name detail} {
  puts [format "%-14s %-4s %s" $name note $detail]
}

# Total Liberty power of one instance in W
proc liberty_power {inst_name} {
  set command [list report_power -instances [sta::find_instance $inst_name] -digits 6]
  tee -quiet -variable report $command
  if {![regexp {\n\s*\S+\s+\S+\s+\S+\s+(\S+)\s+\S+\s*$} $report -> watts] || ![string is double $watts]} {
    error "no power of $inst_name in: $report"
  }
  return $watts
}

# Copies the SRAM Liberty without its internal and leakage power
proc liberty_without_power {file folder} {
  set channel [open $file]
  set text [read $channel]
  close $channel

  set kept ""
  set start 0
  set groups 0
  while {[regexp -indices -start $start {internal_power\s*\(\s*\)\s*\{} $text match]} {
    lassign $match first last
    append kept [string range $text $start [expr {$first - 1}]]
    set depth 1
    set index [expr {$last + 1}]
    while {$depth > 0} {
      set char [string index $text $index]
      if {$char eq ""} {
        error "$file: internal_power group at character $first does not close"
      }
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
      }
      incr index
    }
    set start $index
    incr groups
  }
  append kept [string range $text $start end]
  set leakages [regsub -all {\mcell_leakage_power\s*:\s*[-+0-9.eE]+\s*;} $kept {cell_leakage_power : 0;} kept]
  if {$groups == 0 || $leakages != 1} {
    error "$file: $groups internal_power groups and $leakages cell_leakage_power lines, expected some and one"
  }

  set copy [file join $folder [file tail $file]]
  set channel [open $copy w]
  puts -nonewline $channel $kept
  close $channel
  return $copy
}

# ============================================================================
# Design and views
# ============================================================================

read_db $layout
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  error "$layout holds no instances"
}

# The SRAMs' Liberty power is a placeholder. Their shift power is set on
# each instance further down, so the run reads copies without it.
set sram_masters [dict values $macro_roles]
set liberty_folder [file join $out liberty]
file mkdir $liberty_folder
suppress_message STA 1212
define_corners tt
set liberty_files {}
foreach file [kit_liberty tt] {
  if {[file rootname [file tail $file]] in $sram_masters} {
    set file [liberty_without_power $file $liberty_folder]
  }
  lappend liberty_files $file
}
foreach block_name $hard_blocks {
  lappend liberty_files [file join $view_folder ${block_name}_tt.lib]
}
foreach file $liberty_files {
  read_liberty -corner tt $file
}

# Supply from the nominal voltage of every plain Liberty read
set voltages {}
foreach file $liberty_files {
  if {[file extension $file] ne ".lib"} continue
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts]} {
    error "$file gives no nom_voltage"
  }
  lappend voltages $volts
}
set voltages [lsort -unique -real $voltages]
if {[llength $voltages] != 1} {
  error "the Liberty files disagree on the supply: $voltages V"
}
set supply [lindex $voltages 0]

# ============================================================================
# Parasitics
# ============================================================================

# Wires are extracted from the routed database with the kit's rules
define_process_corner -ext_model_index 0 tt
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
set spef [file join $out $design_name.spef]
write_spef $spef
read_spef -corner tt $spef

# ============================================================================
# Shift mode
# ============================================================================

read_checked_sdc constraints/$design_name/shift.sdc
set_propagated_clock [all_clocks]

# Generated clocks have no period until their waveforms are derived, and
# an activity set against a period of 0 is meaningless
sta::update_generated_clks
set shift_clocks [get_clocks shift*]
if {[llength $shift_clocks] == 0} {
  error "the shift SDC defines no shift clock"
}
set shift_period [get_property [lindex $shift_clocks 0] period]
if {$shift_period <= 0} {
  error "[get_full_name [lindex $shift_clocks 0]] has no period"
}
foreach clock $shift_clocks {
  if {abs([get_property $clock period] - $shift_period) > 1e-3 * $shift_period} {
    error "shift clocks differ in period: [get_full_name $clock]"
  }
}

# ============================================================================
# Activity
# ============================================================================

# Every scan flop's output changes at every shift edge, one transition a
# cycle, which is the most that scan data can do. The scan inputs do the
# same, and the other inputs keep the tool's default of 0.1.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops] == 0} {
  error "$layout has no scan flops"
}
set scan_outputs [get_pins -of_objects $scan_flops -filter "direction == output"]
set_power_activity -pins $scan_outputs -activity 1.0 -duty 0.5 -clock [lindex $shift_clocks 0]
set_power_activity -input_ports [get_ports scan_in*] -activity 1.0 -duty 0.5 \
  -clock [lindex $shift_clocks 0]

# ============================================================================
# Grid resistance
# ============================================================================

# The kit gives M8 and M9 no resistance, which stops the solver (PSM-0021).
# Their values are read from the extraction rules, whose M6 and M7 figures
# match the kit's own set_layer_rc.
set_flow_rc
set upper_rc {}
set channel [open $kit/rcx_patterns.rules]
set rules [read $channel]
close $channel
foreach {layer level} {M8 8 M9 9} {
  if {![regexp "Metal $level RESOVER 0\\s+DIST\[^\\n\]*\\n\\S+ \\S+ \\S+ (\\S+)" $rules -> resistance]} {
    error "$kit/rcx_patterns.rules gives no resistance for $layer"
  }
  set_layer_rc -layer $layer -resistance $resistance
  lappend upper_rc "$layer $resistance"
}
note layer_rc "[join $upper_rc {, }] per um from the extraction rules"


# ============================================================================
# Instance power
# ============================================================================

# SRAMs draw their shift power from the specification, and none from
# their Liberty
set sram_shift_watts 0.05e-3
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set liberty_watts [liberty_power [$inst getName]]
    if {$liberty_watts != 0} {
      error "[$inst getName] has $liberty_watts W from its Liberty, which would count twice"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_shift_watts
    incr sram_count
  }
}

# A hardened partition draws the total of its own shift run, spread over
# its supply pins. Its timing view carries no power of its own.
set block_count 0
if {[llength $hard_blocks]} {
  set channel [open $::env(BLOCK_POWER)]
  set line [string trim [read $channel]]
  close $channel
  if {![regexp {^(\S+) ([-+0-9.eE]+) W$} $line -> block_name block_watts] || $block_name ni $hard_blocks} {
    error "$::env(BLOCK_POWER): unparsed line: $line"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_name} continue
    set view_power [liberty_power [$inst getName]]
    if {$view_power != 0} {
      error "[$inst getName] has $view_power W from its view, which would count twice"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $block_watts
    incr block_count
  }
  if {$block_count == 0} {
    error "$layout has no instance of $block_name"
  }
}

# ============================================================================
# Sources
# ============================================================================

# A partition is fed over its M6 supply pins. The top is fed at the bump
# points that its grid stage wrote, one small square each.
set source_files [dict create]
if {[info exists ::env(BUMPS)]} {
  set channel [open $::env(BUMPS)]
  set net_name ""
  dict set points VDD {}
  dict set points VSS {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || $line in {"\]" "\[power\]"}} continue
    if {[regexp {^sources\.(\w+) = \[$} $line -> net_name]} continue
    if {![regexp {^\["(\w+)", ([-0-9.]+), ([-0-9.]+)\],?$} $line -> layer x y] || $net_name ni {VDD VSS}} {
      error "$::env(BUMPS): unparsed line: $line"
    }
    if {$layer ne $bump_strap_layer} {
      error "$::env(BUMPS): source on $layer, not on $bump_strap_layer"
    }
    dict lappend points $net_name [list $x $y]
  }
  close $channel
  # Each point must lie on a strap of its own net on that layer: the
  # analysis takes a point off the metal without a word, and in run 15 a
  # third of the points lay beside their straps.
  set dbu [$block getDbUnitsPerMicron]
  foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $bump_strap_layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set off {}
    foreach point [dict get $points $net_name] {
      lassign $point x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set on 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set on 1
          break
        }
      }
      if {!$on} {
        lappend off $point
      }
    }
    verdict sources_$net_name [expr {[llength $off] == 0}] \
      "[llength $off] of [llength [dict get $points $net_name]] bump points off the $net_name straps on $bump_strap_layer[expr {[llength $off] ? ", first at [lindex $off 0]" : ""}]"
  }
  if {$failures} {
    puts "$failures failed: no drop is computed from points off the metal"
    exit 1
  }
  foreach net_name {VDD VSS} {
    if {[llength [dict get $points $net_name]] == 0} {
      error "$::env(BUMPS) lists no $net_name source"
    }
    set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set file [file join $out $net_name.vsrc]
    set channel [open $file w]
    foreach point [dict get $points $net_name] {
      puts $channel [format "%.3f,%.3f,1.0,%.3f" {*}$point $volts]
    }
    close $channel
    dict set source_files $net_name $file
  }
  note sources "[llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS bump points"
} else {
  foreach net_name {VDD VSS} {
    set layers {}
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    if {[lsort -unique $layers] ne $supply_pin_layer} {
      error "$net_name pins lie on [lsort -unique $layers], not on $supply_pin_layer alone"
    }
  }
  note sources "block pins on $supply_pin_layer"
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ============================================================================
# Shift power
# ============================================================================

tee -quiet -variable report {report_power -digits 6}
set channel [open [file join $out power.rpt] w]
puts $channel $report
close $channel
if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> cell_watts] || ![string is double $cell_watts]} {
  error "no total in the power report"
}
set shift_watts [expr {$cell_watts + $sram_count * $sram_shift_watts}]
if {$block_count} {
  set shift_watts [expr {$shift_watts + $block_count * $block_watts}]
}
set channel [open [file join $out shift_power.txt] w]
puts $channel [format "%s %.6e W" $design_name $shift_watts]
close $channel

if {[info exists ::env(IR_HOOK)]} {
  source $::env(IR_HOOK)
}

# ============================================================================
# Drop
# ============================================================================

foreach net_name {VDD VSS} {
  set options [list -net $net_name -corner tt -voltage_file [file join $out $net_name.voltage.csv]]
  if {[dict exists $source_files $net_name]} {
    lappend options -vsrc [dict get $source_files $net_name]
  }
  tee -variable report [list analyze_power_grid {*}$options]
  set channel [open [file join $out $net_name.ir.rpt] w]
  puts $channel $report
  close $channel
  if {![regexp {Worstcase IR drop: *([-+0-9.eE]+) V} $report -> drop]
      || ![regexp {Total power *: *([-+0-9.eE]+) W} $report -> net_watts]} {
    error "no drop or power in the report of $net_name"
  }

  # The solver prints its power to three digits
  if {abs($net_watts - $shift_watts) > 0.01 * $shift_watts} {
    error "$net_name draws $net_watts W, not the $shift_watts W of the shift power"
  }

  # Worst supply pin of a cell or macro, for the verdict line
  set channel [open [file join $out $net_name.voltage.csv]]
  gets $channel
  set worst ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst_name terminal layer x y volts
    if {[[[$block findInst $inst_name] getMaster] isFiller]} continue
    set pin_drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$worst eq "" || $pin_drop > [lindex $worst 0]} {
      set worst [list $pin_drop $inst_name $x $y]
    }
  }
  close $channel
  if {$worst eq ""} {
    error "no supply pins in the voltage file of $net_name"
  }

  set percent [expr {100.0 * $drop / $supply}]
  verdict drop_$net_name [expr {$percent <= $limit_pct}] \
    [format "%.4f%% (limit %s%%), %.3f mV of %.2f V, worst pin %.3f mV at %s (%s, %s)" \
      $percent $limit_pct [expr {1e3 * $drop}] $supply [expr {1e3 * [lindex $worst 0]}] {*}[lrange $worst 1 end]]
}

note shift_power [format "%.4f mW at %.0f ns: cells %.4f mW with %d scan flops, %d SRAMs at %.2f mW, %d partitions at %s" \
  [expr {1e3 * $shift_watts}] [expr {$shift_period / 1000.0}] [expr {1e3 * $cell_watts}] [llength $scan_flops] \
  $sram_count [expr {1e3 * $sram_shift_watts}] $block_count \
  [expr {$block_count ? [format "%.4f mW" [expr {1e3 * $block_watts}]] : "none"}]]

if {$failures} {
  exit 1
}
