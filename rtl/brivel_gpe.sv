// ============================================================================
// brivel_gpe.sv : Brivel-GPE top level
// ============================================================================

module brivel_gpe
  import gpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         pipe0_desc_valid,
  output logic         pipe0_desc_ready,
  // Descriptor bits 127:108 are never registered.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] pipe0_desc_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         pipe0_verdict_valid,
  input  logic         pipe0_verdict_ready,
  output logic [31:0]  pipe0_verdict_data,

  input  logic         pipe1_desc_valid,
  output logic         pipe1_desc_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] pipe1_desc_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         pipe1_verdict_valid,
  input  logic         pipe1_verdict_ready,
  output logic [31:0]  pipe1_verdict_data,

  input  logic         pipe2_desc_valid,
  output logic         pipe2_desc_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] pipe2_desc_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         pipe2_verdict_valid,
  input  logic         pipe2_verdict_ready,
  output logic [31:0]  pipe2_verdict_data,

  input  logic         pipe3_desc_valid,
  output logic         pipe3_desc_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] pipe3_desc_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         pipe3_verdict_valid,
  input  logic         pipe3_verdict_ready,
  output logic [31:0]  pipe3_verdict_data,

  input  logic         pipe4_desc_valid,
  output logic         pipe4_desc_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] pipe4_desc_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         pipe4_verdict_valid,
  input  logic         pipe4_verdict_ready,
  output logic [31:0]  pipe4_verdict_data,

  input  logic         pipe5_desc_valid,
  output logic         pipe5_desc_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] pipe5_desc_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         pipe5_verdict_valid,
  input  logic         pipe5_verdict_ready,
  output logic [31:0]  pipe5_verdict_data,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  // Bits 207:192 feed the top's own chains, which are inserted later.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [207:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [207:0] scan_out,
  output logic         shift_a_out
);

  localparam int DESC_STORED = DESC_FLAGS_LSB + RULE_FLAG_WIDTH;
  localparam int DESC_UNUSED = DESC_WIDTH - DESC_STORED;

  // ==========================================================================
  // Test access
  // ==========================================================================

  logic        scan_mode;
  logic        test_bist_mode;
  logic [5:0]  test_mask;
  logic [35:0] test_status;

  gpe_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .scan_mode   (scan_mode),
    .bist_mode   (test_bist_mode),
    .bist_mask   (test_mask),
    .bist_status (test_status)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic shift_a;
  logic shift_b;
  logic shift_c;
  logic clk_group_a;
  logic clk_group_b;
  logic clk_group_c;
  logic clk_fabric;

  gpe_shift_gen u_shift_gen (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .shift_a     (shift_a),
    .shift_b     (shift_b),
    .shift_c     (shift_c),
    .shift_a_out (shift_a_out)
  );

  gpe_clock_mux u_clock_mux_a (
    .clk_func (clk),
    .clk_test (shift_a),
    .select   (scan_mode),
    .clk_out  (clk_group_a)
  );

  gpe_clock_mux u_clock_mux_b (
    .clk_func (clk),
    .clk_test (shift_b),
    .select   (scan_mode),
    .clk_out  (clk_group_b)
  );

  gpe_clock_mux u_clock_mux_c (
    .clk_func (clk),
    .clk_test (shift_c),
    .select   (scan_mode),
    .clk_out  (clk_group_c)
  );

  gpe_clock_mux u_clock_mux_fabric (
    .clk_func (hclk),
    .clk_test (shift_a),
    .select   (scan_mode),
    .clk_out  (clk_fabric)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core_n;
  logic rst_fabric_n;

  gpe_reset_sync u_core_reset_sync (
    .clk       (clk_group_a),
    .scan_mode (scan_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_core_n)
  );

  // AHB-Lite releases hresetn synchronously after a rising edge of hclk,
  // and a master may place a transfer at the next edge, so the fabric
  // registers take hresetn as it comes, as a synchronous reset
  assign rst_fabric_n = hresetn;

  // ==========================================================================
  // AHB slave and fabric side of the crossing
  // ==========================================================================

  logic        exec_request;
  logic [2:0]  arg_target;
  logic [9:0]  arg_addr;
  logic [31:0] arg_data;
  logic        cmd_idle;
  logic        cmd_done;
  logic        fabric_reset_flag;
  logic [5:0]  fabric_pipe_en;
  logic        request;
  op_t         request_op;
  logic [2:0]  request_target;
  logic [9:0]  request_addr;
  logic [31:0] request_data;
  logic        core_busy;
  logic        core_acknowledge;
  logic        core_error;
  logic [63:0] core_result;
  logic        core_reset_flag;
  logic [5:0]  pipe_en;
  logic [1:0]  oor_action;

  gpe_ahb_slave u_ahb_slave (
    .clk          (clk_fabric),
    .rst_n        (rst_fabric_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata),
    .exec_request (exec_request),
    .arg_target   (arg_target),
    .arg_addr     (arg_addr),
    .arg_data     (arg_data),
    .cmd_idle     (cmd_idle),
    .cmd_done     (cmd_done),
    .cmd_op       (request_op),
    .cmd_error    (core_error),
    .cmd_result   (core_result),
    .reset_flag   (fabric_reset_flag),
    .pipe_en      (fabric_pipe_en)
  );

  gpe_cmd_fabric u_cmd_fabric (
    .clk              (clk_fabric),
    .rst_n            (rst_fabric_n),
    .exec_request     (exec_request),
    .exec_op          (ahb_hwdata[2:0]),
    .exec_target      (arg_target),
    .exec_addr        (arg_addr),
    .exec_data        (arg_data),
    .idle             (cmd_idle),
    .done             (cmd_done),
    .request          (request),
    .cmd_op           (request_op),
    .cmd_target       (request_target),
    .cmd_addr         (request_addr),
    .cmd_data         (request_data),
    .core_busy        (core_busy),
    .core_acknowledge (core_acknowledge),
    .core_reset_flag  (core_reset_flag),
    .core_pipe_en     (pipe_en),
    .reset_flag       (fabric_reset_flag),
    .pipe_en          (fabric_pipe_en)
  );

  // ==========================================================================
  // Core side of the crossing
  // ==========================================================================

  logic             cmd_valid;
  op_t              cmd_op;
  logic [2:0]       cmd_target;
  logic [9:0]       cmd_addr;
  logic [31:0]      cmd_data;
  logic [5:0]       rsp_valid;
  logic [5:0]       rsp_error;
  logic [5:0][63:0] rsp_data;
  logic [5:0]       bist_request;
  logic [5:0]       bist_mode;
  logic             command_hold;

  gpe_cmd_core u_cmd_core (
    .clk            (clk_group_a),
    .rst_n          (rst_core_n),
    .request        (request),
    .request_op     (request_op),
    .request_target (request_target),
    .request_addr   (request_addr),
    .request_data   (request_data),
    .busy           (core_busy),
    .acknowledge    (core_acknowledge),
    .error          (core_error),
    .result         (core_result),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_target     (cmd_target),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .rsp_valid      (rsp_valid),
    .rsp_error      (rsp_error),
    .rsp_data       (rsp_data),
    .pipe_en        (pipe_en),
    .oor_action     (oor_action),
    .reset_flag     (core_reset_flag),
    .bist_mode      (bist_mode),
    .command_hold   (command_hold)
  );

  // ==========================================================================
  // BIST control
  // ==========================================================================

  logic [5:0]      bist_done;
  logic [5:0]      bist_fail;
  logic [5:0][3:0] bist_fail_macro;
  logic [5:0]      desc_valid;

  gpe_bist_ctrl u_bist_ctrl (
    .clk             (clk_group_a),
    .rst_n           (rst_core_n),
    .tck             (tck),
    .test_bist_mode  (test_bist_mode),
    .test_mask       (test_mask),
    .test_status     (test_status),
    .command_hold    (command_hold),
    .drained         (~desc_valid),
    .bist_request    (bist_request),
    .bist_mode       (bist_mode),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro)
  );

  // ==========================================================================
  // Pipes and their slices
  // ==========================================================================

  logic [5:0]                  desc_open;
  logic [5:0]                  pipe_enable;
  logic [5:0]                  desc_ready;
  logic [5:0][DESC_STORED-1:0] desc_data;
  logic [5:0]                  verdict_valid;
  logic [5:0]                  verdict_ready;
  logic [5:0][31:0]            verdict_data;

  // A slice takes descriptors only while its pipe is enabled and not asked
  // into BIST. The pipe stays enabled until the slice has drained, so every
  // descriptor taken at the port gets its verdict.
  assign desc_open   = pipe_en & ~bist_request;
  assign pipe_enable = pipe_en | desc_valid;

  // Pipe 0
  gpe_reg_slice #(
    .WIDTH (DESC_STORED)
  ) u_desc_slice0 (
    .clk       (clk_group_a),
    .rst_n     (rst_core_n),
    .in_enable (desc_open[0]),
    .in_valid  (pipe0_desc_valid),
    .in_ready  (pipe0_desc_ready),
    .in_data   (pipe0_desc_data[DESC_STORED-1:0]),
    .out_valid (desc_valid[0]),
    .out_ready (desc_ready[0]),
    .out_data  (desc_data[0])
  );

  gpe_pipe u_pipe0 (
    .clk             (clk_group_a),
    .rst_n           (rst_core_n),
    .pipe_en         (pipe_enable[0]),
    .oor_action      (oor_action),
    .desc_valid      (desc_valid[0]),
    .desc_ready      (desc_ready[0]),
    .desc_data       ({DESC_UNUSED'(0), desc_data[0]}),
    .verdict_valid   (verdict_valid[0]),
    .verdict_ready   (verdict_ready[0]),
    .verdict_data    (verdict_data[0]),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_target      (cmd_target),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .rsp_valid       (rsp_valid[0]),
    .rsp_error       (rsp_error[0]),
    .rsp_data        (rsp_data[0]),
    .bist_mode       (bist_mode[0]),
    .bist_done       (bist_done[0]),
    .bist_fail       (bist_fail[0]),
    .bist_fail_macro (bist_fail_macro[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:0]),
    .scan_out        (scan_out[31:0])
  );

  gpe_reg_slice #(
    .WIDTH (VERDICT_WIDTH)
  ) u_verdict_slice0 (
    .clk       (clk_group_a),
    .rst_n     (rst_core_n),
    .in_enable (1'b1),
    .in_valid  (verdict_valid[0]),
    .in_ready  (verdict_ready[0]),
    .in_data   (verdict_data[0]),
    .out_valid (pipe0_verdict_valid),
    .out_ready (pipe0_verdict_ready),
    .out_data  (pipe0_verdict_data)
  );

  // Pipe 1
  gpe_reg_slice #(
    .WIDTH (DESC_STORED)
  ) u_desc_slice1 (
    .clk       (clk_group_a),
    .rst_n     (rst_core_n),
    .in_enable (desc_open[1]),
    .in_valid  (pipe1_desc_valid),
    .in_ready  (pipe1_desc_ready),
    .in_data   (pipe1_desc_data[DESC_STORED-1:0]),
    .out_valid (desc_valid[1]),
    .out_ready (desc_ready[1]),
    .out_data  (desc_data[1])
  );

  gpe_pipe u_pipe1 (
    .clk             (clk_group_a),
    .rst_n           (rst_core_n),
    .pipe_en         (pipe_enable[1]),
    .oor_action      (oor_action),
    .desc_valid      (desc_valid[1]),
    .desc_ready      (desc_ready[1]),
    .desc_data       ({DESC_UNUSED'(0), desc_data[1]}),
    .verdict_valid   (verdict_valid[1]),
    .verdict_ready   (verdict_ready[1]),
    .verdict_data    (verdict_data[1]),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_target      (cmd_target),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .rsp_valid       (rsp_valid[1]),
    .rsp_error       (rsp_error[1]),
    .rsp_data        (rsp_data[1]),
    .bist_mode       (bist_mode[1]),
    .bist_done       (bist_done[1]),
    .bist_fail       (bist_fail[1]),
    .bist_fail_macro (bist_fail_macro[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[63:32]),
    .scan_out        (scan_out[63:32])
  );

  gpe_reg_slice #(
    .WIDTH (VERDICT_WIDTH)
  ) u_verdict_slice1 (
    .clk       (clk_group_a),
    .rst_n     (rst_core_n),
    .in_enable (1'b1),
    .in_valid  (verdict_valid[1]),
    .in_ready  (verdict_ready[1]),
    .in_data   (verdict_data[1]),
    .out_valid (pipe1_verdict_valid),
    .out_ready (pipe1_verdict_ready),
    .out_data  (pipe1_verdict_data)
  );

  // Pipe 2
  gpe_reg_slice #(
    .WIDTH (DESC_STORED)
  ) u_desc_slice2 (
    .clk       (clk_group_b),
    .rst_n     (rst_core_n),
    .in_enable (desc_open[2]),
    .in_valid  (pipe2_desc_valid),
    .in_ready  (pipe2_desc_ready),
    .in_data   (pipe2_desc_data[DESC_STORED-1:0]),
    .out_valid (desc_valid[2]),
    .out_ready (desc_ready[2]),
    .out_data  (desc_data[2])
  );

  gpe_pipe u_pipe2 (
    .clk             (clk_group_b),
    .rst_n           (rst_core_n),
    .pipe_en         (pipe_enable[2]),
    .oor_action      (oor_action),
    .desc_valid      (desc_valid[2]),
    .desc_ready      (desc_ready[2]),
    .desc_data       ({DESC_UNUSED'(0), desc_data[2]}),
    .verdict_valid   (verdict_valid[2]),
    .verdict_ready   (verdict_ready[2]),
    .verdict_data    (verdict_data[2]),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_target      (cmd_target),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .rsp_valid       (rsp_valid[2]),
    .rsp_error       (rsp_error[2]),
    .rsp_data        (rsp_data[2]),
    .bist_mode       (bist_mode[2]),
    .bist_done       (bist_done[2]),
    .bist_fail       (bist_fail[2]),
    .bist_fail_macro (bist_fail_macro[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[95:64]),
    .scan_out        (scan_out[95:64])
  );

  gpe_reg_slice #(
    .WIDTH (VERDICT_WIDTH)
  ) u_verdict_slice2 (
    .clk       (clk_group_b),
    .rst_n     (rst_core_n),
    .in_enable (1'b1),
    .in_valid  (verdict_valid[2]),
    .in_ready  (verdict_ready[2]),
    .in_data   (verdict_data[2]),
    .out_valid (pipe2_verdict_valid),
    .out_ready (pipe2_verdict_ready),
    .out_data  (pipe2_verdict_data)
  );

  // Pipe 3
  gpe_reg_slice #(
    .WIDTH (DESC_STORED)
  ) u_desc_slice3 (
    .clk       (clk_group_b),
    .rst_n     (rst_core_n),
    .in_enable (desc_open[3]),
    .in_valid  (pipe3_desc_valid),
    .in_ready  (pipe3_desc_ready),
    .in_data   (pipe3_desc_data[DESC_STORED-1:0]),
    .out_valid (desc_valid[3]),
    .out_ready (desc_ready[3]),
    .out_data  (desc_data[3])
  );

  gpe_pipe u_pipe3 (
    .clk             (clk_group_b),
    .rst_n           (rst_core_n),
    .pipe_en         (pipe_enable[3]),
    .oor_action      (oor_action),
    .desc_valid      (desc_valid[3]),
    .desc_ready      (desc_ready[3]),
    .desc_data       ({DESC_UNUSED'(0), desc_data[3]}),
    .verdict_valid   (verdict_valid[3]),
    .verdict_ready   (verdict_ready[3]),
    .verdict_data    (verdict_data[3]),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_target      (cmd_target),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .rsp_valid       (rsp_valid[3]),
    .rsp_error       (rsp_error[3]),
    .rsp_data        (rsp_data[3]),
    .bist_mode       (bist_mode[3]),
    .bist_done       (bist_done[3]),
    .bist_fail       (bist_fail[3]),
    .bist_fail_macro (bist_fail_macro[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[127:96]),
    .scan_out        (scan_out[127:96])
  );

  gpe_reg_slice #(
    .WIDTH (VERDICT_WIDTH)
  ) u_verdict_slice3 (
    .clk       (clk_group_b),
    .rst_n     (rst_core_n),
    .in_enable (1'b1),
    .in_valid  (verdict_valid[3]),
    .in_ready  (verdict_ready[3]),
    .in_data   (verdict_data[3]),
    .out_valid (pipe3_verdict_valid),
    .out_ready (pipe3_verdict_ready),
    .out_data  (pipe3_verdict_data)
  );

  // Pipe 4
  gpe_reg_slice #(
    .WIDTH (DESC_STORED)
  ) u_desc_slice4 (
    .clk       (clk_group_c),
    .rst_n     (rst_core_n),
    .in_enable (desc_open[4]),
    .in_valid  (pipe4_desc_valid),
    .in_ready  (pipe4_desc_ready),
    .in_data   (pipe4_desc_data[DESC_STORED-1:0]),
    .out_valid (desc_valid[4]),
    .out_ready (desc_ready[4]),
    .out_data  (desc_data[4])
  );

  gpe_pipe u_pipe4 (
    .clk             (clk_group_c),
    .rst_n           (rst_core_n),
    .pipe_en         (pipe_enable[4]),
    .oor_action      (oor_action),
    .desc_valid      (desc_valid[4]),
    .desc_ready      (desc_ready[4]),
    .desc_data       ({DESC_UNUSED'(0), desc_data[4]}),
    .verdict_valid   (verdict_valid[4]),
    .verdict_ready   (verdict_ready[4]),
    .verdict_data    (verdict_data[4]),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_target      (cmd_target),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .rsp_valid       (rsp_valid[4]),
    .rsp_error       (rsp_error[4]),
    .rsp_data        (rsp_data[4]),
    .bist_mode       (bist_mode[4]),
    .bist_done       (bist_done[4]),
    .bist_fail       (bist_fail[4]),
    .bist_fail_macro (bist_fail_macro[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[159:128]),
    .scan_out        (scan_out[159:128])
  );

  gpe_reg_slice #(
    .WIDTH (VERDICT_WIDTH)
  ) u_verdict_slice4 (
    .clk       (clk_group_c),
    .rst_n     (rst_core_n),
    .in_enable (1'b1),
    .in_valid  (verdict_valid[4]),
    .in_ready  (verdict_ready[4]),
    .in_data   (verdict_data[4]),
    .out_valid (pipe4_verdict_valid),
    .out_ready (pipe4_verdict_ready),
    .out_data  (pipe4_verdict_data)
  );

  // Pipe 5
  gpe_reg_slice #(
    .WIDTH (DESC_STORED)
  ) u_desc_slice5 (
    .clk       (clk_group_c),
    .rst_n     (rst_core_n),
    .in_enable (desc_open[5]),
    .in_valid  (pipe5_desc_valid),
    .in_ready  (pipe5_desc_ready),
    .in_data   (pipe5_desc_data[DESC_STORED-1:0]),
    .out_valid (desc_valid[5]),
    .out_ready (desc_ready[5]),
    .out_data  (desc_data[5])
  );

  gpe_pipe u_pipe5 (
    .clk             (clk_group_c),
    .rst_n           (rst_core_n),
    .pipe_en         (pipe_enable[5]),
    .oor_action      (oor_action),
    .desc_valid      (desc_valid[5]),
    .desc_ready      (desc_ready[5]),
    .desc_data       ({DESC_UNUSED'(0), desc_data[5]}),
    .verdict_valid   (verdict_valid[5]),
    .verdict_ready   (verdict_ready[5]),
    .verdict_data    (verdict_data[5]),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_target      (cmd_target),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .rsp_valid       (rsp_valid[5]),
    .rsp_error       (rsp_error[5]),
    .rsp_data        (rsp_data[5]),
    .bist_mode       (bist_mode[5]),
    .bist_done       (bist_done[5]),
    .bist_fail       (bist_fail[5]),
    .bist_fail_macro (bist_fail_macro[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[191:160]),
    .scan_out        (scan_out[191:160])
  );

  gpe_reg_slice #(
    .WIDTH (VERDICT_WIDTH)
  ) u_verdict_slice5 (
    .clk       (clk_group_c),
    .rst_n     (rst_core_n),
    .in_enable (1'b1),
    .in_valid  (verdict_valid[5]),
    .in_ready  (verdict_ready[5]),
    .in_data   (verdict_data[5]),
    .out_valid (pipe5_verdict_valid),
    .out_ready (pipe5_verdict_ready),
    .out_data  (pipe5_verdict_data)
  );

  // The top's own chains are inserted after synthesis.
  assign scan_out[207:192] = '0;

endmodule
