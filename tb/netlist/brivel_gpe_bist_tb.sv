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
  bit    stopped       = 0;
  string expect_arg    = "";
  string label         = "no defect";
  string scan          = "";
  string readings      = "";
  string timing        = "";
  string first_problem = "";

  function automatic void problem(input string message);
    if (first_problem == "")
      first_problem = {scan, message};
  endfunction

  task automatic read_arguments();
    void'($value$plusargs("max_cycles=%d", max_cycles));
    stopped = $test$plusargs("stopped");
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
  // Passes
  // ==========================================================================

  // A pipe is judged at the first read whose done bit is 1
  task automatic poll_pass();
    logic [35:0] status;
    bit          judged [PIPES];
    bit          done;
    int          start = cycles;

    foreach (judged[pipe]) judged[pipe] = 0;
    do begin
      bist_status(status);
      done = 1;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (status[6 * pipe] === 1'b1 && !judged[pipe]) begin
          check_field(pipe, status[6 * pipe +: 6]);
          judged[pipe] = 1;
        end
        done &= judged[pipe];
      end
    end while (!done && cycles - start < max_cycles);

    if (!done) begin
      $display("BIST FAIL %s: watchdog, BIST_STATUS %09h not done after %0d cycles", label,
               status, cycles - start);
      $finish;
    end
    readings = $sformatf("BIST_STATUS %09h", status);
    timing   = $sformatf("six pipes done within %0d cycles, ", cycles - start);
  endtask

  // TCK stays high in Run-Test/Idle until the pass is over, so the capture
  // of the first scan is the third rising edge that the status synchronizer
  // sees after done rose. That scan may read done as 0, and a done read as 1
  // must come with the result. The second scan must read the result.
  task automatic stopped_pass();
    logic [63:0] data_out;
    logic [35:0] first;
    logic [35:0] second;
    int          start = cycles;

    tap_instruction(IR_STATUS);
    tck_stopped = 1;
    wait (cycles - start > BIST_CYCLES + 200);
    tck_stopped = 0;

    tap.dr_scan(36, '0, data_out);
    first = data_out[35:0];
    tap.dr_scan(36, '0, data_out);
    second = data_out[35:0];

    scan = "first scan, ";
    for (int pipe = 0; pipe < PIPES; pipe++)
      if (first[6 * pipe] === 1'b1)
        check_field(pipe, first[6 * pipe +: 6]);
    scan = "second scan, ";
    for (int pipe = 0; pipe < PIPES; pipe++)
      check_field(pipe, second[6 * pipe +: 6]);
    readings = $sformatf("BIST_STATUS %09h in the first scan after the pass, %09h in the second",
                         first, second);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    read_arguments();
    start_up();
    if (defect_pipe >= 0)
      inject(defect_pipe, defect_macro);

    // Started through TEST_CTRL on every pipe
    test_ctrl(1'b0, 1'b1, 6'h3F);
    if (stopped)
      stopped_pass();
    else
      poll_pass();

    if (first_problem != "")
      $display("BIST FAIL %s: %s (%s)", label, first_problem, readings);
    else
      $display("BIST pass %s: %s%s", label, timing, readings);
    $finish;
  end

endmodule
