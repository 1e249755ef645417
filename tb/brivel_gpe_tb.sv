// ============================================================================
// brivel_gpe_tb.sv : self-checking testbench of the Brivel-GPE top
// ============================================================================

`timescale 1ns/1ps

`define BRIVEL_TB_PIPE(i) \
    .pipe``i``_desc_valid    (desc_valid[i]),    \
    .pipe``i``_desc_ready    (desc_ready[i]),    \
    .pipe``i``_desc_data     (desc_data[i]),     \
    .pipe``i``_verdict_valid (verdict_valid[i]), \
    .pipe``i``_verdict_ready (verdict_ready[i]), \
    .pipe``i``_verdict_data  (verdict_data[i]),

module brivel_gpe_tb;

  import gpe_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PIPES          = 6;
  localparam int STAGES         = 5;
  localparam int TOP_LATENCY    = 3 + 2 * STAGES + 2;

  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_STATUS   = 8'h04;
  localparam logic [7:0]  ADDR_CMD_ARG  = 8'h08;
  localparam logic [7:0]  ADDR_CMD_DATA = 8'h0C;
  localparam logic [7:0]  ADDR_CMD_EXEC = 8'h10;
  localparam logic [7:0]  ADDR_SNAP_LO  = 8'h14;
  localparam logic [7:0]  ADDR_SNAP_HI  = 8'h18;

  localparam logic [31:0] ID_VALUE      = 32'h4750_0104;
  localparam logic [31:0] IDCODE_VALUE  = 32'h1000_6E53;

  localparam logic [2:0]  OP_MATRIX_WRITE   = 3'd1;
  localparam logic [2:0]  OP_STAGE_BEAT     = 3'd2;
  localparam logic [2:0]  OP_RULE_COMMIT    = 3'd3;
  localparam logic [2:0]  OP_COUNTER_READ   = 3'd4;
  localparam logic [2:0]  OP_COUNTER_PRESET = 3'd5;
  localparam logic [2:0]  OP_WRITE_CONFIG   = 3'd6;
  localparam logic [2:0]  OP_CLEAR_FLAG     = 3'd7;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_TEST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;

  localparam int PATTERN_SWEEP = 0;
  localparam int PATTERN_LIST  = 1;
  localparam int PATTERN_OOR   = 2;
  localparam int PATTERN_PAIR  = 3;
  localparam int PATTERN_PROBE = 4;

  // Descriptors of the pattern probe, one for each matrix cell
  localparam int PROBES = 1024;

  // Chains used by the random rule set, every bit of the pointer toggled
  localparam int CHAINS = 6;
  localparam int CHAIN_ID [CHAINS] = '{0, 63, 21, 42, 12, 51};

  localparam logic [7:0] PROTOCOLS [4] = '{8'd6, 8'd17, 8'd1, 8'd47};

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real period_ns = 1.0;
  logic clk  = 1'b0;
  logic hclk = 1'b0;
  logic tck  = 1'b0;

  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n  = 1'b0;

  // The three clocks keep their specified ratios to +period_ns, with phase
  // offsets that are no simple fraction of any period.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      begin #(0.31 * period_ns); forever #(0.5 * period_ns) clk = ~clk; end
      begin #(0.54 * period_ns); forever #(1.0 * period_ns) hclk = ~hclk; end
      begin #(7.43 * period_ns); forever #(20.0 * period_ns) tck = ~tck; end
    join_none
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         desc_valid    [PIPES];
  logic         desc_ready    [PIPES];
  logic [127:0] desc_data     [PIPES];
  logic         verdict_valid [PIPES];
  logic         verdict_ready [PIPES];
  logic [31:0]  verdict_data  [PIPES];

  logic         ahb_hsel;
  logic         ahb_hready;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         shift_a_out;
  logic [207:0] scan_out;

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
    `BRIVEL_TB_PIPE(0)
    `BRIVEL_TB_PIPE(1)
    `BRIVEL_TB_PIPE(2)
    `BRIVEL_TB_PIPE(3)
    `BRIVEL_TB_PIPE(4)
    `BRIVEL_TB_PIPE(5)
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       (208'd0),
    .scan_out      (scan_out),
    .shift_a_out   (shift_a_out)
  );

  brivel_gpe_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .hready    (ahb_hready)
  );

  brivel_gpe_tb_tap tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string test_name = "workload";
  int    errors    = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("%0t ERROR %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("%0t %s: %s", $realtime, test_name, message);
  endfunction

  // ==========================================================================
  // Reference state
  // ==========================================================================

  gpe_model #(.NUM_STAGES(STAGES)) model [PIPES];

  logic [1:0] oor_action_now = 2'd0;
  bit         bist_active    = 0;

  initial foreach (model[pipe]) model[pipe] = new();

  // ==========================================================================
  // Traffic control
  // ==========================================================================

  typedef struct packed {
    logic [31:0] verdict;
    logic [31:0] other;
    bit          either;
    bit          probe;
    longint      accept_edge;
  } expected_t;

  // Verdicts outstanding per pipe, in rings because Verilator 5.046 loses
  // entries pushed into an array of queues through a variable index
  localparam int RING = 256;

  expected_t   expected      [PIPES][RING];
  longint      expect_head   [PIPES];
  longint      expect_tail   [PIPES];
  longint      head_shown    [PIPES];

  bit          traffic_on    [PIPES];
  int          valid_pct     [PIPES];
  int          vready_pct    [PIPES];
  bit          ready_allowed [PIPES];
  bit          latency_check [PIPES];
  longint      sent          [PIPES];
  longint      received      [PIPES];
  int          seq           [PIPES];
  int          last_cell     [PIPES];
  int          ready_low     [PIPES];
  int          code_seen     [64];

  int          pattern       = PATTERN_LIST;
  int          cell_list     [$];
  bit          checks_on     = 0;
  longint      edge_count    = 0;

  // Matrix word changed under traffic in the fabric reset sweep
  bit          pair_mode     = 0;
  int          pair_bank     = 0;
  int          pair_address  = 0;
  logic [31:0] pair_word     = '0;
  bit          pair_switched [PIPES];

  // Verdict code and action of each probe, per pipe
  longint      probe_base    [PIPES];
  logic [7:0]  probe_code    [PIPES][PROBES];
  bit          probe_seen    [PIPES][PROBES];

  initial begin
    foreach (traffic_on[pipe]) begin
      traffic_on[pipe]    = 0;
      expect_head[pipe]   = 0;
      expect_tail[pipe]   = 0;
      head_shown[pipe]    = -1;
      valid_pct[pipe]     = 100;
      vready_pct[pipe]    = 100;
      ready_allowed[pipe] = 0;
      latency_check[pipe] = 0;
      sent[pipe]          = 0;
      received[pipe]      = 0;
      seq[pipe]           = 0;
      last_cell[pipe]     = 0;
      ready_low[pipe]     = 0;
      pair_switched[pipe] = 0;
      desc_valid[pipe]    = 1'b0;
      desc_data[pipe]     = '0;
      verdict_ready[pipe] = 1'b0;
    end
    foreach (code_seen[code]) code_seen[code] = 0;
  end

  // ==========================================================================
  // Table contents
  // ==========================================================================

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h = a * 32'h9E37_79B1 + b * 32'h85EB_CA77 + c * 32'hC2B2_AE3D + 32'h1656_67B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Rule 3 of the last stage uses every field at full width
  function automatic model_rule_t wide_rule(int chain);
    model_rule_t rule;
    rule.valid        = 1'b1;
    rule.action       = 2'(chain);
    rule.protocol     = 8'hFF;
    rule.protocol_any = 1'b0;
    rule.port_low     = 16'hFF00;
    rule.port_high    = 16'hFFFF;
    rule.port_select  = 1'b1;
    rule.dscp         = 6'h3F;
    rule.dscp_any     = 1'b0;
    rule.flag_value   = 6'b101010;
    rule.flag_mask    = 6'h3F;
    return rule;
  endfunction

  function automatic model_rule_t random_rule(int chain, int stage, int index);
    model_rule_t rule;
    int unsigned first_hash  = mix(chain, 4 * stage + index, 1);
    int unsigned second_hash = mix(chain, 4 * stage + index, 2);
    if (stage == STAGES - 1 && index == 3) return wide_rule(chain);
    rule.valid        = (first_hash % 10) != 0;
    rule.action       = first_hash[5:4];
    rule.protocol     = PROTOCOLS[first_hash[9:8]];
    rule.protocol_any = first_hash[15:12] < 5;
    rule.port_low     = 16'(second_hash % 1024);
    rule.port_high    = 16'(rule.port_low + 64 + (second_hash >> 10) % 448);
    if (second_hash[31:28] == 0) rule.port_high = rule.port_low - 1;
    rule.port_select  = first_hash[16];
    rule.dscp         = 6'(first_hash[22:20]);
    rule.dscp_any     = first_hash[23] | first_hash[24];
    rule.flag_value   = 6'(second_hash[27:22]);
    rule.flag_mask    = first_hash[27:26] == 0 ? 6'(1 << (second_hash[18:16] % 6)) : 6'd0;
    return rule;
  endfunction

  function automatic logic [255:0] random_rule_word(int chain, int stage);
    logic [255:0] word = '0;
    for (int index = 0; index < 4; index++)
      word = model_word_with_rule(word, index, random_rule(chain, stage, index));
    return word;
  endfunction

  function automatic model_rule_t catch_all(logic [1:0] action);
    model_rule_t rule = '0;
    rule.valid        = 1'b1;
    rule.action       = action;
    rule.protocol_any = 1'b1;
    rule.port_high    = 16'hFFFF;
    rule.dscp_any     = 1'b1;
    return rule;
  endfunction

  function automatic model_cell_t random_cell(int unsigned src, int unsigned dst);
    model_cell_t entry;
    int unsigned hash = mix(src, dst, 3);
    entry.chain          = 6'(CHAIN_ID[hash % CHAINS]);
    entry.default_action = hash[9:8];
    entry.count_en       = hash[14:12] != 0;
    entry.reserved       = hash[22:16];
    return entry;
  endfunction

  function automatic int cell_of(int unsigned src, int unsigned dst);
    return int'(model_cell_index(src, dst));
  endfunction

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  function automatic logic [127:0] make_descriptor(int pipe, int cell_id, bit out_of_range);
    model_descriptor_t desc;
    int unsigned kind = $urandom % 16;

    desc.frame_id  = {3'(pipe), 21'(seq[pipe])};
    desc.length    = kind == 3 ? 16'hFFFF : 16'(40 + $urandom % 1500);
    desc.src_group = 8'(cell_id >> 5);
    desc.dst_group = 8'(cell_id & 31);
    desc.protocol  = PROTOCOLS[$urandom % 4];
    desc.src_port  = 16'($urandom % 1536);
    desc.dst_port  = 16'($urandom % 1536);
    desc.dscp      = 6'($urandom % 8);
    desc.tcp_flags = 8'($urandom);
    desc.reserved  = 18'($urandom);

    // Hits and near misses of the full-width rule
    if (kind <= 2) begin
      desc.protocol  = 8'hFF;
      desc.dst_port  = 16'hFF00 | 16'($urandom % 256);
      desc.dscp      = 6'h3F;
      desc.tcp_flags = {2'($urandom), 6'b101010};
      if (kind == 1) begin
        case ($urandom % 5)
          0: desc.protocol  = 8'hFE;
          1: desc.dst_port  = 16'hFEFF;
          2: desc.dscp      = 6'h3E;
          3: desc.tcp_flags = desc.tcp_flags ^ 8'(1 << ($urandom % 6));
          default: desc.src_port = 16'hFF80;
        endcase
      end
    end

    if (out_of_range) begin
      case ($urandom % 4)
        0: desc.src_group = 8'd32 + 8'(cell_id >> 5);
        1: desc.dst_group = 8'd40 + 8'($urandom % 200);
        2: begin
          desc.src_group = 8'hFF;
          desc.dst_group = 8'd32;
        end
        default: desc.src_group = 8'h80 | 8'($urandom);
      endcase
    end
    return desc;
  endfunction

  // Every field at all ones or all zeros, so a rule word of either solid
  // background can match
  function automatic logic [127:0] probe_descriptor(int pipe, int index);
    model_descriptor_t desc = '0;
    bit                ones = index >= PROBES / 2;
    desc.frame_id  = {3'(pipe), 21'(seq[pipe])};
    desc.length    = 16'(64 + index);
    desc.src_group = 8'(index[7:3]);
    desc.dst_group = 8'({index[8], index[2:0], ones});
    desc.protocol  = {8{ones}};
    desc.src_port  = {16{ones}};
    desc.dst_port  = {16{ones}};
    desc.dscp      = {6{ones}};
    desc.tcp_flags = {8{ones}};
    return desc;
  endfunction

  function automatic logic [127:0] next_descriptor(int pipe);
    int cell_id;
    bit out_of_range = 0;
    if (pattern == PATTERN_PROBE)
      return probe_descriptor(pipe, int'((seq[pipe] - probe_base[pipe]) % PROBES));
    case (pattern)
      PATTERN_SWEEP: cell_id = (293 * seq[pipe] + 171 * pipe) % MODEL_CELLS;
      PATTERN_PAIR: begin
        if ($urandom % 2) cell_id = ((pair_address >> 3) << 5) | (pair_bank << 4) |
                                 ((pair_address & 7) << 1) | int'($urandom % 2);
        else              cell_id = cell_list[$urandom % cell_list.size()];
      end
      default: begin
        if ($urandom % 5 < 2) cell_id = last_cell[pipe];
        else                  cell_id = cell_list[$urandom % cell_list.size()];
        out_of_range = pattern == PATTERN_OOR && $urandom % 10 < 3;
      end
    endcase
    last_cell[pipe] = cell_id;
    return make_descriptor(pipe, cell_id, out_of_range);
  endfunction

  // ==========================================================================
  // Pipe agents
  // ==========================================================================

  function automatic void accept(int pipe, logic [127:0] data);
    model_descriptor_t desc = data;
    expected_t entry;
    entry.either      = 0;
    entry.probe       = pattern == PATTERN_PROBE;
    entry.accept_edge = edge_count;
    if (entry.probe) begin
      entry.verdict = {8'h00, desc.frame_id};
      entry.other   = 32'((seq[pipe] - probe_base[pipe]) % PROBES);
    end else begin
      entry.verdict = model[pipe].process(desc, oor_action_now);
      entry.other   = entry.verdict;
    end

    // Either word may decide while the pair's matrix word is being written
    if (pair_mode && model_in_range(desc) &&
        model_matrix_bank(desc.src_group, desc.dst_group) == pair_bank &&
        model_matrix_address(desc.src_group, desc.dst_group) == pair_address) begin
      logic [31:0] kept = model[pipe].matrix[pair_bank][pair_address];
      model[pipe].matrix[pair_bank][pair_address] = pair_word;
      entry.other = model[pipe].decide(desc, oor_action_now);
      model[pipe].matrix[pair_bank][pair_address] = kept;
      entry.either = 1;
    end

    if (expect_tail[pipe] - expect_head[pipe] >= RING) fail("verdict ring overflow");
    expected[pipe][expect_tail[pipe] % RING] = entry;
    expect_tail[pipe]++;
    sent[pipe]++;
    seq[pipe]++;
  endfunction

  function automatic void check_verdict(int pipe, logic [31:0] data);
    expected_t entry;
    if (expect_tail[pipe] == expect_head[pipe]) begin
      fail($sformatf("pipe %0d verdict %08h with no descriptor outstanding", pipe, data));
      return;
    end
    entry = expected[pipe][expect_head[pipe] % RING];
    expect_head[pipe]++;
    received[pipe]++;
    code_seen[data[31:26]]++;

    if (entry.probe) begin
      if (data[23:0] !== entry.verdict[23:0])
        fail($sformatf("pipe %0d probe verdict %08h, expected frame %06h", pipe, data,
                       entry.verdict[23:0]));
      else if (!probe_seen[pipe][entry.other]) begin
        probe_code[pipe][entry.other] = data[31:24];
        probe_seen[pipe][entry.other] = 1;
      end
    end else if (!entry.either) begin
      if (data !== entry.verdict)
        fail($sformatf("pipe %0d verdict %08h, expected %08h", pipe, data, entry.verdict));
    end else if (data === entry.verdict) begin
      if (pair_switched[pipe])
        fail($sformatf("pipe %0d verdict %08h from the old matrix word after the new one",
                       pipe, data));
    end else if (data === entry.other) begin
      pair_switched[pipe] = 1;
    end else begin
      fail($sformatf("pipe %0d verdict %08h is neither %08h (old word) nor %08h (new word)",
                     pipe, data, entry.verdict, entry.other));
    end

    if (latency_check[pipe] && head_shown[pipe] - entry.accept_edge != TOP_LATENCY)
      fail($sformatf("pipe %0d verdict %08h presented %0d edges after its descriptor, not %0d",
                     pipe, data, head_shown[pipe] - entry.accept_edge, TOP_LATENCY));
    head_shown[pipe] = -1;
  endfunction

  always @(negedge clk) edge_count++;

  // Rising edges of clk since rst_n rose, and those that sampled it low
  // since it fell
  int rst_released = 0;
  int rst_edges    = 0;

  always @(posedge clk) begin
    rst_released = rst_n ? rst_released + 1 : 0;
    rst_edges    = rst_n ? 0 : rst_edges + 1;
  end

  // Inputs change and outputs are read at the falling edge, so a transfer at
  // a rising edge is seen at the falling edge that follows it.
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_agent
    bit           valid_last  = 0;
    bit           ready_last  = 0;
    logic [127:0] data_last   = '0;
    bit           vvalid_last = 0;
    bit           vready_last = 0;
    logic [31:0]  vdata_last  = '0;
    bit           ready_wrong = 0;

    always @(negedge clk) begin
      if (checks_on) begin
        // Verdict side
        if (vvalid_last && vready_last) check_verdict(pipe, vdata_last);
        else if (vvalid_last && rst_n && (verdict_valid[pipe] !== 1'b1 ||
                                          verdict_data[pipe] !== vdata_last))
          fail($sformatf("pipe %0d verdict %08h changed before its transfer", pipe, vdata_last));
        if (verdict_valid[pipe] === 1'b1 && head_shown[pipe] < 0) head_shown[pipe] = edge_count;

        // Descriptor side
        if (valid_last && ready_last) begin
          if (rst_edges >= 2)
            fail($sformatf("pipe %0d descriptor taken at core edge %0d of a reset", pipe,
                           rst_edges));
          accept(pipe, data_last);
          valid_last = 0;
        end

        // Nothing passes from the second core edge of a reset on, or while
        // the pipe is closed. The outputs read here are those that the next
        // rising edge sees.
        if (!rst_n && rst_edges >= 1 &&
            (desc_ready[pipe] !== 1'b0 || verdict_valid[pipe] !== 1'b0))
          fail($sformatf("pipe %0d ready %b verdict valid %b at core edge %0d of a reset",
                         pipe, desc_ready[pipe], verdict_valid[pipe], rst_edges + 1));
        if (rst_n && rst_released <= 2 && desc_ready[pipe] !== 1'b0)
          fail($sformatf("pipe %0d ready %0d core edges after rst_n rose", pipe, rst_released));
        if (!ready_allowed[pipe] && desc_ready[pipe] !== 1'b0) begin
          if (!ready_wrong)
            fail($sformatf("pipe %0d ready while the pipe is disabled or in BIST", pipe));
          ready_wrong = 1;
        end else begin
          ready_wrong = 0;
        end
        if (desc_ready[pipe] !== 1'b1) ready_low[pipe]++;
      end

      vvalid_last         = verdict_valid[pipe] === 1'b1;
      vdata_last          = verdict_data[pipe];
      verdict_ready[pipe] = checks_on && ($urandom % 100) < vready_pct[pipe];
      vready_last         = verdict_ready[pipe];

      // A descriptor is held until it is taken or traffic stops
      if (!traffic_on[pipe]) begin
        valid_last = 0;
      end else if (!valid_last && ($urandom % 100) < valid_pct[pipe]) begin
        data_last  = next_descriptor(pipe);
        valid_last = 1;
      end
      desc_valid[pipe] = valid_last;
      desc_data[pipe]  = valid_last ? data_last : {4{$urandom}};
      ready_last       = desc_ready[pipe] === 1'b1;
    end
  end

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic stop_traffic();
    foreach (traffic_on[pipe]) traffic_on[pipe] = 0;
  endtask

  task automatic start_traffic(input logic [5:0] pipes);
    foreach (traffic_on[pipe]) if (pipes[pipe]) traffic_on[pipe] = 1;
  endtask

  function automatic int outstanding();
    int total = 0;
    foreach (expect_head[pipe]) total += int'(expect_tail[pipe] - expect_head[pipe]);
    return total;
  endfunction

  task automatic drain(input int limit);
    int waited = 0;
    stop_traffic();
    cycles(4);
    while (outstanding() > 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (outstanding() > 0)
      fail($sformatf("%0d verdicts still missing %0d cycles after traffic stopped",
                     outstanding(), limit));
  endtask

  // ==========================================================================
  // AHB register access
  // ==========================================================================

  logic [31:0] arg_cache  = '0;
  logic [31:0] data_cache = '0;
  bit          arg_known  = 0;
  bit          data_known = 0;

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    int response;
    ahb.write(address, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("write of %08h to 0x%02h answered %0d", data, address, response));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int response;
    ahb.read(address, data, response);
    if (response != RESP_OKAY) fail($sformatf("read of 0x%02h answered %0d", address, response));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value,
                            input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%02h reads %08h, expected %08h under mask %08h",
                     address, data, value, mask));
  endtask

  task automatic status_expect(input bit reset_flag, input logic [5:0] enables);
    reg_expect(ADDR_STATUS, {18'd0, enables, 6'd0, 1'b0, reset_flag}, 32'h0000_3F03);
  endtask

  task automatic load_command(input logic [2:0] target, input logic [9:0] address,
                              input logic [31:0] data);
    logic [31:0] arg = {13'd0, target, 6'd0, address};
    if (!arg_known || arg !== arg_cache) begin
      reg_write(ADDR_CMD_ARG, arg);
      arg_cache = arg;
      arg_known = 1;
    end
    if (!data_known || data !== data_cache) begin
      reg_write(ADDR_CMD_DATA, data);
      data_cache = data;
      data_known = 1;
    end
  endtask

  task automatic execute(input logic [2:0] op, output int response);
    ahb.write(ADDR_CMD_EXEC, 32'(op), response);
  endtask

  // ==========================================================================
  // Commands checked against the six models
  // ==========================================================================

  function automatic logic [63:0] model_sum(int cell_id, output bit known);
    logic [63:0] sum = '0;
    known = 1;
    foreach (model[pipe]) begin
      known &= model[pipe].counter_known(cell_id);
      sum = model_counter_sum(sum, model[pipe].counter(cell_id));
    end
    return sum;
  endfunction

  task automatic read_snapshot(output logic [63:0] snapshot);
    logic [31:0] low, high;
    reg_read(ADDR_SNAP_LO, low);
    reg_read(ADDR_SNAP_HI, high);
    snapshot = {high, low};
  endtask

  // Sends one command, checks its response against the models' prediction
  // and applies it to all six unless the top refuses it for BIST. One
  // process runs every command, because Verilator copies a task with timing
  // into every caller.
  bit          command_request = 0;
  logic [2:0]  command_op;
  logic [2:0]  command_target;
  logic [9:0]  command_address;
  logic [31:0] command_data;
  logic [63:0] command_snapshot;

  initial forever begin
    bit          predicted;
    bit          to_pipes;
    int          response;
    logic [63:0] word;

    wait (command_request);
    to_pipes = command_op inside {[OP_MATRIX_WRITE:OP_COUNTER_PRESET]};
    if (to_pipes)
      predicted = bist_active || model[0].command_fails(command_op, command_target, 0);
    else
      predicted = command_op == 3'd0;

    load_command(command_target, command_address, command_data);
    execute(command_op, response);
    command_snapshot = 'x;
    if (response == RESP_ABORT) begin
      fail($sformatf("op %0d lost its response", command_op));
    end else begin
      if ((response == RESP_ERROR) != predicted)
        fail($sformatf("op %0d target %0d address %0d answered %s, expected %s", command_op,
                       command_target, command_address, response == RESP_ERROR ? "ERROR" : "OKAY",
                       predicted ? "ERROR" : "OKAY"));
      if (to_pipes && !bist_active)
        foreach (model[pipe])
          void'(model[pipe].command(command_op, command_target, command_address, command_data, 0,
                                    word));
      if (command_op == OP_COUNTER_READ && response == RESP_OKAY) read_snapshot(command_snapshot);
    end
    command_request = 0;
  end

  task automatic send(input logic [2:0] op, input logic [2:0] target, input logic [9:0] address,
                      input logic [31:0] data, output logic [63:0] snapshot);
    command_op      = op;
    command_target  = target;
    command_address = address;
    command_data    = data;
    command_request = 1;
    wait (!command_request);
    snapshot = command_snapshot;
  endtask

  task automatic send_quiet(input logic [2:0] op, input logic [2:0] target,
                            input logic [9:0] address, input logic [31:0] data);
    logic [63:0] ignored;
    send(op, target, address, data, ignored);
  endtask

  // Reads a cell and compares with the six-pipe sum, taken before any clear
  task automatic check_counter(input int cell_id, input bit clear);
    bit          known;
    logic [63:0] expected;
    logic [63:0] snapshot;
    expected = model_sum(cell_id, known);
    send(OP_COUNTER_READ, {2'b00, clear}, 10'(cell_id), '0, snapshot);
    if (known && snapshot !== expected)
      fail($sformatf("cell %0d reads frames %0d bytes %0d, expected frames %0d bytes %0d", cell_id,
                     snapshot[27:0], snapshot[63:28], expected[27:0], expected[63:28]));
  endtask

  // Counter read that leaves the models alone, for reads under traffic
  task automatic read_raw(input int cell_id, input bit clear, output logic [63:0] snapshot);
    int response;
    load_command({2'b00, clear}, 10'(cell_id), '0);
    execute(OP_COUNTER_READ, response);
    if (response != RESP_OKAY)
      fail($sformatf("counter read of cell %0d answered %0d", cell_id, response));
    read_snapshot(snapshot);
  endtask

  task automatic clear_counter(input int cell_id);
    logic [63:0] ignored;
    send(OP_COUNTER_READ, 3'd1, 10'(cell_id), '0, ignored);
  endtask

  task automatic write_config(input logic [5:0] enables, input logic [1:0] oor_action);
    foreach (ready_allowed[pipe]) if (enables[pipe]) ready_allowed[pipe] = 1;
    send_quiet(OP_WRITE_CONFIG, 3'd0, 10'd0, {22'd0, oor_action, 2'd0, enables});
    oor_action_now = oor_action;
    foreach (ready_allowed[pipe]) ready_allowed[pipe] = enables[pipe];
  endtask

  task automatic clear_flag();
    send_quiet(OP_CLEAR_FLAG, 3'd0, 10'd0, '0);
  endtask

  // ==========================================================================
  // Table loading
  // ==========================================================================

  task automatic load_rule_word(input int stage, input int chain, input logic [255:0] word);
    for (int beat = 0; beat < 8; beat++)
      send_quiet(OP_STAGE_BEAT, 3'd0, 10'(beat), word[32 * beat +: 32]);
    send_quiet(OP_RULE_COMMIT, 3'(stage), 10'(chain), '0);
  endtask

  task automatic load_random_chains(input int count);
    for (int index = 0; index < count; index++)
      for (int stage = 0; stage < STAGES; stage++)
        load_rule_word(stage, CHAIN_ID[index], random_rule_word(CHAIN_ID[index], stage));
  endtask

  // Writes the matrix word holding cell (src, dst) from the two cells given
  task automatic load_matrix_word(input int src, input int dst, input model_cell_t even,
                                  input model_cell_t odd);
    send_quiet(OP_MATRIX_WRITE, 3'(model_matrix_bank(src, dst)),
               10'(model_matrix_address(src, dst)), {odd, even});
  endtask

  task automatic load_random_cell(input int cell_id);
    int src = cell_id >> 5;
    int dst = cell_id & 30;
    load_matrix_word(src, dst, random_cell(src, dst), random_cell(src, dst + 1));
  endtask

  task automatic load_matrix_all();
    for (int cell_id = 0; cell_id < MODEL_CELLS; cell_id += 2) load_random_cell(cell_id);
  endtask

  // Cells of the small tests, covering both banks and both halves
  task automatic use_small_cells();
    cell_list = '{cell_of(0, 0), cell_of(31, 31), cell_of(8, 3), cell_of(5, 16),
                  cell_of(17, 1), cell_of(30, 17), cell_of(1, 30), cell_of(16, 15),
                  cell_of(23, 8), cell_of(12, 27)};
  endtask

  task automatic load_small_tables(input int chains);
    load_random_chains(chains);
    foreach (cell_list[index]) begin
      int src = cell_list[index] >> 5;
      int dst = cell_list[index] & 30;
      model_cell_t even = random_cell(src, dst);
      model_cell_t odd  = random_cell(src, dst + 1);
      even.chain    = 6'(CHAIN_ID[mix(src, dst, 5) % chains]);
      odd.chain     = 6'(CHAIN_ID[mix(src, dst + 1, 5) % chains]);
      even.count_en = 1'b1;
      odd.count_en  = 1'b1;
      load_matrix_word(src, dst, even, odd);
    end
    foreach (cell_list[index]) clear_counter(cell_list[index]);
  endtask

  task automatic check_small_counters();
    foreach (cell_list[index]) check_counter(cell_list[index], 0);
  endtask

  // ==========================================================================
  // TAP access
  // ==========================================================================

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap.ir_scan(code, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    tap.dr_scan(length, data_in, data_out);
  endtask

  task automatic test_ctrl(input bit scan_mode, input bit bist_mode, input logic [5:0] mask);
    logic [63:0] ignored;
    tap_instruction(IR_TEST_CTRL);
    tap_data(8, {56'd0, mask, bist_mode, scan_mode}, ignored);
  endtask

  task automatic bist_status(output logic [35:0] status);
    logic [63:0] data_out;
    tap_instruction(IR_BIST_STATUS);
    tap_data(36, '0, data_out);
    status = data_out[35:0];
  endtask

  // Polls BIST_STATUS until every pipe of the mask is done
  task automatic wait_bist_done(input logic [5:0] mask, input int limit_us);
    logic [35:0] status;
    bit          done;
    realtime     start = $realtime;
    do begin
      bist_status(status);
      done = 1;
      foreach (model[pipe]) if (mask[pipe] && !status[6 * pipe]) done = 0;
    end while (!done && $realtime - start < limit_us * 1000.0 * period_ns);
    foreach (model[pipe]) begin
      logic [5:0] field = status[6 * pipe +: 6];
      if (mask[pipe] && field !== 6'b000001)
        fail($sformatf("pipe %0d BIST_STATUS field %b, expected done without fail", pipe, field));
      if (!mask[pipe] && field[0] !== 1'b0)
        fail($sformatf("pipe %0d reports BIST done with no BIST requested", pipe));
    end
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  task automatic start_up();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    trst_n  = 1'b0;
    #(23.7 * period_ns);
    hresetn = 1'b1;
    #(4.9 * period_ns);
    rst_n   = 1'b1;
    #(60.0 * period_ns);
    trst_n  = 1'b1;
    cycles(12);
    checks_on = 1;
    tap.reset_by_tms();

    reg_expect(ADDR_ID, ID_VALUE, '1);
    status_expect(1'b1, 6'd0);
    clear_flag();
    status_expect(1'b0, 6'd0);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    int    samples [$];
    longint sent_before, window_start;
    real    rate;

    load_random_chains(CHAINS);
    load_matrix_all();
    for (int index = 0; index < 16; index++) samples.push_back((index * 67 + 5) % MODEL_CELLS);
    foreach (samples[index]) clear_counter(samples[index]);

    write_config(6'h3F, 2'd2);
    pattern = PATTERN_SWEEP;
    foreach (latency_check[pipe]) latency_check[pipe] = 1;
    start_traffic(6'h3F);

    // Steady window
    cycles(100);
    sent_before = 0;
    foreach (sent[pipe]) sent_before += sent[pipe];
    window_start = edge_count;
    cycles(1500);
    rate = 0;
    foreach (sent[pipe]) rate += sent[pipe];
    rate = (rate - sent_before) / real'(edge_count - window_start);
    $display("FIGURE descriptors_per_cycle %0.3f", rate);
    if (rate < 6.0) fail($sformatf("%0.3f descriptors per cycle, below 6.0", rate));

    drain(100);
    foreach (samples[index]) check_counter(samples[index], 1);
    if (code_seen[4 * STAGES - 1] == 0) fail("the full-width rule never decided");
    if (code_seen[62] == 0 || code_seen[0] == 0) fail("default and rule 0 verdicts missing");
  endtask

  // --------------------------------------------------------------------------

  task automatic preset_cell(input int cell_id, input logic [63:0] value);
    send_quiet(OP_STAGE_BEAT, 3'd0, 10'd0, value[31:0]);
    send_quiet(OP_STAGE_BEAT, 3'd0, 10'd1, value[63:32]);
    send_quiet(OP_COUNTER_PRESET, 3'd0, 10'(cell_id), '0);
  endtask

  task automatic run_readback();
    int          cell_id;
    int          other_cell;
    logic [63:0] snapshot;
    logic [63:0] low_bound, high_bound;
    longint      taken_frames, taken_bytes, total_frames, total_bytes;
    bit          known;

    use_small_cells();
    load_small_tables(2);
    write_config(6'h3F, 2'd1);

    // Preset near the wrap of both fields, frames on one pipe
    cell_id    = cell_of(30, 17);
    other_cell = cell_of(1, 30);
    preset_cell(cell_id, {36'hF_FFFF_F448, 28'hFFF_FFFB});
    preset_cell(other_cell, {36'hF_FFFF_FFFF, 28'hFFF_FFFF});
    check_counter(cell_id, 0);
    cell_list = '{cell_id, other_cell};
    start_traffic(6'b010000);
    cycles(30);
    drain(100);
    note($sformatf("%0d frames sent on pipe 4 to the preset cells", sent[4]));
    check_counter(cell_id, 0);
    check_counter(other_cell, 1);
    check_counter(cell_id, 1);

    // A preset needs beats 0 and 1, and a failed one still clears the mask
    send_quiet(OP_STAGE_BEAT, 3'd0, 10'd1, 32'h1234_5678);
    send_quiet(OP_COUNTER_PRESET, 3'd0, 10'(cell_id), '0);
    send_quiet(OP_STAGE_BEAT, 3'd0, 10'd0, 32'h1234_5678);
    send_quiet(OP_COUNTER_PRESET, 3'd0, 10'(cell_id), '0);
    check_counter(cell_id, 0);

    // Reads with clear under sustained traffic on all six pipes
    use_small_cells();
    cell_id = cell_of(8, 3);
    cell_list = '{cell_id, cell_id, cell_id, cell_of(0, 0), cell_of(31, 31)};
    taken_frames = 0;
    taken_bytes  = 0;
    start_traffic(6'h3F);
    for (int read = 0; read < 12; read++) begin
      cycles(20 + $urandom % 40);
      low_bound = model_sum(cell_id, known);
      read_raw(cell_id, 1, snapshot);
      high_bound = model_sum(cell_id, known);
      if (longint'(snapshot[27:0]) < longint'(low_bound[27:0]) - taken_frames ||
          longint'(snapshot[27:0]) > longint'(high_bound[27:0]) - taken_frames ||
          longint'(snapshot[63:28]) < longint'(low_bound[63:28]) - taken_bytes ||
          longint'(snapshot[63:28]) > longint'(high_bound[63:28]) - taken_bytes)
        fail($sformatf("read %0d returns %0d frames, outside %0d to %0d", read,
                       snapshot[27:0], longint'(low_bound[27:0]) - taken_frames,
                       longint'(high_bound[27:0]) - taken_frames));
      taken_frames += snapshot[27:0];
      taken_bytes  += snapshot[63:28];
    end
    drain(100);

    // The last read returns what the earlier ones left, and no more
    total_frames = 0;
    total_bytes  = 0;
    foreach (model[pipe]) begin
      total_frames += model[pipe].counter(cell_id) & 64'hFFF_FFFF;
      total_bytes  += model[pipe].counter(cell_id) >> 28;
    end
    read_raw(cell_id, 1, snapshot);
    foreach (model[pipe]) model[pipe].forget_counter(cell_id);
    clear_counter(cell_id);
    if (snapshot[27:0] != total_frames - taken_frames ||
        snapshot[63:28] != total_bytes - taken_bytes)
      fail($sformatf("last read %0d frames %0d bytes, expected %0d frames %0d bytes",
                     snapshot[27:0], snapshot[63:28], total_frames - taken_frames,
                     total_bytes - taken_bytes));
    note($sformatf("%0d frames counted on cell %0d over 13 reads with clear", total_frames,
                   cell_id));
    use_small_cells();
    check_small_counters();
  endtask

  // --------------------------------------------------------------------------

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    #(length * period_ns);
    rst_n = 1'b1;
  endtask

  // Queues and staging masks follow a core reset of the design
  task automatic core_reset_seen();
    foreach (expect_head[pipe]) begin
      expect_head[pipe] = expect_tail[pipe];
      head_shown[pipe]  = -1;
    end
    foreach (model[pipe]) model[pipe].reset();
    foreach (ready_allowed[pipe]) ready_allowed[pipe] = 0;
  endtask

  task automatic run_core_reset();
    int quiet_cell;
    int response;
    int spare_cell;

    use_small_cells();
    load_small_tables(3);
    quiet_cell = cell_of(23, 8);
    spare_cell = cell_of(9, 9);
    write_config(6'h3F, 2'd3);
    foreach (vready_pct[pipe]) vready_pct[pipe] = 70;
    foreach (valid_pct[pipe]) valid_pct[pipe] = 80;

    // Counts before the reset survive it
    cell_list = '{quiet_cell};
    start_traffic(6'h3F);
    cycles(40);
    drain(200);
    use_small_cells();
    void'(cell_list.pop_back());
    void'(cell_list.pop_back());
    start_traffic(6'h3F);
    cycles(150);

    // Core reset alone in mid-traffic, with the fabric working through it
    fork
      core_reset(60);
      begin
        cycles(6);
        reg_expect(ADDR_ID, ID_VALUE, '1);
        reg_write(ADDR_CMD_DATA, 32'hA5C3_0F96);
        reg_expect(ADDR_CMD_DATA, 32'hA5C3_0F96, '1);
        data_known = 0;
        load_command(3'd0, 10'(spare_cell), '0);
        execute(OP_COUNTER_READ, response);
        if (response != RESP_ERROR) fail("CMD_EXEC during core reset not answered with ERROR");
        foreach (model[pipe]) model[pipe].forget_counter(spare_cell);
        reg_expect(ADDR_STATUS, 32'h0000_0001, 32'h0000_0001);
      end
    join
    core_reset_seen();

    // First cycle after the reset, on the bus and on the pipes
    reg_expect(ADDR_STATUS, 32'h0000_0001, 32'h0000_3F01);
    cycles(30);
    status_expect(1'b1, 6'd0);
    clear_flag();
    status_expect(1'b0, 6'd0);
    write_config(6'h3F, 2'd3);
    cycles(200);
    drain(200);
    check_counter(quiet_cell, 0);

    // Beats 0 to 4, a core reset with the bus idle, beats 5 to 7 and a commit
    // to the chain of cell (0, 0), which then carries half of the traffic
    begin
      logic [255:0] fresh = '0;
      int           chain = model[0].matrix_cell(0, 0).chain;
      for (int index = 0; index < 4; index++)
        fresh = model_word_with_rule(fresh, index, catch_all(2'(index)));
      for (int beat = 0; beat < 5; beat++)
        send_quiet(OP_STAGE_BEAT, 3'd0, 10'(beat), fresh[32 * beat +: 32]);
      cycles(20);
      core_reset(20);
      core_reset_seen();
      cycles(20);
      for (int beat = 5; beat < 8; beat++)
        send_quiet(OP_STAGE_BEAT, 3'd0, 10'(beat), fresh[32 * beat +: 32]);
      send_quiet(OP_RULE_COMMIT, 3'd0, 10'(chain), '0);
      status_expect(1'b1, 6'd0);
      clear_flag();
      write_config(6'h3F, 2'd3);
      cell_list = '{cell_of(0, 0), cell_of(0, 0), cell_of(31, 31), cell_of(8, 3)};
      start_traffic(6'h3F);
      cycles(150);
      drain(200);
    end

    // CMD_EXEC raised 0 to 6 ns after rst_n falls, short and long resets
    for (int length = 4; length <= 40; length += 36) begin
      for (int step = 0; step <= 12; step++) begin
        real offset = 0.5 * step * period_ns;
        bit  matrix = step % 2 == 0;
        if (matrix) load_command(3'd0, 10'(model_matrix_address(9, 9)), 32'h0000_0102);
        else        load_command(3'd1, 10'(spare_cell), '0);

        // The request edge is 4.5 fabric cycles after this falling edge
        @(negedge hclk);
        fork
          begin
            #(4.5 * 2.0 * period_ns - offset);
            core_reset(length);
          end
          begin
            repeat (3) @(negedge hclk);
            execute(matrix ? OP_MATRIX_WRITE : OP_COUNTER_READ, response);
            if (response == RESP_ABORT) fail("CMD_EXEC during a core reset lost its response");
          end
        join
        note($sformatf("request %0.1f ns after rst_n fell, %0d-cycle reset: %s", offset, length,
                       response == RESP_ERROR ? "ERROR" : "OKAY"));
        core_reset_seen();
        foreach (model[pipe]) begin
          model[pipe].matrix_known[0][model_matrix_address(9, 9)] = 0;
          model[pipe].forget_counter(spare_cell);
        end
        cycles(8);
        clear_flag();
        status_expect(1'b0, 6'd0);
      end
    end

    // Tables other than the spare words came through every reset
    write_config(6'h3F, 2'd0);
    foreach (vready_pct[pipe]) vready_pct[pipe] = 100;
    start_traffic(6'h3F);
    cycles(200);
    drain(100);
    check_counter(quiet_cell, 1);
  endtask

  // --------------------------------------------------------------------------

  // The request of a CMD_EXEC rises at the hclk edge after its address
  // phase, where the op is sampled, and reaches the core side two core edges
  // later. rst_n is released just before or just after the first core edge
  // that follows the request edge, so a release that takes exactly two core
  // edges lets the early command run and refuses the late one.
  task automatic release_race(input bit late);
    realtime accepted = ahb.last_request_time;
    realtime request_edge;
    int      response;
    string   side     = late ? "after" : "before";
    string   answer;

    @(negedge hclk);
    rst_n = 1'b0;
    fork
      begin
        repeat (4) @(negedge hclk);
        execute(OP_CLEAR_FLAG, response);
      end
      begin
        wait (ahb.last_request_time != accepted);
        request_edge = ahb.last_request_time + 2.0 * period_ns;
        do @(negedge clk);
        while ($realtime + 0.5 * period_ns < request_edge);
        if (late) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    core_reset_seen();
    answer = response == RESP_ERROR ? "ERROR" : "OKAY";
    note($sformatf("CLEAR_FLAG with rst_n released %s the first core edge after its request: %s",
                   side, answer));

    if (late) begin
      if (response != RESP_ERROR)
        fail("CLEAR_FLAG that reached the core in its last reset cycle was answered OKAY");
      status_expect(1'b1, 6'd0);
      clear_flag();
    end else if (response != RESP_OKAY) begin
      fail("CLEAR_FLAG that reached the core in its first cycle out of reset was refused");
    end
    status_expect(1'b0, 6'd0);
  endtask

  task automatic run_core_reset_ports();
    // Falls of rst_n after a falling edge of clk, in core periods
    real offsets [8] = '{0.07, 0.19, 0.33, 0.46, 0.58, 0.71, 0.84, 0.96};

    use_small_cells();
    load_small_tables(2);
    foreach (valid_pct[pipe]) valid_pct[pipe] = 100;

    // Verdict side always ready, then held off so that every pipe holds a
    // verdict when rst_n falls
    for (int held = 0; held < 2; held++) begin
      foreach (vready_pct[pipe]) vready_pct[pipe] = held ? 0 : 100;
      foreach (offsets[index]) begin
        write_config(6'h3F, 2'd0);
        start_traffic(6'h3F);
        cycles(40);
        foreach (model[pipe])
          if (verdict_valid[pipe] !== 1'b1 || (!held && desc_ready[pipe] !== 1'b1))
            fail($sformatf("pipe %0d ready %b verdict valid %b before rst_n falls", pipe,
                           desc_ready[pipe], verdict_valid[pipe]));
        #(offsets[index] * period_ns);
        core_reset(12);
        core_reset_seen();
        cycles(8);
      end
      if (held) note($sformatf("%0d resets with every pipe holding a verdict", $size(offsets)));
      else      note($sformatf("%0d resets with the verdict side ready", $size(offsets)));
    end

    // Traffic again on the kept tables
    foreach (vready_pct[pipe]) vready_pct[pipe] = 100;
    clear_flag();
    write_config(6'h3F, 2'd0);
    start_traffic(6'h3F);
    cycles(100);
    drain(200);

    // Descriptors lost in the resets leave the counts unknown
    foreach (cell_list[index])
      foreach (model[pipe]) model[pipe].forget_counter(cell_list[index]);

    // Release edge of the core reset
    release_race(0);
    release_race(1);
  endtask

  // --------------------------------------------------------------------------

  task automatic run_fabric_reset();
    model_cell_t old_even, old_odd, new_even, new_odd, counted_even, counted_odd;
    logic [31:0] old_word, new_word, current, target;
    logic [63:0] snapshot;
    int          response;
    int          chain_first = 7, chain_second = 8, chain_none = 9;
    logic [255:0] word;

    // A catch-all rule in stage 0 rule 0, one in stage 2 rule 1, and none
    word = model_word_with_rule('0, 0, catch_all(2'd1));
    load_rule_word(0, chain_first, word);
    for (int stage = 1; stage < STAGES; stage++) load_rule_word(stage, chain_first, '0);
    for (int stage = 0; stage < STAGES; stage++)
      load_rule_word(stage, chain_second, stage == 2 ? model_word_with_rule('0, 1, catch_all(2'd2))
                                                     : '0);
    for (int stage = 0; stage < STAGES; stage++) load_rule_word(stage, chain_none, '0);

    old_even = '{reserved: 7'h11, count_en: 1'b0, default_action: 2'd3, chain: 6'(chain_none)};
    old_odd  = '{reserved: 7'h22, count_en: 1'b0, default_action: 2'd0, chain: 6'(chain_first)};
    new_even = '{reserved: 7'h33, count_en: 1'b0, default_action: 2'd1, chain: 6'(chain_second)};
    new_odd  = '{reserved: 7'h44, count_en: 1'b0, default_action: 2'd2, chain: 6'(chain_none)};
    old_word = {old_odd, old_even};
    new_word = {new_odd, new_even};

    // The pair is cells (21, 20) and (21, 21), in bank 1
    pair_bank    = 1;
    pair_address = int'(model_matrix_address(21, 20));
    load_matrix_word(21, 20, old_even, old_odd);
    cell_list = '{cell_of(2, 3), cell_of(29, 30), cell_of(14, 7)};
    counted_even = '{reserved: 7'h0, count_en: 1'b1, default_action: 2'd1, chain: 6'(chain_none)};
    counted_odd  = '{reserved: 7'h0, count_en: 1'b1, default_action: 2'd2, chain: 6'(chain_first)};
    foreach (cell_list[index])
      load_matrix_word(cell_list[index] >> 5, cell_list[index] & 30, counted_even, counted_odd);
    foreach (cell_list[index]) clear_counter(cell_list[index]);
    write_config(6'h3F, 2'd0);
    pattern = PATTERN_PAIR;
    start_traffic(6'h3F);
    current = old_word;

    // Two offsets before the request edge, and nine from 0 to 12 ns after it
    for (int step = -2; step <= 8; step++) begin
      real offset = (step == -2 ? -3.0 : step == -1 ? -0.5 : 1.5 * step) * period_ns;
      bit  switched;

      // Verdicts of the last step leave before the next one starts
      cycles(40);
      target    = current == old_word ? new_word : old_word;
      pair_word = target;
      foreach (pair_switched[pipe]) pair_switched[pipe] = 0;
      pair_mode = 1;
      cycles(30);
      load_command(3'(pair_bank), 10'(pair_address), target);
      foreach (ready_low[pipe]) ready_low[pipe] = 0;

      // hresetn falls the given time after the request edge
      @(negedge hclk);
      fork
        execute(OP_MATRIX_WRITE, response);
        begin
          #(1.5 * 2.0 * period_ns + offset);
          hresetn = 1'b0;
          repeat (5) @(posedge hclk);
          #(0.3 * period_ns);
          hresetn = 1'b1;
        end
      join
      arg_known  = 0;
      data_known = 0;

      // First cycle after the reset, then CMD_EXEC once the core has finished
      reg_expect(ADDR_ID, ID_VALUE, '1);
      reg_expect(ADDR_CMD_ARG, '0, '1);
      reg_expect(ADDR_CMD_DATA, '0, '1);
      clear_flag();
      cycles(60);

      switched = pair_switched[0];
      foreach (pair_switched[pipe])
        if (pair_switched[pipe] != switched)
          fail($sformatf("pipe %0d %s the matrix word and pipe 0 %s", pipe,
                         pair_switched[pipe] ? "took" : "kept", switched ? "took" : "kept"));
      foreach (ready_low[pipe])
        if (ready_low[pipe] > 2)
          fail($sformatf("pipe %0d ready low for %0d cycles across a fabric reset", pipe,
                         ready_low[pipe]));
      if (response == RESP_OKAY && !switched)
        fail("MATRIX_WRITE answered OKAY before the fabric reset but never took effect");
      note($sformatf("hresetn %0.1f ns after the request: %s (response %0d)", offset,
                     switched ? "new word" : "old word", response));
      if (switched) begin
        current = target;
        foreach (model[pipe]) model[pipe].matrix[pair_bank][pair_address] = target;
      end
      pair_mode = 0;
    end

    drain(100);
    foreach (cell_list[index]) check_counter(cell_list[index], 0);

    // A fabric reset clears the snapshot, and a failed read leaves it clear
    read_snapshot(snapshot);
    if (snapshot == '0) fail("no count in the snapshot before the fabric reset");
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #(0.3 * period_ns);
    hresetn = 1'b1;
    arg_known  = 0;
    data_known = 0;
    read_snapshot(snapshot);
    if (snapshot !== '0) fail($sformatf("snapshot %016h after a fabric reset", snapshot));
    fork
      core_reset(80);
      begin
        cycles(6);
        load_command(3'd0, 10'(cell_list[0]), '0);
        execute(OP_COUNTER_READ, response);
        if (response != RESP_ERROR) fail("COUNTER_READ during core reset not answered with ERROR");
      end
    join
    core_reset_seen();
    foreach (model[pipe]) model[pipe].forget_counter(cell_list[0]);
    read_snapshot(snapshot);
    if (snapshot !== '0) fail($sformatf("snapshot %016h after a failed COUNTER_READ", snapshot));
  endtask

  // --------------------------------------------------------------------------

  // Four cycles low, released just after a rising edge of hclk
  task automatic fabric_reset_pulse();
    @(posedge hclk);
    #(0.3 * period_ns);
    hresetn = 1'b0;

    // Ready and OKAY after every edge that samples the reset
    repeat (4) begin
      @(posedge hclk);
      #(0.2 * period_ns);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b after an edge that samples hresetn low",
                       ahb_hreadyout, ahb_hresp));
    end
    #(0.1 * period_ns);
    hresetn = 1'b1;
    arg_known  = 0;
    data_known = 0;
  endtask

  function automatic void first_transfer(input string what, input int response);
    if (ahb.last_request_edge != 2)
      fail($sformatf("%s taken at edge %0d after hresetn rose, expected edge 2", what,
                     ahb.last_request_edge));
    if (response != RESP_OKAY)
      fail($sformatf("%s in the first cycle after a fabric reset answered %0d", what, response));
  endfunction

  task automatic run_fabric_release();
    logic [31:0] data;
    int          response;

    // CMD_DATA written and read back
    fabric_reset_pulse();
    ahb.write(ADDR_CMD_DATA, 32'hA500_0000, response);
    first_transfer("CMD_DATA write", response);
    reg_expect(ADDR_CMD_DATA, 32'hA500_0000, '1);

    // ID read
    fabric_reset_pulse();
    ahb.read(ADDR_ID, data, response);
    first_transfer("ID read", response);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h in the first cycle after a fabric reset", data));

    // CLEAR_FLAG with the core reset flag set
    core_reset(8);
    core_reset_seen();
    cycles(8);
    reg_expect(ADDR_STATUS, 32'h0000_0001, 32'h0000_0001);
    fabric_reset_pulse();
    execute(OP_CLEAR_FLAG, response);
    first_transfer("CLEAR_FLAG", response);
    status_expect(1'b0, 6'd0);
  endtask

  // --------------------------------------------------------------------------

  task automatic reload_after_bist(input int chains);
    use_small_cells();
    load_small_tables(chains);
  endtask

  task automatic enter_bist(input logic [5:0] mask);
    test_ctrl(1'b0, 1'b1, mask);
    cycles(12);
    foreach (ready_allowed[pipe]) if (mask[pipe]) ready_allowed[pipe] = 0;
    bist_active = 1;
    foreach (model[pipe]) if (mask[pipe]) model[pipe].forget_contents();
  endtask

  task automatic leave_bist();
    test_ctrl(1'b0, 1'b0, 6'd0);
    cycles(12);
    bist_active = 0;
  endtask

  // Sends each pipe the same probe of every cell and compares the verdicts.
  // The model is not consulted, because the test patterns are not given.
  task automatic probe_patterns();
    int mismatches = 0;
    stop_traffic();
    cycles(2);
    foreach (probe_seen[pipe, index]) probe_seen[pipe][index] = 0;
    foreach (probe_base[pipe]) probe_base[pipe] = seq[pipe];
    pattern = PATTERN_PROBE;
    write_config(6'h3F, 2'd0);
    start_traffic(6'h3F);
    cycles(PROBES + 50);
    drain(200);
    write_config(6'h00, 2'd0);
    pattern = PATTERN_LIST;

    for (int index = 0; index < PROBES; index++) begin
      for (int pipe = 0; pipe < PIPES; pipe++)
        if (!probe_seen[pipe][index]) begin
          fail($sformatf("no verdict for probe %0d on pipe %0d", index, pipe));
          mismatches++;
        end else if (probe_code[pipe][index] !== probe_code[0][index]) begin
          if (mismatches < 8)
            fail($sformatf("probe %0d: pipe %0d gives code and action %02h, pipe 0 %02h",
                           index, pipe, probe_code[pipe][index], probe_code[0][index]));
          mismatches++;
        end
    end
    note($sformatf("%0d probes after BIST, %0d verdicts differ from pipe 0", PROBES, mismatches));
  endtask

  task automatic run_tap_reset();
    use_small_cells();
    load_small_tables(2);
    write_config(6'h3F, 2'd1);
    foreach (vready_pct[pipe]) vready_pct[pipe] = 60;
    start_traffic(6'h3F);
    cycles(100);

    enter_bist(6'h3F);
    cycles(200);
    if (outstanding() != 0) fail("verdicts left in flight after BIST entry");
    cycles(1500);

    // TAP reset mid-pass ends BIST, and the pipes stay closed
    trst_n = 1'b0;
    #(30.0 * period_ns);
    trst_n = 1'b1;
    tap.idle(1);
    cycles(50);
    bist_active = 0;
    status_expect(1'b0, 6'd0);
    reload_after_bist(2);
    cycles(100);
    status_expect(1'b0, 6'd0);
    write_config(6'h3F, 2'd1);
    cycles(300);
    drain(300);
    check_small_counters();
  endtask

  // --------------------------------------------------------------------------

  task automatic run_bist();
    logic [35:0] status;
    int          response;

    use_small_cells();
    load_small_tables(2);
    write_config(6'h3F, 2'd2);
    start_traffic(6'h3F);
    cycles(150);

    // Every descriptor taken before entry leaves with its verdict
    enter_bist(6'h3F);
    cycles(100);
    if (outstanding() != 0) fail("verdicts left in flight after BIST entry");
    bist_status(status);
    foreach (model[pipe])
      if (status[6 * pipe] !== 1'b0) fail($sformatf("pipe %0d BIST done too early", pipe));

    // Commands are refused and reach no partition
    send_quiet(OP_COUNTER_READ, 3'd1, 10'(cell_list[0]), '0);
    send_quiet(OP_MATRIX_WRITE, 3'd0, 10'd3, 32'h0000_0040);
    send_quiet(OP_STAGE_BEAT, 3'd0, 10'd0, 32'h0);

    wait_bist_done(6'h3F, 40);
    leave_bist();

    // Enables stay clear until WRITE_CONFIG, with descriptors waiting
    cycles(200);
    status_expect(1'b0, 6'd0);

    // The six pipes ran the same pass, so their patterns decide alike
    probe_patterns();
    start_traffic(6'h3F);
    reload_after_bist(2);
    status_expect(1'b0, 6'd0);
    write_config(6'h3F, 2'd2);
    cycles(300);
    drain(100);
    check_small_counters();
  endtask

  // --------------------------------------------------------------------------

  task automatic run_bist_one_pipe();
    int          cells [2];
    logic [63:0] first_read [2];
    logic [63:0] second_read;
    logic [63:0] hits [2];
    bit          known;

    use_small_cells();
    load_small_tables(2);
    write_config(6'h3F, 2'd0);
    cells[0] = cell_of(5, 16);
    cells[1] = cell_of(17, 1);
    cell_list = '{cells[0], cells[1], cell_of(0, 0)};
    start_traffic(6'h3F);
    cycles(100);

    // Pass 1 on pipe 0 while pipes 1 to 5 keep counting
    enter_bist(6'b000001);
    traffic_on[0] = 0;
    cycles(100);
    reg_expect(ADDR_STATUS, 32'h0000_3E00, 32'h0000_3E03);
    send_quiet(OP_COUNTER_READ, 3'd1, 10'(cells[0]), '0);
    send_quiet(OP_COUNTER_READ, 3'd1, 10'(cells[1]), '0);
    wait_bist_done(6'b000001, 40);
    drain(100);

    // Pipe 0 holds the same test pattern after every pass, so a second
    // pass with no traffic gives its share of the first reading.
    foreach (cells[index]) begin
      hits[index] = '0;
      for (int pipe = 1; pipe < PIPES; pipe++)
        hits[index] = model_counter_sum(hits[index], model[pipe].counter(cells[index]));
    end
    leave_bist();
    foreach (cells[index]) begin
      send(OP_COUNTER_READ, 3'd1, 10'(cells[index]), '0, first_read[index]);
    end
    enter_bist(6'b000001);
    wait_bist_done(6'b000001, 40);
    leave_bist();
    foreach (cells[index]) begin
      send(OP_COUNTER_READ, 3'd0, 10'(cells[index]), '0, second_read);
      if (first_read[index][27:0] - second_read[27:0] !== hits[index][27:0] ||
          first_read[index][63:28] - second_read[63:28] !== hits[index][63:28])
        fail($sformatf("cell %0d: %0d frames from pipes 1 to 5 across BIST, expected %0d",
                       cells[index], 28'(first_read[index][27:0] - second_read[27:0]),
                       hits[index][27:0]));
      else
        note($sformatf("cell %0d: %0d frames from pipes 1 to 5 across BIST", cells[index],
                       hits[index][27:0]));
    end

    // Pipe 0 back in service
    reload_after_bist(2);
    write_config(6'h3F, 2'd0);
    start_traffic(6'h3F);
    cycles(200);
    drain(100);
    check_small_counters();
  endtask

  // --------------------------------------------------------------------------

  task automatic run_out_of_range();
    int     aliased = cell_of(8, 3);
    int     PIPE    = 3;
    longint taken [PIPES];

    use_small_cells();
    load_small_tables(3);
    pattern = PATTERN_OOR;
    vready_pct[PIPE] = 60;

    for (int action = 0; action < 4; action++) begin
      write_config(6'(1 << PIPE), 2'(action));
      status_expect(1'b0, 6'(1 << PIPE));
      start_traffic(6'(1 << PIPE));
      cycles(150);
      drain(200);
    end
    if (code_seen[63] == 0) fail("no out-of-range verdict seen");

    // Groups of 32 and above alias cell (8, 3) without counting on it
    check_counter(aliased, 1);
    cell_list = '{aliased};
    start_traffic(6'(1 << PIPE));
    cycles(100);
    drain(200);
    check_counter(aliased, 0);

    // Latency at the top ports with the verdict side always ready
    use_small_cells();
    pattern = PATTERN_LIST;
    vready_pct[PIPE] = 100;
    latency_check[PIPE] = 1;
    valid_pct[PIPE] = 10;
    start_traffic(6'(1 << PIPE));
    cycles(300);
    drain(100);
    latency_check[PIPE] = 0;

    // Verdict side held off until every pipe has filled its queue
    foreach (model[pipe]) begin
      valid_pct[pipe]  = 100;
      vready_pct[pipe] = 0;
      taken[pipe]      = sent[pipe];
    end
    write_config(6'h3F, 2'd0);
    start_traffic(6'h3F);
    cycles(60);

    // The partition holds 16 and each register slice two
    foreach (model[pipe]) begin
      taken[pipe] = sent[pipe] - taken[pipe];
      if (taken[pipe] < 16 || taken[pipe] > 20)
        fail($sformatf("pipe %0d took %0d descriptors with no verdict taken", pipe, taken[pipe]));
    end
    note($sformatf("%0d descriptors taken by each pipe with the verdict side held off",
                   taken[0]));
    foreach (model[pipe]) taken[pipe] = sent[pipe];
    cycles(30);
    foreach (model[pipe]) begin
      if (sent[pipe] != taken[pipe])
        fail($sformatf("pipe %0d still taking descriptors with its queue full", pipe));
      vready_pct[pipe] = 100;
    end
    cycles(100);
    foreach (vready_pct[pipe]) vready_pct[pipe] = 50;
    cycles(200);
    drain(200);
    check_small_counters();
  endtask

  // --------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] data;
    int          response;
    logic [7:0]  unmapped [$] = '{8'h1C, 8'h20, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h06, 8'h0F};

    reg_expect(ADDR_STATUS, '0, 32'h0000_3F03);

    // Read-write registers keep their fields
    reg_write(ADDR_CMD_ARG, 32'h0007_03FF);
    reg_expect(ADDR_CMD_ARG, 32'h0007_03FF, 32'h0007_03FF);
    reg_write(ADDR_CMD_ARG, 32'h0000_0000);
    reg_expect(ADDR_CMD_ARG, 32'h0000_0000, 32'h0007_03FF);
    reg_write(ADDR_CMD_DATA, 32'hDEAD_BEEF);
    reg_expect(ADDR_CMD_DATA, 32'hDEAD_BEEF, '1);
    reg_write(ADDR_CMD_DATA, 32'h2152_4110);
    reg_expect(ADDR_CMD_DATA, 32'h2152_4110, '1);

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, '1);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, '0, 32'h0000_3F03);

    // Unmapped addresses and other sizes end in ERROR with no effect
    foreach (unmapped[index]) begin
      logic [7:0] address = unmapped[index];
      ahb.write(address, 32'h1, response);
      if (response != RESP_ERROR) fail($sformatf("write to 0x%02h not answered ERROR", address));
      ahb.read(address, data, response);
      if (response != RESP_ERROR) fail($sformatf("read of 0x%02h not answered ERROR", address));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb.transfer(1'b1, ADDR_CMD_DATA, 32'h0BAD_0000 | 32'(size), 3'(size), data, response);
      if (response != RESP_ERROR) fail($sformatf("write of size %0d not answered ERROR", size));
      ahb.transfer(1'b0, ADDR_ID, '0, 3'(size), data, response);
      if (response != RESP_ERROR) fail($sformatf("read of size %0d not answered ERROR", size));
    end
    reg_expect(ADDR_CMD_DATA, 32'h2152_4110, '1);

    // Writes without a select or with IDLE or BUSY get a zero-wait OKAY and
    // no effect
    for (int kind = 0; kind < 4; kind++) begin
      ahb.transfer(1'b1, kind == 3 ? ADDR_CMD_EXEC : ADDR_CMD_DATA,
                   kind == 3 ? 32'(OP_CLEAR_FLAG) : 32'h0000_0BAD, 3'd2, data, response,
                   kind == 1 || kind == 2, kind == 1 ? 2'b00 : kind == 2 ? 2'b01 : 2'b10);
      if (response != RESP_OKAY || ahb.last_wait_cycles != 0)
        fail($sformatf("ignored transfer %0d answered %0d after %0d wait cycles", kind, response,
                       ahb.last_wait_cycles));
    end
    reg_expect(ADDR_CMD_DATA, 32'h2152_4110, '1);
    data_known = 0;
    arg_known  = 0;

    // Commands that fail and leave the tables alone
    use_small_cells();
    load_small_tables(2);
    send_quiet(3'd0, 3'd0, 10'd0, '0);
    for (int stage = STAGES; stage < 8; stage++) begin
      for (int beat = 0; beat < 8; beat++)
        send_quiet(OP_STAGE_BEAT, 3'd0, 10'(beat), 32'hFFFF_FFFF);
      send_quiet(OP_RULE_COMMIT, 3'(stage), 10'(CHAIN_ID[0]), '0);
      send_quiet(OP_RULE_COMMIT, 3'd0, 10'(CHAIN_ID[0]), '0);
    end
    for (int beat = 0; beat < 8; beat++) begin
      if (beat != 5) send_quiet(OP_STAGE_BEAT, 3'd0, 10'(beat), 32'hFFFF_FFFF);
    end
    send_quiet(OP_RULE_COMMIT, 3'd1, 10'(CHAIN_ID[1]), '0);
    send_quiet(OP_COUNTER_PRESET, 3'd0, 10'(cell_list[0]), '0);
    status_expect(1'b0, 6'd0);

    // Traffic on the unchanged tables, each pipe alone in turn
    foreach (model[pipe]) begin
      write_config(6'(1 << pipe), 2'(pipe));
      status_expect(1'b0, 6'(1 << pipe));
      start_traffic(6'(1 << pipe));
      cycles(60);
      drain(100);
    end
    check_small_counters();
  endtask

  // --------------------------------------------------------------------------

  task automatic run_tap_basic();
    logic [63:0] data_out;
    logic [3:0]  captured;
    logic [3:0]  codes [$] = '{4'b1111, 4'b0000, 4'b0010, 4'b0111, 4'b1010, 4'b1110};

    // IDCODE is selected after reset
    tap_data(32, 64'hFFFF_FFFF, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after reset %08h, expected %08h", data_out[31:0], IDCODE_VALUE));
    tap_instruction(IR_IDCODE);
    tap_data(40, 64'hA5, data_out);
    if (data_out[31:0] !== IDCODE_VALUE || data_out[39:32] !== 8'hA5)
      fail($sformatf("IDCODE scan %010h, expected a5%08h", data_out[39:0], IDCODE_VALUE));

    // Scans that stop in Pause and go on through Exit2
    tap.ir_scan(IR_IDCODE, captured, 2);
    if (captured !== IR_CAPTURE) fail($sformatf("paused instruction scan captured %b", captured));
    tap.dr_scan(40, 64'h3C, data_out, 17);
    if (data_out[31:0] !== IDCODE_VALUE || data_out[39:32] !== 8'h3C)
      fail($sformatf("paused IDCODE scan %010h, expected 3c%08h", data_out[39:0], IDCODE_VALUE));

    // BYPASS for its own code and every code without a register
    foreach (codes[index]) begin
      logic [3:0] code = codes[index];
      tap_instruction(code);
      tap_data(9, 64'h1B5, data_out);
      if (data_out[8:0] !== {8'hB5, 1'b0})
        fail($sformatf("code %b shifts %b, expected a one-bit bypass", code, data_out[8:0]));
    end

    // Lengths of the private registers
    tap_instruction(IR_BIST_STATUS);
    tap_data(44, 64'hC3, data_out);
    if (data_out[43:36] !== 8'hC3 || data_out[35:0] !== '0)
      fail($sformatf("BIST_STATUS scan %011h, expected 36 zero bits then c3", data_out[43:0]));
    tap_instruction(IR_TEST_CTRL);
    tap_data(16, 64'h005A, data_out);
    if (data_out[15:8] !== 8'h5A)
      fail($sformatf("TEST_CTRL scan %04h, expected an 8-bit register", data_out[15:0]));

    // Test-Logic-Reset selects IDCODE again
    tap_instruction(IR_BYPASS);
    tap.reset_by_tms();
    tap_data(32, '0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) fail("IDCODE not selected by Test-Logic-Reset");
    tap_instruction(IR_BYPASS);
    trst_n = 1'b0;
    #(50.0 * period_ns);
    trst_n = 1'b1;
    tap.idle(1);
    tap_data(32, '0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) fail("IDCODE not selected by trst_n");
  endtask

  // --------------------------------------------------------------------------

  realtime shift_rises [$];
  realtime shift_falls [$];

  always @(posedge shift_a_out) if (checks_on) shift_rises.push_back($realtime);
  always @(negedge shift_a_out) if (checks_on) shift_falls.push_back($realtime);

  task automatic expect_shift_quiet(input string when);
    shift_rises.delete();
    shift_falls.delete();
    cycles(100);
    if (shift_a_out !== 1'b0 || shift_rises.size() != 0)
      fail($sformatf("shift_a_out not held low %s", when));
  endtask

  task automatic expect_shift_running();
    int fall = 0;
    shift_rises.delete();
    shift_falls.delete();
    cycles(205);
    if (shift_rises.size() < 19 || shift_falls.size() < 19)
      fail($sformatf("%0d rising and %0d falling shift phase edges in 205 cycles",
                     shift_rises.size(), shift_falls.size()));
    for (int index = 1; index < shift_rises.size(); index++)
      if (shift_rises[index] - shift_rises[index - 1] > 10.01 * period_ns ||
          shift_rises[index] - shift_rises[index - 1] < 9.99 * period_ns)
        fail($sformatf("shift phase period %0.3f ns, expected ten core cycles",
                       shift_rises[index] - shift_rises[index - 1]));

    // High for five core cycles of the ten
    foreach (shift_rises[index]) begin
      while (fall < shift_falls.size() && shift_falls[fall] < shift_rises[index]) fall++;
      if (fall == shift_falls.size()) break;
      if (shift_falls[fall] - shift_rises[index] > 5.01 * period_ns ||
          shift_falls[fall] - shift_rises[index] < 4.99 * period_ns)
        fail($sformatf("shift phase high for %0.3f ns, expected five core cycles",
                       shift_falls[fall] - shift_rises[index]));
    end
  endtask

  task automatic run_shift();
    ahb.check_idle = 0;
    expect_shift_quiet("after reset");
    test_ctrl(1'b1, 1'b0, 6'd0);
    expect_shift_running();
    test_ctrl(1'b0, 1'b0, 6'd0);
    expect_shift_quiet("after scan_mode is cleared");
    test_ctrl(1'b1, 1'b0, 6'd0);
    expect_shift_running();
    tap.reset_by_tms();
    expect_shift_quiet("after Test-Logic-Reset");
    test_ctrl(1'b1, 1'b0, 6'd0);
    expect_shift_running();
    trst_n = 1'b0;
    #(50.0 * period_ns);
    trst_n = 1'b1;
    tap.idle(1);
    expect_shift_quiet("after trst_n");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  function automatic real limit_us_of(input string name);
    case (name)
      "workload":         return 60;
      "readback":         return 30;
      "core_reset":       return 40;
      "core_reset_ports": return 20;
      "fabric_reset":     return 30;
      "fabric_release":   return 10;
      "tap_reset":        return 40;
      "bist":             return 80;
      "bist_one_pipe":    return 120;
      "out_of_range":     return 30;
      "registers":        return 30;
      "tap_basic":        return 30;
      "shift":            return 30;
      default:            return 0;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload":         run_workload();
      "readback":         run_readback();
      "core_reset":       run_core_reset();
      "core_reset_ports": run_core_reset_ports();
      "fabric_reset":     run_fabric_reset();
      "fabric_release":   run_fabric_release();
      "tap_reset":        run_tap_reset();
      "bist":             run_bist();
      "bist_one_pipe":    run_bist_one_pipe();
      "out_of_range":     run_out_of_range();
      "registers":        run_registers();
      "tap_basic":        run_tap_basic();
      "shift":            run_shift();
      default: ;
    endcase
  endtask

  // +test names one test, or several separated by commas that run in turn
  // after one start-up
  initial begin
    string tests [$];
    string list  = "workload";
    int    first = 0;
    real   limit_us = 0;
    void'($value$plusargs("test=%s", list));
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        tests.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
    end
    foreach (tests[index]) begin
      if (limit_us_of(tests[index]) == 0) begin
        $display("BENCH FAIL unknown test %s", tests[index]);
        $finish;
      end
      limit_us += limit_us_of(tests[index]);
    end

    // Watchdog
    fork
      begin
        #(limit_us * 1000.0 * period_ns);
        $display("BENCH FAIL %s: watchdog after %0.0f us", test_name, limit_us);
        $finish;
      end
    join_none

    test_name = tests[0];
    start_up();
    foreach (tests[index]) begin
      test_name = tests[index];
      run_test(test_name);
    end
    drain(200);
    cycles(20);

    test_name = list;
    errors += ahb.errors;
    if (errors == 0) begin
      $display("%0t %s: %0d verdicts checked", $realtime, test_name, received.sum());
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
