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
