# ============================================================================
# clock_trunk.tcl : the top's phase trees, tapped by band and balanced
# ============================================================================

# Each phase mux drives two partitions and about 570 to 1,240 registers,
# which lie in the slice areas at both ends of the corridor and along it.
# Built from the mux as one tree, the register tree joined sinks at the
# west end to branches at the east end, and the arrivals within one phase
# spread over 350 to 560 ps. Here each phase's registers are split by band
# across the core; each band gets a tap buffer at its registers' centre, a
# tree of its own is built below each tap, and the taps and the partitions'
# clock pins are then padded with buffers until their registers' mean
# arrivals meet. A partition's registers are clocked its view's clock tree
# delay after its pin.

# Instance centre in dbu
proc trunk_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the register loads of a phase net into bands, each behind a tap
# buffer. Returns the tap instances.
proc trunk_make_taps {net_name bands tap_master} {
  set block [ord::get_db_block]
  set net   [$block findNet $net_name]
  set core  [$block getCoreArea]
  set band_width [expr {double([$core dx]) / $bands}]
  set master [[ord::get_db] findMaster $tap_master]

  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} continue
    lassign [trunk_center [$iterm getInst]] x y
    set band [expr {min($bands - 1, max(0, int(($x - [$core xMin]) / $band_width)))}]
    dict lappend loads $band $iterm
  }

  set taps {}
  dict for {band iterms} $loads {
    set tap_net [odb::dbNet_create $block ${net_name}_tap$band]
    $tap_net setSigType CLOCK
    set tap [odb::dbInst_create $block $master clktap_${net_name}_$band]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [trunk_center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $tap_net
    }
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    $tap setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $tap setPlacementStatus PLACED
    lappend taps $tap
  }
  return $taps
}

# Sinks below a tap: the clock pins of registers reached through buffers
proc trunk_tap_sinks {tap} {
  set sinks {}
  set pending [list [[$tap findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc trunk_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# A hardened block's clock tree delay at the setup corner, from the
# max_clock_tree_path arc of its view
proc trunk_block_latency {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $text -> value]} {
    error "$lib_file: no max_clock_tree_path arc"
  }
  return $value
}

# Puts a pad buffer in front of an input pin; the pad sits beside the pin's
# instance and is held from repair
proc trunk_pad {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set pad_net [odb::dbNet_create $block ${name}_net]
  $pad_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $pad_net
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $pad_net
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [trunk_center [$iterm getInst]] x y
  }
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  return $pad
}

# Pads taps and partition clock pins of all phases to one mean arrival.
# Entries are {name input_iterm sink_pins extra_ps}. The delay of one pad
# is taken from the previous round, and an entry is left once it lies
# within tolerance_ps or half a pad of the latest. Returns the pads.
proc trunk_balance {entries pad_master tolerance_ps rounds} {
  set pads {}
  set step 20.0
  set previous [dict create]
  set added_to [dict create]
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach entry $entries {
      lassign $entry name iterm sinks extra
      dict set arrivals $name [expr {[trunk_mean_arrival $sinks] + $extra}]
    }
    # One pad's delay, from the entries padded in the previous round
    set measured {}
    dict for {name count} $added_to {
      lappend measured [expr {([dict get $arrivals $name] - [dict get $previous $name]) / $count}]
    }
    if {[llength $measured]} {
      set step [expr {max(5.0, [tcl::mathop::+ {*}$measured] / [llength $measured])}]
    }
    set previous $arrivals
    set added_to [dict create]
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    foreach entry $entries {
      lassign $entry name iterm sinks extra
      set deficit [expr {$target - [dict get $arrivals $name]}]
      puts [format "clock balance round %d: %-30s %7.1f ps, %6.1f ps short (pad %.1f ps)" \
        $round $name [dict get $arrivals $name] $deficit $step]
      # Rounded to the nearest count of pads
      set count [expr {int(round($deficit / $step))}]
      if {$deficit <= $tolerance_ps || $count == 0 || $round == $rounds} continue
      for {set index 0} {$index < $count} {incr index} {
        set pad [trunk_pad $iterm $pad_master clkpad_[llength $pads]]
        lappend pads $pad
        # The next pad goes in front of this one
        set iterm [$pad findITerm A]
      }
      dict set added_to $name $count
      set entries [lmap item $entries {
        expr {[lindex $item 0] eq $name ? [lreplace $item 1 1 $iterm] : $item}
      }]
    }
    if {[dict size $added_to] == 0} break
    detailed_placement
  }
  return $pads
}
