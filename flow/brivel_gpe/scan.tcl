# ============================================================================
# scan.tcl : brivel_gpe scanned flops and their shift phases
# ============================================================================

# Clock mux output gates by scan group. The fabric registers shift on
# phase A in chains of their own.
set phase_gates {
  a       u_clock_mux_a.u_output_gate
  b       u_clock_mux_b.u_output_gate
  c       u_clock_mux_c.u_output_gate
  fabric  u_clock_mux_fabric.u_output_gate
}
set group_phases {a a b b c c fabric a}

# The driving instance of a net, looking through buffers and inverters
proc source_instance {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Scan group of a flop, or nothing for a flop ahead of the clock muxes
# (the shift generator) or on tck (the TAP)
proc flop_group {inst} {
  global phase_gates
  set clock_source [source_instance [[$inst findITerm CLK] getNet]]
  if {$clock_source eq ""} {
    return ""
  }
  set gate [$clock_source getName]
  foreach {group name} $phase_gates {
    if {$gate eq $name} {
      return $group
    }
  }
  return ""
}

# Shift phase of a flop
proc flop_phase {inst} {
  global group_phases
  set group [flop_group $inst]
  return [expr {$group eq "" ? "" : [dict get $group_phases $group]}]
}

# Both stages of every synchronizer. The first stage is meta_q inside a
# synchronizer, and synthesis names the second after the output it drives,
# so that stage is found by its D input.
proc synchronizer_stage {inst} {
  set name [$inst getName]
  if {[string match *_sync.* $name]} {
    return 1
  }
  set source [source_instance [[$inst findITerm D] getNet]]
  return [expr {$source ne "" && [string match *_sync.meta_q* [$source getName]]}]
}

# Plain flops that are scanned, by phase
proc scanned_flops {} {
  set phases [dict create a {} b {} c {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set phase [flop_phase $inst]
    if {$phase eq "" || [synchronizer_stage $inst]} continue
    dict lappend phases $phase $inst
  }
  return $phases
}

# Chains for each group in proportion to its flops, largest remainders
# first, and enough that none is longer than the limit
proc phase_chain_counts {counts chains limit} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set shares [dict create]
  set remainders {}
  set given 0
  dict for {phase count} $counts {
    set exact [expr {double($chains) * $count / $total}]
    set least [expr {($count + $limit - 1) / $limit}]
    dict set shares $phase [expr {max(1, $least, int($exact))}]
    incr given [dict get $shares $phase]
    lappend remainders [list $phase [expr {$exact - int($exact)}]]
  }
  foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $chains} break
    dict incr shares [lindex $entry 0]
    incr given
  }
  return $shares
}

# ============================================================================
# Chains
# ============================================================================

# Ordered flops cut into consecutive parts of the given lengths
proc cut_parts {ordered lengths} {
  set parts {}
  set start 0
  foreach length $lengths {
    lappend parts [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $parts
}

# Lengths as equal as count allows, the longer ones first
proc equal_lengths {count parts} {
  set lengths {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend lengths [expr {$count / $parts + ($part < $count % $parts ? 1 : 0)}]
  }
  return $lengths
}

proc manhattan {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}

# Wire from a point through a part in order
proc part_wire {part x y} {
  set wire 0
  foreach inst $part {
    set wire [expr {$wire + [manhattan $inst $x $y]}]
    lassign [$inst getLocation] x y
  }
  return $wire
}

# A part entered from a point: as cut, reversed, or turned in its cyclic
# order to start at the flop nearest the point, whichever needs the least
# wire. Plain turning closes the serpentine's gap, which across a slice
# band is a 900 um link for a 40 um gain at the head.
proc enter_part {part x y} {
  set nearest 0
  for {set index 1} {$index < [llength $part]} {incr index} {
    if {[manhattan [lindex $part $index] $x $y] < [manhattan [lindex $part $nearest] $x $y]} {
      set nearest $index
    }
  }
  set turned [concat [lrange $part $nearest end] [lrange $part 0 [expr {$nearest - 1}]]]
  set best $part
  foreach order [list [lreverse $part] $turned [concat [lindex $turned 0] [lreverse [lrange $turned 1 end]]]] {
    if {[part_wire $order $x $y] < [part_wire $best $x $y]} {
      set best $order
    }
  }
  return $best
}

proc port_center {port} {
  set box [[scan_find_bterm $port] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitches the flops in order from scan_in port to scan_out port and
# appends the chain to the open list
proc stitch_chain {phase members in_port out_port list_channel} {
  set block [ord::get_db_block]
  if {[synchronizer_stage [lindex $members end]]} {
    error "scan chain $out_port would end on synchronizer [[lindex $members end] getName]"
  }
  set previous [scan_input_net $in_port]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_qn_[$inst getId]]
      $qn connect $previous
    }
  }
  [scan_output_sink $out_port] connect $previous
  puts $list_channel "chain $phase $in_port $out_port [llength $members] [lmap inst $members {$inst getName}]"
}
