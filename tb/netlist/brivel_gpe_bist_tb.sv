// ============================================================================
// brivel_gpe_bist_tb.sv : memory BIST of all six pipes through the TAP
// ============================================================================

`timescale 1ns / 1ps

module brivel_gpe_bist_tb;

  localparam string RESULT = "BIST";

  `include "brivel_gpe_netlist_dut.svh"
  `include "defects.svh"

  localparam int STAGES      = 5;
  localparam int MACROS      = 10 + STAGES;
  localparam int BIST_CYCLES = 10 * (2 * 256 + STAGES * 64 + 8 * 128);

  int cycles = 0;

  always @(posedge clk) cycles++;

  // ==========================================================================
  // Expected result
  // ==========================================================================

  int    defect_pipe   = -1;
  int    defect_macro  = -1;
  int    expect_pipe   = -1;
  int    expect_macro  = -1;
  int    max_cycles    = BIST_CYCLES * 12 / 10;
  string expect_arg    = "";
  string label         = "no defect";
  string first_problem = "";

  function automatic void problem(input string message);
    if (first_problem == "")
      first_problem = message;
  endfunction

  task automatic read_arguments();
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if ($value$plusargs("defect_pipe=%d", defect_pipe) !=
        $value$plusargs("defect_macro=%d", defect_macro) ||
        defect_pipe >= PIPES || defect_macro >= MACROS) begin
      $display("BIST FAIL defect %0d:%0d is not a pipe and macro", defect_pipe, defect_macro);
      $finish;
    end
    if (!$value$plusargs("expect=%s", expect_arg) ||
        !(expect_arg == "none" || $sscanf(expect_arg, "%d:%d", expect_pipe, expect_macro) == 2)) begin
      $display("BIST FAIL no +expect=<pipe>:<macro> or +expect=none");
      $finish;
    end
    if (defect_pipe >= 0)
      label = $sformatf("pipe %0d %s", defect_pipe, defect_text(defect_macro));
  endtask

  // Each pipe's field holds fail_macro[3:0], fail and done
  task automatic check_field(input int pipe, input logic [5:0] field);
    logic [3:0] macro;
    macro = field[5:2];
    if (field[0] !== 1'b1)
      problem($sformatf("pipe %0d not done, field %b", pipe, field));
    else if (pipe == expect_pipe && field[1] !== 1'b1)
      problem($sformatf("expected macro %0d on pipe %0d, no failure reported", expect_macro, pipe));
    else if (pipe == expect_pipe && macro !== 4'(expect_macro))
      problem($sformatf("expected macro %0d on pipe %0d, reported macro %0d", expect_macro,
                        pipe, macro));
    else if (pipe != expect_pipe && field[1] !== 1'b0)
      problem($sformatf("expected no failure on pipe %0d, reported macro %0d (fail %b)", pipe,
                        macro, field[1]));
  endtask

  // ==========================================================================
  // Pass
  // ==========================================================================

  initial begin
    logic [35:0] status;
    bit          done;
    int          start;

    read_arguments();
    start_up();
    if (defect_pipe >= 0)
      inject(defect_pipe, defect_macro);

    // Started through TEST_CTRL on every pipe, then BIST_STATUS polled
    test_ctrl(1'b0, 1'b1, 6'h3F);
    start = cycles;
    do begin
      bist_status(status);
      done = 1;
      for (int pipe = 0; pipe < PIPES; pipe++)
        if (status[6 * pipe] !== 1'b1)
          done = 0;
    end while (!done && cycles - start < max_cycles);

    if (!done) begin
      $display("BIST FAIL %s: watchdog, BIST_STATUS %09h not done after %0d cycles", label,
               status, cycles - start);
      $finish;
    end
    for (int pipe = 0; pipe < PIPES; pipe++)
      check_field(pipe, status[6 * pipe +: 6]);
    if (first_problem != "")
      $display("BIST FAIL %s: %s (BIST_STATUS %09h)", label, first_problem, status);
    else
      $display("BIST pass %s: six pipes done within %0d cycles, BIST_STATUS %09h", label,
               cycles - start, status);
    $finish;
  end

endmodule
