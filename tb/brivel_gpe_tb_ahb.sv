// ============================================================================
// brivel_gpe_tb_ahb.sv : AHB-Lite master of the top-level testbench
// ============================================================================

module brivel_gpe_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output logic        hready
);

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;

  int errors = 0;
  bit check_idle = 1;
  int reset_settle = 0;
  realtime rise_time = 0;

  // Cycles from the address phase to the end of the last data phase
  int last_wait_cycles = 0;

  // Edge that accepted the last address phase, and its count from the
  // release of hresetn
  realtime last_request_time = 0;
  int      last_request_edge = 0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("%0t ERROR ahb: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Bus ready
  // ==========================================================================

  // The bus gives the slave's ready only in the slave's own data phase.
  // Otherwise the default slave answers, so an address phase placed with no
  // data phase open is taken at the next edge whatever the slave drives.
  logic data_phase = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn)    data_phase <= 1'b0;
    else if (hready) data_phase <= hsel;
  end

  assign hready = data_phase ? hreadyout : 1'b1;

  // ==========================================================================
  // Idle response
  // ==========================================================================

  // Outside its data phase the slave owes a zero-wait OKAY. The check
  // sleeps through a fabric reset and three cycles after it.
  always @(posedge hclk) rise_time = $realtime;

  // Rising edges of hclk since hresetn rose
  int edges_released = 0;

  always @(posedge hclk) edges_released = hresetn ? edges_released + 1 : 0;

  always @(negedge hclk) begin
    if (!hresetn) reset_settle = 4;
    else if (reset_settle > 0) reset_settle--;
    else if (check_idle && !data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("idle bus sees hreadyout %b hresp %b", hreadyout, hresp));
  end

  // ==========================================================================
  // One transfer
  // ==========================================================================

  bit          request        = 0;
  bit          request_select = 1;
  logic [1:0]  request_trans  = TRANS_NONSEQ;
  bit          request_write  = 0;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic [2:0]  request_size;
  logic [31:0] reply_data;
  int          reply;

  // Drives the address phase at the next falling edge, waits through the
  // data phase and returns OKAY, ERROR or ABORT (fabric reset on the way).
  // Callers hand their transfer to this one process, because Verilator
  // copies a task with timing into every caller.
  initial forever begin
    bit          error_first;
    bit          ready_now;
    bit          resp_now;
    logic [31:0] data_now;

    wait (request);
    error_first      = 0;
    reply_data       = 'x;
    reply            = RESP_ABORT;
    last_wait_cycles = 0;

    // The master leaves reset at the first edge that samples hresetn high
    @(negedge hclk);
    if (hresetn && edges_released == 0) @(negedge hclk);
    if (hresetn) begin
      hsel   = request_select;
      haddr  = request_address;
      htrans = request_trans;
      hwrite = request_write;
      hsize  = request_size;

      // Address phase ends at the first rising edge with hready high
      forever begin
        ready_now = hready;
        @(negedge hclk);
        if (!hresetn || ready_now === 1'b1) break;
      end
      hsel   = 1'b0;
      htrans = TRANS_IDLE;
      hwrite = 1'b0;
      if (request_write) hwdata = request_data;
      last_request_time = rise_time;
      last_request_edge = edges_released;

      // Data phase, with wait states and the two-cycle error response
      while (hresetn) begin
        ready_now = hready;
        resp_now  = hresp;
        data_now  = hrdata;
        @(negedge hclk);
        if (!hresetn) break;
        if (ready_now === 1'b1) begin
          if (resp_now === 1'b1 && !error_first)
            fail($sformatf("ERROR at 0x%02h without its first cycle", request_address));
          if (resp_now !== 1'b1 && error_first)
            fail($sformatf("ERROR at 0x%02h ends with hresp low", request_address));
          reply      = resp_now === 1'b1 ? RESP_ERROR : RESP_OKAY;
          reply_data = data_now;
          break;
        end
        if (ready_now !== 1'b0) begin
          fail($sformatf("hreadyout is %b in a data phase", ready_now));
          break;
        end
        if (error_first)
          fail($sformatf("ERROR at 0x%02h takes more than two cycles", request_address));
        error_first = resp_now === 1'b1;
        last_wait_cycles++;
      end
    end
    request = 0;
  end

  // A transfer that is not selected or not NONSEQ must be ignored with a
  // zero-wait OKAY. The data phase checks a selected one, and the idle
  // check the slave's outputs behind an unselected one.
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data,
                          output int response, input bit select = 1,
                          input logic [1:0] trans = TRANS_NONSEQ);
    request_select  = select;
    request_trans   = trans;
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_size    = size;
    request         = 1;
    wait (!request);
    read_data = reply_data;
    response  = reply;
  endtask

  // ==========================================================================
  // Word accesses
  // ==========================================================================

  task automatic write(input logic [7:0] address, input logic [31:0] data, output int response);
    logic [31:0] ignored;
    transfer(1'b1, address, data, 3'd2, ignored, response);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output int response);
    transfer(1'b0, address, '0, 3'd2, data, response);
  endtask

endmodule
