// ============================================================================
// brivel_gpe_shift_tb.sv : scan shift through every chain of the top
// ============================================================================

`timescale 1ns / 1ps

module brivel_gpe_shift_tb;

  localparam string RESULT = "SHIFT";

  `include "chain_checks.svh"
  `include "chain_phases.svh"
  `include "brivel_gpe_netlist_dut.svh"

  localparam int  LOADS        = 4;
  localparam int  CLOCKS       = LOADS * MAX_LENGTH;
  localparam real SHIFT_NS     = 10.0;
  localparam real START_UP_NS  = 4000.0;
  localparam real PHASE_GAP_NS = 1.5;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // scan_in as applied before each phase A edge
  logic [SCAN_BITS-1:0] applied [CLOCKS];
  logic [31:0]          state = 32'h1d87_2b41;
  int                   edges = 0;

  function automatic logic [31:0] next_state(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic next_pattern(output logic [SCAN_BITS-1:0] pattern);
    for (int word = 0; word * 32 < SCAN_BITS; word++) begin
      state = next_state(state);
      pattern[word * 32 +: 32] = state;
    end
  endtask

  // ==========================================================================
  // Mismatches
  // ==========================================================================

  bit    failed         [CHAINS];
  bit    early_failed   [CHAINS];
  string mismatch       [CHAINS];
  string early_mismatch [CHAINS];

  function automatic void record(input int chain, input string message);
    if (!failed[chain]) begin
      failed[chain]   = 1'b1;
      mismatch[chain] = message;
    end
  endfunction

  // A wrong phase shows only between the phase edges, so a mismatch after
  // all three is reported in preference
  function automatic void record_early(input int chain, input string message);
    if (!early_failed[chain]) begin
      early_failed[chain]   = 1'b1;
      early_mismatch[chain] = message;
    end
  endfunction

  function automatic string phase_name(input int phase);
    case (phase)
      0:       return "shift_a";
      1:       return "shift_b";
      default: return "shift_c";
    endcase
  endfunction

  // Flop p of a chain has seen p + 1 inverting stages since scan_in
  task automatic check_flop(input int chain, input int position, input logic value,
                            input string name);
    logic expected;
    int   last;
    last     = edges - 1;
    expected = applied[last - position][chain_port(chain)] ^ (position % 2 == 0);
    if (value !== expected)
      record(chain, $sformatf("flop %0d %s after load %0d holds %b, expected %b",
                              position, name, last / MAX_LENGTH, value, expected));
  endtask

  // Phases up to the given one have taken the latest edge, later ones not yet
  task automatic check_scan_out(input int shifted);
    int    taken;
    int    length;
    int    port;
    logic  expected;
    string moment;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      port   = chain_port(chain);
      taken  = chain_phase(chain) <= shifted ? edges : edges - 1;
      if (length > 0 && taken >= length) begin
        expected = applied[taken - length][port] ^ length[0];
        if (scan_out[port] === expected)
          continue;
        if (shifted == 2)
          record(chain, $sformatf("scan_out[%0d] after clock %0d is %b, expected %b",
                                  port, edges - 1, scan_out[port], expected));
        else begin
          moment = $sformatf("%0.2f ns after phase A edge %0d", PHASE_GAP_NS * (shifted + 0.5),
                             edges - 1);
          record_early(chain, $sformatf("scan_out[%0d] %s is %b, expected %b on %s", port,
                                        moment, scan_out[port], expected,
                                        phase_name(chain_phase(chain))));
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  int max_clocks = CLOCKS + 20;

  initial begin
    void'($value$plusargs("max_clocks=%d", max_clocks));
    #(START_UP_NS + max_clocks * SHIFT_NS);
    $display("SHIFT FAIL watchdog, shift still running after %0d clocks", max_clocks);
    $finish;
  end

  initial begin
    logic [SCAN_BITS-1:0] pattern;

    start_up();
    if (shift_a_out !== 1'b0) begin
      $display("SHIFT FAIL shift_a_out is %b before scan_mode is set", shift_a_out);
      $finish;
    end

    // scan_mode through TEST_CTRL, then a few phase A pulses to settle
    test_ctrl(1'b1, 1'b0, 6'd0);
    scan_en = 1'b1;
    fork
      repeat (4) @(posedge shift_a_out);
      begin
        #(20 * SHIFT_NS);
        $display("SHIFT FAIL shift_a_out idle after TEST_CTRL set scan_mode");
        $finish;
      end
    join_any
    disable fork;

    // scan_in changes on the falling edge of phase A, after all three phases rose
    @(negedge shift_a_out);
    while (edges < CLOCKS) begin
      next_pattern(pattern);
      scan_in        = pattern;
      applied[edges] = pattern;
      @(posedge shift_a_out);
      edges++;
      #(PHASE_GAP_NS / 2.0);
      check_scan_out(0);
      #(PHASE_GAP_NS);
      check_scan_out(1);
      @(negedge shift_a_out);
      check_scan_out(2);
      if (edges % MAX_LENGTH == 0)
        check_flops();
    end

    // Icarus cannot compare or select elements of a string array, so each
    // case has its own display
    for (int chain = 0; chain < CHAINS; chain++)
      if (failed[chain])
        $display("CHAIN %0d length %0d FAIL %s", chain, chain_length(chain), mismatch[chain]);
      else if (early_failed[chain])
        $display("CHAIN %0d length %0d FAIL %s", chain, chain_length(chain),
                 early_mismatch[chain]);
      else
        $display("CHAIN %0d length %0d pass", chain, chain_length(chain));
    $display("SHIFT %0d loads of %0d clocks", LOADS, MAX_LENGTH);
    $finish;
  end

endmodule
