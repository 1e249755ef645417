# ============================================================================
# scan.tcl : scan chains stitched by location after global placement
# ============================================================================

# The floorplan stage swaps every flop to SDFH with its SI tied low. Here
# the flops of each group (one shift phase) are ordered along a serpentine
# over horizontal bands and cut into chains of equal length, each from its
# scan_in port to its scan_out port. SDFH has only QN, so each stage
# inverts. The chain list is written for the shift simulation and the
# chain check.

# Flops of the design whose SI is still on a scan tie
proc scan_tied_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL" && [string match scan_tie_* [$net getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Serpentine order: band_count horizontal bands, west to east in even bands
# and east to west in odd ones
proc scan_order {flops band_count} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set band_height [expr {double([$core dy]) / $band_count}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {min($band_count - 1, int(($y - [$core yMin]) / $band_height))}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key [$inst getName] $inst]
  }
  # Stable sorts: name, then position along the band, then band
  set keyed [lsort -dictionary -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

# The bits of a scan port bus: scan_in[0] to scan_in[count - 1]
proc scan_port_names {base count} {
  set names {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

# A bus bit, escaped or plain as the netlist gave it
proc scan_find_bterm {port} {
  set block [ord::get_db_block]
  foreach name [list [string map {[ \\[ ] \\]} $port] $port] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "scan port $port not found"
}

# A buffer beside a scan port, which had no loads or a tie when
# buffer_ports ran and so was left without one. Returns the buffer.
proc scan_port_buffer {bterm} {
  set master [[ord::get_db] findMaster [primary_cell BUFx2]]
  set buffer [odb::dbInst_create [ord::get_db_block] $master scan_port_buffer_[$bterm getId]]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Tie cells that drive a net, and the net once nothing is left on it
proc scan_remove_tie {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# The net that a chain's first flop reads: the output of the port's input
# buffer, which is added where the port has none
proc scan_input_net {port} {
  set block [ord::get_db_block]
  set bterm [scan_find_bterm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_net_[$bterm getId]]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set inner [odb::dbNet_create $block scan_in_buffered_[$bterm getId]]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [scan_port_buffer $bterm]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

# The pin that the chain's last flop drives: the input of the scan_out
# port's output buffer, which is added where the port has none. The tie
# that held the output low is removed.
proc scan_output_sink {port} {
  set block [ord::get_db_block]
  set bterm [scan_find_bterm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_out_net_[$bterm getId]]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set sink [$inst findITerm A]
      set tie_net [$sink getNet]
      if {$tie_net ne "NULL"} {
        $sink disconnect
        scan_remove_tie $tie_net
      }
      return $sink
    }
  }
  scan_remove_tie $net
  set buffer [scan_port_buffer $bterm]
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

# Stitches the flops into one chain for each pair of ports and appends the
# chains to the list file. Returns the chain lengths.
proc stitch_scan_group {phase flops in_ports out_ports band_count list_file} {
  set block  [ord::get_db_block]
  set chains [llength $in_ports]
  if {$chains != [llength $out_ports] || $chains == 0} {
    error "scan group $phase: [llength $in_ports] inputs for [llength $out_ports] outputs"
  }
  set ordered [scan_order $flops $band_count]
  set count   [llength $ordered]
  set lengths {}
  set channel [open $list_file a]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    # The first count % chains chains take one flop more
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    lappend lengths $length

    set previous [scan_input_net [lindex $in_ports $chain]]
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
    set sink [scan_output_sink [lindex $out_ports $chain]]
    $sink connect $previous
    puts $channel "chain $phase [lindex $in_ports $chain] [lindex $out_ports $chain] $length [lmap inst $members {$inst getName}]"
  }
  close $channel
  return $lengths
}

# Ties whose loads have all gone to chains
proc scan_remove_idle_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach net [$block getNets] {
    if {![string match scan_tie_* [$net getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

# ============================================================================
# Chain ends after the clock tree
# ============================================================================

# A chain's first flop reads a scan_in port and its last drives a scan_out
# port, so both count as port registers, whose clock arrival sign-off holds
# within 50 ps of the registers' mean. Stitching ends a chain where
# location puts it, before the tree is known. Once the tree is built, each
# end is swapped for the flop of the chain's first or last window flops
# whose arrival is nearest the mean, where that is more than limit_ps
# nearer. Timing must be loaded with propagated clocks.

proc scan_buffer_like {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc scan_clock_arrival {inst} {
  get_property [get_pins [$inst getName]/CLK] arrival_max_rise
}

# Whether a buffer's output net leads to a scan_out port alone, through
# any buffers that placement repair added in front of the port's own. A
# buffer that also drives logic must stay with its flop.
proc scan_leads_to_port {net depth} {
  set bterms [$net getBTerms]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $bterms] + [llength $loads] != 1} {
    return 0
  }
  if {[llength $bterms]} {
    return [string match scan_out* [[lindex $bterms 0] getName]]
  }
  set inst [[lindex $loads 0] getInst]
  if {$depth == 0 || ![scan_buffer_like $inst]} {
    return 0
  }
  return [scan_leads_to_port [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
}

proc scan_out_sink {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [scan_buffer_like $inst] &&
        [scan_leads_to_port [[$inst findITerm Y] getNet] 4]} {
      return $iterm
    }
  }
  return ""
}

# The member among the candidates nearest the mean
proc scan_nearest_mean {members mean} {
  set best ""
  set best_distance 1e9
  foreach inst $members {
    set distance [expr {abs([scan_clock_arrival $inst] - $mean)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Moves member index to the end of the chain. Returns the new order.
proc scan_move_to_tail {members index} {
  set last  [lindex $members end]
  set moved [lindex $members $index]
  set before [[$moved findITerm SI] getNet]
  set after  [[$moved findITerm QN] getNet]
  set end_net [[$last findITerm QN] getNet]
  set sink [scan_out_sink $end_net]
  set next [[lindex $members [expr {$index + 1}]] findITerm SI]
  $next disconnect
  $next connect $before
  [$moved findITerm SI] disconnect
  [$moved findITerm SI] connect $end_net
  $sink disconnect
  $sink connect $after
  return [concat [lreplace $members $index $index] [list $moved]]
}

# Moves member index to the start of the chain. Returns the new order.
proc scan_move_to_head {members index} {
  set first [lindex $members 0]
  set moved [lindex $members $index]
  set input_net [[$first findITerm SI] getNet]
  set before [[$moved findITerm SI] getNet]
  set after  [[$moved findITerm QN] getNet]
  [$first findITerm SI] disconnect
  [$first findITerm SI] connect $after
  if {$index < [llength $members] - 1} {
    set next [[lindex $members [expr {$index + 1}]] findITerm SI]
    $next disconnect
    $next connect $before
  }
  [$moved findITerm SI] disconnect
  [$moved findITerm SI] connect $input_net
  return [concat [list $moved] [lreplace $members $index $index]]
}

# Reads the chain list, moves the ends and writes the new list. The mean
# is the one the constraints count port budgets from. Returns the number
# of ends moved.
proc scan_retail_chains {list_in list_out window limit_ps clock corner} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival $clock $corner]
  puts [format "scan ends: mean clock arrival of %s at %s %.1f ps" $clock $corner $mean]

  set moved 0
  set input  [open $list_in]
  set output [open $list_out w]
  while {[gets $input line] >= 0} {
    lassign $line keyword phase in_port out_port length
    set members [lmap name [lrange $line 5 end] {$block findInst $name}]
    if {$keyword ne "chain" || [llength $members] != $length || "NULL" in $members} {
      error "$list_in: unparsed line: [string range $line 0 60]"
    }
    set span [expr {min($window, $length / 2)}]
    set candidates [lrange $members end-[expr {$span - 1}] end]
    set best [scan_nearest_mean $candidates $mean]
    set index [lsearch -exact $members $best]
    set gain [expr {abs([scan_clock_arrival [lindex $members end]] - $mean) - abs([scan_clock_arrival $best] - $mean)}]
    set end_net [[[lindex $members end] findITerm QN] getNet]
    if {$gain > $limit_ps && [scan_out_sink $end_net] eq ""} {
      puts "scan ends: $out_port tail stays, its port buffer also drives logic"
    } elseif {$gain > $limit_ps} {
      puts [format "scan ends: %s tail %s (%.1f ps) for %s (%.1f ps)" $out_port [$best getName] \
        [scan_clock_arrival $best] [[lindex $members end] getName] [scan_clock_arrival [lindex $members end]]]
      set members [scan_move_to_tail $members $index]
      incr moved
    }
    set candidates [lrange $members 0 [expr {$span - 1}]]
    set best [scan_nearest_mean $candidates $mean]
    set index [lsearch -exact $members $best]
    set gain [expr {abs([scan_clock_arrival [lindex $members 0]] - $mean) - abs([scan_clock_arrival $best] - $mean)}]
    if {$gain > $limit_ps} {
      puts [format "scan ends: %s head %s (%.1f ps) for %s (%.1f ps)" $in_port [$best getName] \
        [scan_clock_arrival $best] [[lindex $members 0] getName] [scan_clock_arrival [lindex $members 0]]]
      set members [scan_move_to_head $members $index]
      incr moved
    }
    puts $output "chain $phase $in_port $out_port $length [lmap inst $members {$inst getName}]"
  }
  close $input
  close $output
  return $moved
}
