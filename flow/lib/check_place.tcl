# ============================================================================
# check_place.tcl : constraints, macro legality and supplies of a layout
# ============================================================================

# LAYOUT is an .odb or a .def, SDC the constraints of one mode, and CHECKS
# any of constraints, macros and supplies.

source flow/lib/common.tcl
source flow/lib/scan.tcl

set layout $::env(LAYOUT)
set sdc    [expr {[info exists ::env(SDC)] ? $::env(SDC) : $flow_sdc}]
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : {constraints macros supplies}}]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-12s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

if {[file extension $layout] eq ".def"} {
  foreach file [kit_lef] {
    read_lef $file
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================

# Constants, dangling macro outputs, clock pins and inputs that drive
# nothing yet have no path to time
proc timed {pin} {
  if {[sta::pin_sim_logic_value $pin] in {0 1} || [sta::is_clock $pin]} {
    return 0
  }
  if {[get_property $pin is_port]} {
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -quiet -of_objects $pin]
      return [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}]
    }
    return 1
  }
  return [expr {[get_property $pin direction] ne "output"}]
}

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1,
# so registers behind such a gate are counted apart, as held, not as loose
proc behind_held_gate {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
  for {set depth 0} {$clock ne "" && $depth < 8} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock] -filter "direction == output"]
    if {$driver eq ""} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      foreach enable {ENA SE} {
        set value [sta::pin_sim_logic_value [get_pins [get_full_name $cell]/$enable]]
        if {$value eq "1"} {
          return 1
        }
      }
      return 0
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set clock [get_pins -quiet [get_full_name $cell]/A]
  }
  return 0
}

# In shift, a scan input or scan output is launched by the flop before it on the chain.
# Where that flop is behind a held gate, OpenSTA launches nothing there
# either, so the scan input is counted as held too.
proc launched_behind_held_gate {net} {
  for {set depth 0} {$net ne "" && $depth < 8} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match SDFH* $master]} {
      return [behind_held_gate $driver]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/A]]
  }
  return 0
}

# The same for an output port, found through the database: its net, a port
# buffer or not, and the flop that drives it
proc port_launched_behind_held_gate {name} {
  set bterm [scan_find_bterm $name]
  if {[$bterm getNet] eq "NULL"} {
    return 0
  }
  return [launched_behind_held_gate [get_nets -quiet [[$bterm getNet] getName]]]
}

if {"constraints" in $checks} {
  read_corners $setup_corner
  set_flow_rc
  if {[catch {read_checked_sdc $sdc} message]} {
    verdict sdc 0 $message
  } else {
    verdict sdc 1 "every constraint of $sdc matches"

    set loose {}
    set held 0
    # Ports are judged in the loop over ports below
    foreach pin [sta::endpoints] {
      if {[get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin slack_max] eq "INF" && [timed $pin]} {
        if {[behind_held_gate $pin] || [launched_behind_held_gate [get_nets -quiet -of_objects $pin]]} {
          incr held
        } else {
          lappend loose [get_full_name $pin]
        }
      }
    }
    foreach port [get_ports *] {
      set pin [sta::get_port_pin_error port $port]
      if {[get_property $port slack_max] eq "INF" && [timed $pin]} {
        if {[get_property $port direction] eq "output" && [port_launched_behind_held_gate [get_full_name $port]]} {
          incr held
        } else {
          lappend loose [get_full_name $port]
        }
      }
    }
    set loose [lsort -unique $loose]
    verdict constrained [expr {[llength $loose] == 0}] \
      "[llength $loose] unconstrained endpoints or ports [lrange $loose 0 5]"
    if {$held} {
      puts [format "%-12s %-4s %s" held_gates note \
        "$held endpoints behind, or launched from flops behind, clock gates held open, which OpenSTA leaves untimed"]
    }
  }
}

# ============================================================================
# Macros
# ============================================================================

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

if {"macros" in $checks} {
  set core   [$block getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  set illegal {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend illegal "$name [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend illegal "$name [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "$name outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend illegal "$name off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set area [$other getBBox]
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
          [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        lappend illegal "$name overlaps [$other getName]"
      }
    }
  }
  verdict macros [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
    "[llength $macros] macros, [llength $illegal] problems [join [lrange $illegal 0 5] {, }]"
}

# ============================================================================
# Supplies
# ============================================================================

if {"supplies" in $checks} {
  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  verdict supply_pins [expr {[llength $floating] == 0}] \
    "[llength $floating] supply pins off their net [lrange $floating 0 5]"

  foreach net {VDD VSS} {
    set grid_net [$block findNet $net]
    if {$grid_net eq "NULL" || [llength [$grid_net getSWires]] == 0} {
      verdict grid_$net 0 "no $net grid"
      continue
    }
    set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    verdict grid_$net $ok [expr {$ok ? "every macro and rail of $net reaches its pins" : $message}]
  }
}

puts "$failures failed"
exit [expr {$failures > 0}]
