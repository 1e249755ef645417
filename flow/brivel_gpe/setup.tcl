# ============================================================================
# setup.tcl : brivel_gpe implementation settings
# ============================================================================

set design            brivel_gpe
set stage_parameter   ""

# ============================================================================
# Cells
# ============================================================================

set vt_flavors        {L R SL}
set slvt_share_limit  0.32
set hold_area_limit   0.10

# The TAP keeps its asynchronous reset and its falling-edge output, and the
# shift generator a falling-edge phase, none of them scanned
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DHL* DLL*}

set macro_roles       {}
set hard_blocks       {gpe_pipe}
set block_macros      {fakeram7_64x256 fakeram7_256x32 fakeregfile_128x64}

# Kit cells in the wrappers that the constraints name, and two registers of
# the shift generator that synthesis would merge with each other
set fixed_cells {
  u_select_inverter u_select_restore u_output_gate
  u_phase_a_driver u_phase_b_driver u_phase_c_driver u_tester_driver
}
set kept_registers {shift_a_q shift_a_copy_q}

# The net from the tester's phase A copy to its held driver: repair cannot
# buffer it in front of a held cell, and in run 16 the placement's repair
# stopped trying (RSZ-3006)
set fixed_nets {u_shift_gen.shift_a_copy_q}

# ============================================================================
# Floorplan
# ============================================================================

# The outline is derived in floorplan.tcl from the partition's view
set partition_count   6
set channel_width     11.988
set core_margin       4.32
set side_margin       10.8
set spine_height      64.8
set corridor_minimum  32.4
set aspect_ratio      3.0
set macro_halo        1.08
set tap_distance      25

# Process and voltage monitor keep-out, and the bump grid it sits on
set monitor_size      40.0
set monitor_layers    {M1 M2 M3 M4 M5 M6 M7}
set bump_pitch        50.0
set bump_pad          20.0

# Slice areas at the two ends of the corridor. Synthesis names a slice's
# registers that drive a net of the top after that net.
set descriptor_area_width  64.8
set verdict_area_width     32.4

# A slice whose partition lies more than slice_reach from the corridor's
# end stands in an area of its own, slice_reach from that partition's
# edge. The wire between a slice and its partition has the cycle less the
# slice's clock to output and output mux, about 520 ps at SS, while a
# port's wire to its slice has the 550 ps that the port budget leaves.
# In run 21 the wire of about 790 um from u_desc_slice5 to u_pipe5 missed
# setup by 148.8 ps.
set slice_reach            500.0
set slice_area_width       16.2
set slice_registers {
  descriptor  {u_desc_slice* pipe*_desc_ready*}
  verdict     {u_verdict_slice* pipe*_verdict_valid*}
}

set routing_layers    {M2 M7}
set clock_layers      {M4 M7}

# Port groups by edge
set pin_sides {
  west   {pipe*_desc_valid pipe*_desc_ready pipe*_desc_data*}
  east   {pipe*_verdict_valid pipe*_verdict_ready pipe*_verdict_data*}
  south  {clk rst_n hclk hresetn tck trst_n tms tdi tdo ahb_* scan_* shift_a_out}
}

# ============================================================================
# Timing
# ============================================================================

set flow_sdc            constraints/brivel_gpe/func.sdc
set setup_corner        ss
set hold_corner         ff
set place_density       0.60
set setup_target_ps     -50

# The scan enable is freed in the flow, so that its port gets a buffer and
# its wire to the six partitions is repaired
set flow_free_ports     {scan_en}

# ============================================================================
# Scan
# ============================================================================

set scan_enable_port  scan_en
set scan_chains       16
set scan_first_bit    192
set scan_chain_limit  200
set scan_bands        12

# Legalization moves repair buffers off the partitions, so the first setup
# repair keeps this much in hand
set legalization_margin_ps  80

# Buffers at the channels' mouths for the partitions' descriptor and
# verdict nets (turns.tcl), this far into the corridor
set turn_buffer  BUFx6f
set turn_offset  2.0

# ============================================================================
# Power grid
# ============================================================================

# Straps: layer, width, spacing, pitch, offset. M5 and M6 serve the top's
# own rows and stop at the partitions, M7 runs over everything and meets
# the partitions' M6 pins, and M8 ties M7 to the bump straps on M9. M7 is
# at its widest legal strap and M8 at its widest strap and space (2.0 and
# 1.0 um), and M7 keeps 40% of its tracks for signals.
set power_straps {
  M5  0.12   0.072  5.4   0.300
  M6  0.288  0.096  5.4   0.513
  M7  0.544  0.356  1.8   1.000
  M8  2.0    1.0    6.0   2.000
}

# Vias: layer pair and cut pitch. The M6 to M7 arrays need 45 nm between
# cuts and the M8 to M9 arrays a 114 nm pitch, which pdngen's defaults miss.
set power_connects {
  {M1 M2} {}
  {M2 M5} {}
  {M5 M6} {}
  {M6 M7} {0.34 0.08}
  {M7 M8} {}
  {M8 M9} {0.114 0.114}
}
set block_connects {
  {M6 M7} {0.34 0.08}
}

# M8 over a partition whose nearest bump columns of the two rails lie at
# least partition_lean apart from its middle: one period of straps, F for
# the rail with the further column and N for the other. The IR solver
# feeds a partition at the middle of its M6 pins, so its 134 mA crosses
# up to 55 um to a column of its rail, and above the pins only M8 runs
# across. The other partitions keep the core's M8. With the partitions
# alone on run 19's floorplan at 94 mW each, sign-off's resistances and
# bump sources, this grid read 1.72% (VDD) and 1.82% (VSS), and run 18's
# 5.87% and 5.78% as sign-off did (estimate).
set partition_lean        20.0
set partition_m8_nets     {F N F F}
set partition_m8_width    2.0
set partition_m8_spacing  1.0
set partition_m8_offset   2.0

# Each bump column lies over five M9 straps of its rail, 1.6 um wide and
# 4 um apart, which span its pad: M9 may be at most 2 um wide, and the pad
# wide straps of runs 05 to 15 broke that rule (19 markers in run 15).
set bump_strap_layer    M9
set bump_strap_width    1.6
set bump_strap_offsets  {-8 -4 0 4 8}

# ============================================================================
# Routing
# ============================================================================

set route_iterations  30
