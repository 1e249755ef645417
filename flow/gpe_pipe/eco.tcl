# ============================================================================
# eco.tcl : gpe_pipe changes on the routed partition
# ============================================================================

# Run 20's sign-off read 0.3218 ns of slew at place5282/A at SS, driven by
# an LVT inverter over 24.7 fF. The SLVT flavour gives 0.280 ns on the same
# parasitics. The scan_in[26] port buffer fed its scan input 2.9 ps early at
# SS and 2.2 ps at FF, and the RVT flavour adds 13.3 ps and 3.9 ps there.
set eco_swaps {
  _09836_               INVx1_ASAP7_75t_SL
  scan_port_buffer_277  BUFx2_ASAP7_75t_R
}

# With the marked nets unrouted, the router's second iteration stopped on
# DRT-1231 (no access point) at the D pin of u_queue.entry[101], whose net
# it had not touched. That net is routed again too.
set eco_reroute_nets {
  {frame_delay\[9\]\[5\]}
}

# Run 22's route ECO left three M3 spacing markers between the scan enable
# net net5452 and the VSS via stacks under the M5 strap at x 105.94 to
# 106.34 um, which leave M3 gaps of half a micron. The markers stand in
# that column at three heights. Six SE pins of the net (u_queue.entry[227]
# to [387], y 59.1 to 61.6 um) lie under the strap, and each reaches at
# least 0.14 um east of a blockage over the column that is 0.12 um wider
# on each side. With that M3 blockage the pins stay reachable and the net
# keeps its M3 out of the column.
set eco_route_blockages {
  M3 105.82 58.3 106.46 62.0
}
