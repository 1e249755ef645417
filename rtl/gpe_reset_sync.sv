// ============================================================================
// gpe_reset_sync.sv : reset synchronizer with asynchronous assertion and
// scan bypass
// ============================================================================

module gpe_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta_q;
  logic sync_q;

  // Both stages clear as soon as rst_in_n falls, so the synchronized reset
  // falls with it and every register that it resets takes it at the next
  // edge. The release passes both stages.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Scan mode hands the reset pin straight to the tester.
  assign rst_out_n = scan_mode ? rst_in_n : sync_q;

endmodule
