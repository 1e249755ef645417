// ============================================================================
// brivel_gpe_netlist_dut.svh : top netlist, clocks, resets and TAP driver
// ============================================================================

  localparam int         PIPES        = 6;
  localparam int         SCAN_BITS    = 208;
  localparam logic [3:0] IR_TEST_CTRL = 4'b1000;
  localparam logic [3:0] IR_STATUS    = 4'b1001;
  localparam logic [3:0] IR_CAPTURE   = 4'b0101;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic tck     = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n  = 1'b0;
  bit   tck_stopped = 0;

  // TCK and the fabric clock start off the core edges. tck_stopped holds TCK
  // high from its next rising edge, and TCK resumes in the same phase.
  initial begin
    fork
      begin #0.31; forever #0.5 clk = ~clk; end
      begin #0.54; forever #1.0 hclk = ~hclk; end
      begin
        #7.43;
        forever begin
          #20.0;
          if (!tck_stopped || !tck) tck = ~tck;
        end
      end
    join_none
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                 scan_en = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  wire  [SCAN_BITS-1:0] scan_out;
  wire                  shift_a_out;
  wire                  tms;
  wire                  tdi;
  wire                  tdo;

  // Descriptor and verdict ports stay idle
`define BRIVEL_NETLIST_PIPE(i) \
    .pipe``i``_desc_valid    (1'b0),   \
    .pipe``i``_desc_ready    (),       \
    .pipe``i``_desc_data     (128'd0), \
    .pipe``i``_verdict_valid (),       \
    .pipe``i``_verdict_ready (1'b1),   \
    .pipe``i``_verdict_data  (),

  brivel_gpe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    `BRIVEL_NETLIST_PIPE(0)
    `BRIVEL_NETLIST_PIPE(1)
    `BRIVEL_NETLIST_PIPE(2)
    `BRIVEL_NETLIST_PIPE(3)
    `BRIVEL_NETLIST_PIPE(4)
    `BRIVEL_NETLIST_PIPE(5)
    .ahb_hsel      (1'b0),
    .ahb_haddr     (8'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .shift_a_out   (shift_a_out)
  );

`undef BRIVEL_NETLIST_PIPE

  brivel_gpe_tb_tap tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // ==========================================================================
  // Start-up and TAP access
  // ==========================================================================

  // Every reset is held for more than four cycles of its own clock. trst_n
  // is low from time zero and never falls, so TEST_CTRL, and with it the
  // clock mux selects, is cleared only at the first rising edge of TCK
  // (27.43 ns). hresetn is released after that, and rst_n after hresetn, so
  // that the core leaves reset with the command request known.
  task automatic start_up();
    #40.0;
    hresetn = 1'b1;
    #10.0;
    rst_n   = 1'b1;
    #50.0;
    trst_n  = 1'b1;
    tap.reset_by_tms();
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap.ir_scan(code, captured);
    if (captured !== IR_CAPTURE) begin
      $display("%s FAIL instruction register captured %b, expected %b", RESULT, captured,
               IR_CAPTURE);
      $finish;
    end
  endtask

  task automatic test_ctrl(input bit scan_mode, input bit bist_mode, input logic [5:0] mask);
    logic [63:0] ignored;
    tap_instruction(IR_TEST_CTRL);
    tap.dr_scan(8, {56'd0, mask, bist_mode, scan_mode}, ignored);
  endtask

  task automatic bist_status(output logic [35:0] status);
    logic [63:0] data_out;
    tap_instruction(IR_STATUS);
    tap.dr_scan(36, '0, data_out);
    status = data_out[35:0];
  endtask
