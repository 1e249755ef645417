# ============================================================================
# capture.sdc : brivel_gpe scan capture mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

set core_period    1000
set fabric_period  2000
set tck_period     40000
set shift_period   10000

create_clock -name core_clk   -period $core_period   [get_ports clk]
create_clock -name fabric_clk -period $fabric_period [get_ports hclk]
create_clock -name tck        -period $tck_period    [get_ports tck]

# Phase A rises on a core clock edge and stays high for five of the ten
# cycles. It is defined on its driver after the divider's register.
create_generated_clock -name shift_a -source [get_ports clk] -master_clock core_clk \
  -edges {1 11 21} [get_pins u_shift_gen.u_phase_a_driver/Y]
# Phase B leaves a falling-edge register 1.5 ns after phase A
create_generated_clock -name shift_b -source [get_ports clk] -master_clock core_clk \
  -edges {4 14 24} [get_pins u_shift_gen.u_phase_b_driver/Y]
# Phase C leaves the end of the delay line 3.0 ns after phase A
create_generated_clock -name shift_c -source [get_ports clk] -master_clock core_clk \
  -edges {7 17 27} [get_pins u_shift_gen.u_phase_c_driver/Y]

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

# Scan mode is on. Held at its source, the value switches every clock mux
# to its phase and bypasses the core reset synchronizer.
set_case_analysis [expr {1 ^ $scan_mode_inverted}] $scan_mode_pin

# The scan enable stays free and is timed against the phases for one
# capture pulse, as a stuck-at test applies it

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
set reset_ports       [get_ports {rst_n hresetn trst_n}]
set descriptor_inputs [get_ports {pipe*_desc_valid pipe*_desc_data* pipe*_verdict_ready}]
set verdict_outputs   [get_ports {pipe*_desc_ready pipe*_verdict_valid pipe*_verdict_data*}]
set ahb_inputs        [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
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
# Shift clock ports
# ============================================================================

# The tester times every scanned port against phase A, which it sees on
# shift_a_out. It drives the inputs within 1.5 ns after the falling edge of
# phase A, 5 ns after its rising edge and 2.0 ns after phase C rises, so
# that every phase takes a changed input at its first rising edge after the
# change: phase A at 10 ns, B at 11.5 ns and C at 13 ns. Driven after the
# rising edge instead, an input would reach phase A one cycle later than
# phases B and C, and in timing a phase B or C register would have to take
# it 1.5 or 3.0 ns after phase A rises. The tester samples the outputs at
# the next rising edge of phase A; phase C launches 3.0 ns after phase A,
# so outputs get 30% of the period.
set shift_inputs  [get_ports {scan_en scan_in* pipe*_desc_valid pipe*_desc_data* pipe*_verdict_ready ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set shift_outputs [get_ports {scan_out* pipe*_desc_ready pipe*_verdict_valid pipe*_verdict_data* ahb_hreadyout ahb_hresp ahb_hrdata*}]

set shift_outside [at_mean_arrival shift_a]
set_input_delay  {*}$shift_outside -clock_fall -max [expr {0.15 * $shift_period}] $shift_inputs
set_input_delay  {*}$shift_outside -clock_fall -min 0                             $shift_inputs
set_output_delay {*}$shift_outside -max [expr {0.3 * $shift_period}] $shift_outputs
set_output_delay {*}$shift_outside -min 0                            $shift_outputs

# ============================================================================
# Core clock ports
# ============================================================================

# shift_a_out is the tester's copy of phase A from a core clock register.
# Its forwarded clock is defined with the scan chains, and until then it is
# timed as a core output.
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 500 [get_ports shift_a_out]
set_output_delay {*}$core_outside -min 0   [get_ports shift_a_out]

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

# The resets count from the edges of the clocks that they meet at the
# ports, not from the registers' mean arrival, so that each bound below,
# which ignores clock latency, is the reset wire's own delay, as in the
# functional modes
set_input_delay 0 -clock shift_a [get_ports {rst_n hresetn}]
set_input_delay 0 -clock tck     [get_ports trst_n]

# In scan mode rst_n bypasses its synchronizer and reaches every scanned
# register, and the synchronizer's reset pins, and the tester changes it
# only between shift bursts. Half a shift period bounds it.
set_max_delay [expr {$shift_period / 2}] -ignore_clock_latency -from [get_ports rst_n]
# The tester holds rst_n steady around every phase edge, so there is no hold requirement
set_false_path -hold -from [get_ports rst_n]

# hresetn reaches the fabric registers in the same way
set_max_delay [expr {$shift_period / 2}] -ignore_clock_latency -from [get_ports hresetn]
# The tester holds hresetn steady around every phase edge, so there is no hold requirement
set_false_path -hold -from [get_ports hresetn]

# trst_n clears the TAP asynchronously and is released with tms high, so
# the TAP stays in Test-Logic-Reset whichever edge sees the release first.
# The bound keeps the reset wire short.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports trst_n]
# Removal is moot for the same reason
set_false_path -hold -from [get_ports trst_n]

# ============================================================================
# Crossings
# ============================================================================

# TCK to phase A: bist_mode enters a two-flop synchronizer, and the pipe
# mask, written at the same Update-DR, is sampled at the synchronized rising
# edge. The bound is the functional one, over the same wires.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks shift_a]
# Synchronized or held data has no hold requirement
set_false_path -hold -from [get_clocks tck] -to [get_clocks shift_a]

# Phases to TCK: each BIST done passes a two-flop synchronizer, and fail and
# the macro index are stable before done rises and are read once it is
# synchronized
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {shift_a shift_b shift_c}] -to [get_clocks tck]
# Synchronized or held data has no hold requirement
set_false_path -hold -from [get_clocks {shift_a shift_b shift_c}] -to [get_clocks tck]
