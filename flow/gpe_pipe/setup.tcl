# ============================================================================
# setup.tcl : gpe_pipe implementation settings
# ============================================================================

set design            gpe_pipe
set stage_parameter   NUM_STAGES

# ============================================================================
# Cells
# ============================================================================

# The first flavour gives flops, ties and clock buffers
set vt_flavors        {L R SL}
set slvt_share_limit  0.32
set hold_area_limit   0.10

# DFFHQx4 has no scan twin, and every flop must swap one for one to SDFH
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

set macro_roles {
  matrix   fakeram7_256x32
  rule     fakeram7_64x256
  counter  fakeregfile_128x64
}
set hard_blocks {}
set block_macros {}

# ============================================================================
# Floorplan
# ============================================================================

# The synthesized cells take 1,261 um2 at S = 5, and 1,964 um2 at global
# placement once the flops are scan flops and the taps, ties and port
# buffers are in. With about 290 um2 of clock tree and hold buffers (what
# the tree and its repair added at S = 4) and 10,730 um2 of macros, 53%
# needs 24,500 um2. The east column (94.1 um with its gap) over the two
# counter rows (75.8 um with the spine band) and two halos sets the height
# at 172.8 um, a multiple of 2.16 um, so that rows and M4 tracks meet the
# macros alike.
# The core is then 2624 sites by 640 rows, 141.7 x 172.8 um, 24,485 um2.
set core_width          141.696
set core_height         172.8
set core_margin         2.16
set utilization_target  53.0

# Three points are 735 um2, a third of the cell area. They cover the hold
# buffers (one point), the clock tree and repair, while a stage more or less
# moves the figure by seven.
set utilization_margin  3.0

set macro_halo          1.08
set pin_band            9.0
set tap_distance        25

set routing_layers      {M2 M6}
set clock_layers        {M4 M6}
set supply_pin_layer    M6

# Port groups by edge
set pin_sides {
  west   {desc_valid desc_ready desc_data*}
  east   {verdict_valid verdict_ready verdict_data*}
  south  {clk rst_n pipe_en oor_action* cmd_* rsp_* bist_* scan_*}
}

# ============================================================================
# Timing
# ============================================================================

set flow_sdc          constraints/gpe_pipe/func.sdc
set flow_free_ports   {scan_en bist_mode}
set setup_corner      ss
set hold_corner       ff
set place_density     0.55
set setup_target_ps   -50

# ============================================================================
# Scan
# ============================================================================

set scan_enable_port  scan_en

# After the tree, each chain end is swapped for the flop nearest the
# registers' mean clock arrival among the chain's last (or first) 32, where
# that gains more than 2 ps. Sign-off allows 50 ps on the routed block, and
# its arrivals differ from the tree stage's estimate.
set scan_end_clock    core_clk
set scan_end_window   32
set scan_end_limit_ps 2
set scan_chains       32
set scan_chain_limit  200

# Chains follow a serpentine over 16 bands of 10.8 um, two chains a band
set scan_bands        16

# ============================================================================
# Power grid
# ============================================================================

# Straps: layer, width, spacing, pitch, offset. With M5 at 0.12 um and M6
# at 0.288 um the routed partition dropped 0.85% at a counter macro, against
# 0.4%, most of it in the M5 straps that feed the macros' M4 pins. At 0.408
# um on a 5.4 um pitch the drop on VSS was 0.435%, peaking in the logic
# band (run 09), so the M5 pitch tightens to 4.32 um, which shortens the
# M1 and M2 rails' runs between straps by a fifth.
set power_straps {
  M5  0.408  0.072  4.32 0.300
  M6  0.544  0.096  5.4  0.513
}
set power_connects {{M1 M2} {M2 M5} {M5 M6}}
set macro_connects {{M4 M5}}

# ============================================================================
# Routing
# ============================================================================

set route_iterations  30
