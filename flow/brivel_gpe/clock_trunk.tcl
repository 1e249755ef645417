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

  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} continue
    lassign [trunk_center [$iterm getInst]] x y
    set band [expr {min($bands - 1, max(0, int(($x - [$core xMin]) / $band_width)))}]
    dict lappend loads $band $iterm
  }

  set taps {}
  dict for {band iterms} $loads {
    lappend taps [trunk_tap $net $iterms $tap_master clktap_${net_name}_$band ${net_name}_tap$band]
  }
  return $taps
}

# Moves the given input pins of a net behind a new tap buffer at their
# centre. Returns the tap.
proc trunk_tap {net iterms tap_master name net_name} {
  set block [ord::get_db_block]
  set tap_net [odb::dbNet_create $block $net_name]
  $tap_net setSigType CLOCK
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_master] $name]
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
  return $tap
}

# Moves the clock pins of the registers under one instance prefix, which
# must share a clock net, behind a tap buffer at their centre. Returns the
# tap.
proc trunk_make_group_tap {prefix tap_master name} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || ![[$inst getMaster] isSequential]} continue
    lappend pins [$inst findITerm CLK]
  }
  set nets [lsort -unique [lmap iterm $pins {[$iterm getNet] getName}]]
  if {[llength $pins] == 0 || [llength $nets] != 1} {
    error "$prefix: want registers on one clock net, found [llength $pins] on {$nets}"
  }

  return [trunk_tap [[lindex $pins 0] getNet] $pins $tap_master $name ${name}_net]
}

# Buffers and inverters of the tree below a net, breadth first
proc trunk_buffers {net} {
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

proc trunk_loads {driver} {
  set loads {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Sinks below a tap: the clock pins of registers reached through buffers
proc trunk_tap_sinks {tap} {
  set sinks {}
  foreach driver [concat [list $tap] [trunk_buffers [[$tap findITerm Y] getNet]]] {
    foreach iterm [trunk_loads $driver] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Moves every leaf buffer of a plain tree whose registers' centre lies more
# than limit_um away onto that centre. Returns the number moved.
proc trunk_pull_leaves {net_name limit_um} {
  set moved 0
  foreach inst [trunk_buffers [[ord::get_db_block] findNet $net_name]] {
    set loads [lmap iterm [trunk_loads $inst] {$iterm getInst}]
    if {[llength $loads] == 0 || [llength [lsearch -all -regexp [lmap load $loads {[$load getMaster] getName}] {^(BUF|INV)}]]} continue
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [trunk_center $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    lassign [trunk_center $inst] inst_x inst_y
    set distance [ord::dbu_to_microns [expr {abs($x - $inst_x) + abs($y - $inst_y)}]]
    if {$distance <= $limit_um} continue
    puts [format "clock leaves: %s moves %.1f um to its %d registers" [$inst getName] $distance [llength $loads]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

proc trunk_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# A hardened block's mean clock arrival at its registers from its clock
# pin, as flow/lib/abstract.tcl wrote it beside the views. The views'
# max_clock_tree_path arc is shorter than that mean (138 against 206 ps at
# SS), and balancing on it left the partitions' registers 60 to 70 ps behind
# the top's in flat timing (run 15).
proc trunk_block_latency {latency_file} {
  set channel [open $latency_file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set values [lsearch -all -inline -not -regexp $lines {^\s*(#|$)}]
  if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]]} {
    error "$latency_file: want one figure in ps, read '[join $values {, }]'"
  }
  return [lindex $values 0]
}

# Puts a pad buffer in front of an input pin; the pad sits beside the pin's
# instance and is held from repair
proc trunk_pad {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set pad_net [odb::dbNet_create $block ${name}_net]
  $pad_net setSigType CLOCK
  # A held cell (the clock muxes) is released for the reconnection alone
  set owner [$iterm getInst]
  set held [$owner isDoNotTouch]
  $owner setDoNotTouch 0
  $iterm disconnect
  $iterm connect $pad_net
  $owner setDoNotTouch $held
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
proc trunk_balance {entries pad_master tolerance_ps rounds {first_pad 0} {step 20.0}} {
  set pads {}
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
      # An entry with no input pin is a reference and is never padded
      if {$iterm eq "" || $deficit <= $tolerance_ps || $count == 0 || $round == $rounds} continue
      for {set index 0} {$index < $count} {incr index} {
        set pad [trunk_pad $iterm $pad_master clkpad_[expr {$first_pad + [llength $pads]}]]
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

# In shift the fabric mux passes phase A to the fabric registers, whose
# plain tree is far shorter than phase A's padded trunk: in run 15 they
# were clocked 285 ps after phase A's source where phase A's registers were
# clocked up to 1,041 ps after it, at SS, and hold from them into phase A
# chains missed by 689 ps. Each phase mux takes its phase on A1, so pads in
# front of the fabric mux's A1 bring the fabric registers to phase A's mean
# arrival in shift and leave the functional clock as it is. The session
# holds the shift constraints (cts_shift.tcl). Returns the pads.
proc trunk_balance_shift {fabric_mux phase_taps pad_master tolerance_ps rounds first_pad} {
  set block [ord::get_db_block]
  set phase_sinks {}
  foreach tap $phase_taps {
    lappend phase_sinks {*}[trunk_tap_sinks $tap]
  }
  set fabric_inst [$block findInst $fabric_mux]
  # Phase A is the reference: padding it would move it against phases B and
  # C. The first round takes a pad for 30 ps, more than one gives (25.8 ps
  # at SS in run 16), so that it stops short of phase A rather than beyond.
  set entries [list \
    [list phase_a "" $phase_sinks 0.0] \
    [list fabric [$fabric_inst findITerm A1] [trunk_tap_sinks $fabric_inst] 0.0]]
  return [trunk_balance $entries $pad_master $tolerance_ps $rounds $first_pad 30.0]
}
