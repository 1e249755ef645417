# ============================================================================
# bist.sdc : brivel_gpe memory BIST mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

set core_period    1000
set fabric_period  2000
set tck_period     40000

create_clock -name core_clk   -period $core_period   [get_ports clk]
create_clock -name fabric_clk -period $fabric_period [get_ports hclk]
create_clock -name tck        -period $tck_period    [get_ports tck]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# TEST_CTRL's scan_mode register has no stable name, so its output is found
# from the select pin of the first clock mux, back through any buffers and
# inverters, counting the inversions
proc scan_mode_source {} {
  set pin [get_pins u_clock_mux_a.u_select_inverter/A]
  set inverted 0
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell   [get_cells -of_objects $driver]
    if {![regexp {^(BUF|HB|INV)} [get_property $cell ref_name] -> kind]} {
      return [list $driver $inverted]
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
}
lassign [scan_mode_source] scan_mode_pin scan_mode_inverted

# Scan mode is off while BIST runs. Held at its source, the value reaches
# the clock mux selects, the core reset synchronizer's bypass and the
# shift generator alike.
set_case_analysis [expr {0 ^ $scan_mode_inverted}] $scan_mode_pin

# Scan shift is off while BIST runs
set_case_analysis 0 [get_ports scan_en]

# TEST_CTRL's bist_mode bit is not held here. Its only load at the top is
# the first stage of its synchronizer, and the pipes' BIST requests come
# from core registers that no constant passes, so a case value would change
# no timed path. The partitions time their BIST paths in their own mode.

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only and carry twice the cell derate wherever
# they are loaded. The partitions' own views already include it.
set srams [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram7_256x32 */fakeregfile_128x64}]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late  1.10 -cell_delay $srams
}

# ============================================================================
# Ports by interface
# ============================================================================

set clock_ports       [get_ports {clk hclk tck}]
set reset_ports       [get_ports {rst_n trst_n}]
set descriptor_inputs [get_ports {pipe*_desc_valid pipe*_desc_data* pipe*_verdict_ready}]
set verdict_outputs   [get_ports {pipe*_desc_ready pipe*_verdict_valid pipe*_verdict_data*}]
set ahb_inputs        [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs       [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set tap_inputs        [get_ports {tms tdi}]
set tap_output        [get_ports tdo]
set scan_inputs       [get_ports {scan_en scan_in*}]
set scan_outputs      [get_ports {scan_out* shift_a_out}]

set inputs  [concat $reset_ports $descriptor_inputs $ahb_inputs $tap_inputs $scan_inputs]
set outputs [concat $verdict_outputs $ahb_outputs $tap_output $scan_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs

# ============================================================================
# Core clock ports
# ============================================================================

# Descriptors and verdicts are registered in the slices next to their pins
set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 450 $descriptor_inputs
set_input_delay  {*}$core_outside -min 0   $descriptor_inputs
set_output_delay {*}$core_outside -max 500 $verdict_outputs
set_output_delay {*}$core_outside -min 0   $verdict_outputs

# The scan ports carry no data in this mode, and shift_a_out stays low.
# The top's own chains start and end up to 900 um from their pins, so the
# scan ports are held to 10% of the period outside, which leaves none free.
set_input_delay  {*}$core_outside -max 100 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_in*]
set_output_delay {*}$core_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out*]
set_output_delay {*}$core_outside -max 500 [get_ports shift_a_out]
set_output_delay {*}$core_outside -min 0   [get_ports shift_a_out]

# ============================================================================
# Fabric clock ports
# ============================================================================

# hresetn is an AHB-Lite input like the bus's own: it is released
# synchronously after a rising edge of hclk, and the fabric registers take
# it as a synchronous reset, so it has the bus inputs' budget and hold check
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay  {*}$fabric_outside -max 900  $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs

# ============================================================================
# TAP ports
# ============================================================================

# The tester drives tms and tdi on the falling edge of tck and samples tdo
# on the rising edge, and tdo leaves a falling-edge register. Half a period
# in and a quarter out leave the top 20 ns and 10 ns for its own paths.
set tap_outside [at_mean_arrival tck]
set_input_delay  {*}$tap_outside -max [expr {$tck_period / 2}] $tap_inputs
set_input_delay  {*}$tap_outside -min 0                        $tap_inputs
set_output_delay {*}$tap_outside -max [expr {$tck_period / 4}] $tap_output
set_output_delay {*}$tap_outside -min 0                        $tap_output

# ============================================================================
# Asynchronous inputs
# ============================================================================

# The resets count from their clocks' edges at the ports, not from the
# registers' mean arrival, so that each bound below, which ignores clock
# latency, is the reset wire's own delay. Counted from the mean arrival
# (about 970 ps at SS), one core period left rst_n about 30 ps for its wire
# and the input buffer, and run 25 missed it by 23.0 ps at SS.
set_input_delay 0 -clock core_clk   [get_ports rst_n]
set_input_delay 0 -clock tck        [get_ports trst_n]

# rst_n has no timing relation to core_clk. It clears both stages of the
# core reset synchronizer at once, and its release passes both stages.
# One core period bounds the wire to the stages' reset pins and, through
# them, the falling synchronized reset to every register that it resets.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer settles a late release, and the reset is held for four
# cycles, so there is no hold or removal requirement
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP asynchronously and is released with tms high, so
# the TAP stays in Test-Logic-Reset whichever edge sees the release first.
# The bound keeps the reset wire short.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports trst_n]
# Removal is moot for the same reason
set_false_path -hold -from [get_ports trst_n]

# ============================================================================
# Crossings
# ============================================================================

# Fabric to core: the command request enters a two-flop synchronizer, and
# the command registers are held stable from before the request until the
# acknowledge, so one core period is ample for every path
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Synchronized or held data has no hold requirement
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Core to fabric: acknowledge, busy, the core reset flag and each pipe
# enable pass two-flop synchronizers, and the response and counter word are
# held while the acknowledge is high and loaded after its synchronized
# copy. One core period keeps them well inside the two fabric cycles.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Synchronized or held data has no hold requirement
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# TCK to core: bist_mode enters a two-flop synchronizer, and the pipe mask,
# written at the same Update-DR, is sampled at the synchronized rising edge
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# Synchronized or held data has no hold requirement
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# Core to TCK: each BIST done passes a two-flop synchronizer, and fail and
# the macro index are stable before done rises and are read once it is
# synchronized
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# Synchronized or held data has no hold requirement
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
