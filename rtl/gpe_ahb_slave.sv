// ============================================================================
// gpe_ahb_slave.sv : AHB-Lite register slave
// ============================================================================

module gpe_ahb_slave
  import gpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [7:0]  haddr,
  // Only htrans[1] tells a transfer from IDLE or BUSY.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        exec_request,
  output logic [2:0]  arg_target,
  output logic [9:0]  arg_addr,
  output logic [31:0] arg_data,
  input  logic        cmd_idle,
  input  logic        cmd_done,
  input  op_t         cmd_op,
  input  logic        cmd_error,
  input  logic [63:0] cmd_result,

  input  logic        reset_flag,
  input  logic [5:0]  pipe_en
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [2:0]  INDEX_ID       = 3'd0;
  localparam logic [2:0]  INDEX_STATUS   = 3'd1;
  localparam logic [2:0]  INDEX_CMD_ARG  = 3'd2;
  localparam logic [2:0]  INDEX_CMD_DATA = 3'd3;
  localparam logic [2:0]  INDEX_CMD_EXEC = 3'd4;
  localparam logic [2:0]  INDEX_SNAP_LO  = 3'd5;
  localparam logic [2:0]  INDEX_SNAP_HI  = 3'd6;
  localparam logic [2:0]  INDEX_UNUSED   = 3'd7;
  localparam logic [2:0]  SIZE_WORD      = 3'd2;
  localparam logic [31:0] ID_VALUE       = 32'h4750_0104;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic [2:0] index;
  logic       accept;
  logic       legal;
  logic       is_exec;

  // Decode
  assign index   = haddr[4:2];
  assign accept  = hsel & htrans[1] & hready;
  assign legal   = (haddr[1:0] == 2'd0) && (haddr[7:5] == 3'd0) && (index != INDEX_UNUSED) && (hsize == SIZE_WORD);
  assign is_exec = (index == INDEX_CMD_EXEC);

  logic       write_q;
  logic       read_q;
  logic       exec_q;
  logic [2:0] index_q;

  // Data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
      exec_q  <= 1'b0;
    end else begin
      write_q <= accept & legal & hwrite & ~is_exec;
      read_q  <= accept & legal & ~hwrite;
      if (accept & legal & hwrite & is_exec) begin
        exec_q <= 1'b1;
      end else if (cmd_done) begin
        exec_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      index_q <= index;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  logic hreadyout_q;
  logic hresp_q;

  // Reads take one wait state and CMD_EXEC waits for the core. Ready is
  // high and the response OKAY in reset, as AHB-Lite asks of every slave.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else if (accept) begin
      hreadyout_q <= legal & hwrite & ~is_exec;
      hresp_q     <= ~legal;
    end else if (exec_q) begin
      hreadyout_q <= cmd_done & ~cmd_error;
      hresp_q     <= cmd_done & cmd_error;
    end else begin
      hreadyout_q <= 1'b1;
      hresp_q     <= hresp_q & ~hreadyout_q;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [2:0]  arg_target_q;
  logic [9:0]  arg_addr_q;
  logic [31:0] arg_data_q;
  logic [63:0] snapshot_q;

  // CMD_ARG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arg_target_q <= '0;
      arg_addr_q   <= '0;
    end else if (write_q && (index_q == INDEX_CMD_ARG)) begin
      arg_target_q <= hwdata[18:16];
      arg_addr_q   <= hwdata[9:0];
    end
  end

  // CMD_DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arg_data_q <= '0;
    end else if (write_q && (index_q == INDEX_CMD_DATA)) begin
      arg_data_q <= hwdata;
    end
  end

  // Counter snapshot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_q <= '0;
    end else if (cmd_done && !cmd_error && (cmd_op == OP_COUNTER_READ)) begin
      snapshot_q <= cmd_result;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;
  logic [31:0] hrdata_q;

  // Register mux
  always_comb begin
    case (index_q)
      INDEX_ID:       read_value = ID_VALUE;
      INDEX_STATUS:   read_value = {18'd0, pipe_en, 6'd0, ~cmd_idle, reset_flag};
      INDEX_CMD_ARG:  read_value = {13'd0, arg_target_q, 6'd0, arg_addr_q};
      INDEX_CMD_DATA: read_value = arg_data_q;
      INDEX_SNAP_LO:  read_value = snapshot_q[31:0];
      INDEX_SNAP_HI:  read_value = snapshot_q[63:32];
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata_q <= '0;
    end else if (read_q) begin
      hrdata_q <= read_value;
    end
  end

  // Outputs
  assign hreadyout    = hreadyout_q;
  assign hresp        = hresp_q;
  assign hrdata       = hrdata_q;
  assign exec_request = exec_q;
  assign arg_target   = arg_target_q;
  assign arg_addr     = arg_addr_q;
  assign arg_data     = arg_data_q;

endmodule
