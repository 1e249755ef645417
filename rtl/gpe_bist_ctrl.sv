// ============================================================================
// gpe_bist_ctrl.sv : BIST request and status crossings
// ============================================================================

module gpe_bist_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            tck,

  input  logic            test_bist_mode,
  input  logic [5:0]      test_mask,
  output logic [35:0]     test_status,

  input  logic            command_hold,
  input  logic [5:0]      drained,
  output logic [5:0]      bist_request,
  output logic [5:0]      bist_mode,
  input  logic [5:0]      bist_done,
  input  logic [5:0]      bist_fail,
  input  logic [5:0][3:0] bist_fail_macro
);

  // ==========================================================================
  // Request into the core domain
  // ==========================================================================

  logic       request_sync;
  logic       request_q;
  logic [5:0] mask_q;
  logic [5:0] requested;
  logic [5:0] bist_mode_q;

  gpe_sync u_request_sync (
    .clk (clk),
    .d   (test_bist_mode),
    .q   (request_sync)
  );

  // Request edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request_sync;
    end
  end

  // The mask is static in the TAP by the time the request rises here.
  always_ff @(posedge clk) begin
    if (request_sync & ~request_q) begin
      mask_q <= test_mask;
    end
  end

  assign requested = {6{request_q}} & mask_q;

  // A requested pipe enters BIST once its descriptor slice has drained and
  // no broadcast command is in flight, and can leave at any time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode_q <= '0;
    end else begin
      bist_mode_q <= requested & (bist_mode_q | (drained & {6{~command_hold}}));
    end
  end

  // Per-pipe requests
  assign bist_request = requested;
  assign bist_mode    = bist_mode_q;

  // ==========================================================================
  // Status into the TAP domain
  // ==========================================================================

  logic [5:0]      done_sync;
  logic [5:0]      done_seen_q;
  logic [5:0]      fail_q;
  logic [5:0][3:0] fail_macro_q;

  // Done synchronizers
  gpe_sync #(
    .WIDTH (6)
  ) u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  // Done as the TAP reads it, loaded at the same edge as fail and the
  // macro index
  always_ff @(posedge tck) begin
    done_seen_q <= done_sync;
  end

  // Fail and macro index are taken once, when done arrives, and cleared
  // with it.
  for (genvar pipe = 0; pipe < 6; pipe++) begin : g_status
    always_ff @(posedge tck) begin
      if (!done_sync[pipe]) begin
        fail_q[pipe]       <= 1'b0;
        fail_macro_q[pipe] <= '0;
      end else if (!done_seen_q[pipe]) begin
        fail_q[pipe]       <= bist_fail[pipe];
        fail_macro_q[pipe] <= bist_fail_macro[pipe];
      end
    end

    assign test_status[6*pipe +: 6] = {fail_macro_q[pipe], fail_q[pipe], done_seen_q[pipe]};
  end

endmodule
