// ============================================================================
// ctn_node_tb.sv
// Self-checking top-level testbench of the combining node
// ============================================================================

`timescale 1ns / 1ps

module ctn_node_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int CHILDREN         = 16;
  localparam int GROUPS           = 64;
  localparam int CHILD_CREDITS    = 25;
  localparam int RELEASE_CREDITS  = 8;
  localparam int PARENT_CREDITS   = 28;
  localparam int SHORT_CREDITS    = 8;
  localparam int PARENT_LOOP_MIN  = 25;
  localparam int REDUCE_BOUND     = 33;
  localparam int REDUCE_LATENCY   = 27;
  localparam int RELEASE_LATENCY  = 4;
  localparam int INIT_CYCLES      = 64;
  localparam int NET_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTX_DATA = 12'h004;
  localparam logic [11:0] ADDR_CTX_CMD  = 12'h008;
  localparam logic [11:0] ADDR_STATUS   = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_EN   = 12'h010;
  localparam logic [11:0] ADDR_UNUSED   = 12'h014;
  localparam logic [31:0] ID_VALUE      = 32'h43544E01;

  localparam logic [2:0] OP_ADD = 3'd0;
  localparam logic [2:0] OP_MIN = 3'd1;
  localparam logic [2:0] OP_MAX = 3'd2;
  localparam logic [2:0] OP_AND = 3'd3;
  localparam logic [2:0] OP_OR  = 3'd4;
  localparam logic [2:0] OP_XOR = 3'd5;

  localparam logic [1:0] FMT_INT32 = 2'd0;
  localparam logic [1:0] FMT_INT64 = 2'd1;
  localparam logic [1:0] FMT_FP32  = 2'd2;

  localparam logic [1:0] KIND_NORMAL    = 2'd0;
  localparam logic [1:0] KIND_DUPLICATE = 2'd1;
  localparam logic [1:0] KIND_EARLY     = 2'd2;
  localparam logic [6:0] NO_GATE        = 7'h40;

  localparam string VECTOR_FILE  = "tests/cases/reduce_vectors.hex";
  localparam int    RECORD_WORDS = 18;
  localparam int    MAX_RECORDS  = 1024;
  localparam logic [543:0] UNFILLED = {17{32'h5A5AC3C3}};

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns = 0.909;
  real    pclk_half_ns = 5.0;
  logic   clk_net = 1'b0;
  logic   pclk = 1'b0;
  int     cycle = 0;
  string  test_name;

  initial begin : net_clock
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns) clk_net = 1'b1;
      #(high_ns) clk_net = 1'b0;
    end
  end

  // The runs that exercise the clock crossings stretch pclk by 0.47 %, so
  // that its edges sweep through every phase of clk_net. A 10 ns pclk
  // against a 0.909 ns clk_net keeps almost the same phase for a whole run.
  initial begin : apb_clock
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (test_name == "errors" || test_name == "episodes" || test_name == "drift" ||
        test_name.substr(0, 4) == "reset") begin
      pclk_half_ns = 5.0235;
    end
    #3.217;
    forever begin
      #(pclk_half_ns) pclk = ~pclk;
    end
  end

  always @(posedge clk_net) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_net_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [15:0]  child_flit_valid = '0;
  logic [287:0] child_flit_data [CHILDREN];
  logic [15:0]  child_flit_credit;
  logic [15:0]  child_rel_valid;
  logic [287:0] child_rel_data [CHILDREN];
  logic         parent_flit_valid;
  logic [543:0] parent_flit_data;
  logic         parent_flit_credit = 1'b0;
  logic         parent_rel_valid = 1'b0;
  logic [287:0] parent_rel_data = '0;
  logic         parent_rel_credit;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  initial begin
    for (int k = 0; k < CHILDREN; k++) begin
      child_flit_data[k] = '0;
      drv_flit_data[k]   = '0;
    end
  end

  ctn_node dut (
    .clk_net              (clk_net),
    .pclk                 (pclk),
    .rst_net_n            (rst_net_n),
    .apb_presetn          (apb_presetn),
    .child00_flit_valid   (child_flit_valid[0]),
    .child00_flit_data    (child_flit_data[0]),
    .child00_flit_credit  (child_flit_credit[0]),
    .child00_rel_valid    (child_rel_valid[0]),
    .child00_rel_data     (child_rel_data[0]),
    .child01_flit_valid   (child_flit_valid[1]),
    .child01_flit_data    (child_flit_data[1]),
    .child01_flit_credit  (child_flit_credit[1]),
    .child01_rel_valid    (child_rel_valid[1]),
    .child01_rel_data     (child_rel_data[1]),
    .child02_flit_valid   (child_flit_valid[2]),
    .child02_flit_data    (child_flit_data[2]),
    .child02_flit_credit  (child_flit_credit[2]),
    .child02_rel_valid    (child_rel_valid[2]),
    .child02_rel_data     (child_rel_data[2]),
    .child03_flit_valid   (child_flit_valid[3]),
    .child03_flit_data    (child_flit_data[3]),
    .child03_flit_credit  (child_flit_credit[3]),
    .child03_rel_valid    (child_rel_valid[3]),
    .child03_rel_data     (child_rel_data[3]),
    .child04_flit_valid   (child_flit_valid[4]),
    .child04_flit_data    (child_flit_data[4]),
    .child04_flit_credit  (child_flit_credit[4]),
    .child04_rel_valid    (child_rel_valid[4]),
    .child04_rel_data     (child_rel_data[4]),
    .child05_flit_valid   (child_flit_valid[5]),
    .child05_flit_data    (child_flit_data[5]),
    .child05_flit_credit  (child_flit_credit[5]),
    .child05_rel_valid    (child_rel_valid[5]),
    .child05_rel_data     (child_rel_data[5]),
    .child06_flit_valid   (child_flit_valid[6]),
    .child06_flit_data    (child_flit_data[6]),
    .child06_flit_credit  (child_flit_credit[6]),
    .child06_rel_valid    (child_rel_valid[6]),
    .child06_rel_data     (child_rel_data[6]),
    .child07_flit_valid   (child_flit_valid[7]),
    .child07_flit_data    (child_flit_data[7]),
    .child07_flit_credit  (child_flit_credit[7]),
    .child07_rel_valid    (child_rel_valid[7]),
    .child07_rel_data     (child_rel_data[7]),
    .child08_flit_valid   (child_flit_valid[8]),
    .child08_flit_data    (child_flit_data[8]),
    .child08_flit_credit  (child_flit_credit[8]),
    .child08_rel_valid    (child_rel_valid[8]),
    .child08_rel_data     (child_rel_data[8]),
    .child09_flit_valid   (child_flit_valid[9]),
    .child09_flit_data    (child_flit_data[9]),
    .child09_flit_credit  (child_flit_credit[9]),
    .child09_rel_valid    (child_rel_valid[9]),
    .child09_rel_data     (child_rel_data[9]),
    .child10_flit_valid   (child_flit_valid[10]),
    .child10_flit_data    (child_flit_data[10]),
    .child10_flit_credit  (child_flit_credit[10]),
    .child10_rel_valid    (child_rel_valid[10]),
    .child10_rel_data     (child_rel_data[10]),
    .child11_flit_valid   (child_flit_valid[11]),
    .child11_flit_data    (child_flit_data[11]),
    .child11_flit_credit  (child_flit_credit[11]),
    .child11_rel_valid    (child_rel_valid[11]),
    .child11_rel_data     (child_rel_data[11]),
    .child12_flit_valid   (child_flit_valid[12]),
    .child12_flit_data    (child_flit_data[12]),
    .child12_flit_credit  (child_flit_credit[12]),
    .child12_rel_valid    (child_rel_valid[12]),
    .child12_rel_data     (child_rel_data[12]),
    .child13_flit_valid   (child_flit_valid[13]),
    .child13_flit_data    (child_flit_data[13]),
    .child13_flit_credit  (child_flit_credit[13]),
    .child13_rel_valid    (child_rel_valid[13]),
    .child13_rel_data     (child_rel_data[13]),
    .child14_flit_valid   (child_flit_valid[14]),
    .child14_flit_data    (child_flit_data[14]),
    .child14_flit_credit  (child_flit_credit[14]),
    .child14_rel_valid    (child_rel_valid[14]),
    .child14_rel_data     (child_rel_data[14]),
    .child15_flit_valid   (child_flit_valid[15]),
    .child15_flit_data    (child_flit_data[15]),
    .child15_flit_credit  (child_flit_credit[15]),
    .child15_rel_valid    (child_rel_valid[15]),
    .child15_rel_data     (child_rel_data[15]),
    .parent_flit_valid    (parent_flit_valid),
    .parent_flit_data     (parent_flit_data),
    .parent_flit_credit   (parent_flit_credit),
    .parent_rel_valid     (parent_rel_valid),
    .parent_rel_data      (parent_rel_data),
    .parent_rel_credit    (parent_rel_credit),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .apb_irq              (apb_irq),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic [287:0] data;
    logic [31:0]  not_before;
    logic [15:0]  after_release;
    logic [6:0]   gate_group;
    logic [1:0]   kind;
  } item_t;

  typedef struct packed {
    logic [287:0] data;
    logic [31:0]  sent;
  } release_t;

  // Inputs as the bench drives them. Processes at module level copy them to
  // the ports, because Verilator does not always propagate a port that a
  // class method writes.
  logic [15:0]  drv_flit_valid = '0;
  logic [287:0] drv_flit_data [CHILDREN];
  logic         drv_parent_credit = 1'b0;
  logic         drv_rel_valid = 1'b0;
  logic [287:0] drv_rel_data = '0;
  logic         drv_rst_net_n = 1'b0;
  logic         drv_presetn = 1'b0;
  logic [11:0]  drv_paddr = '0;
  logic         drv_psel = 1'b0;
  logic         drv_penable = 1'b0;
  logic         drv_pwrite = 1'b0;
  logic [31:0]  drv_pwdata = '0;

  // outputs as sampled in the middle of each cycle
  logic [15:0]  out_credit;
  logic [15:0]  out_rel_valid;
  logic [287:0] out_rel_data [CHILDREN];
  logic         out_parent_valid;
  logic [543:0] out_parent_data;
  logic         out_rel_credit;
  logic [31:0]  out_prdata;
  logic         out_pready;
  logic         out_pslverr;
  logic         out_irq;
  event         pclk_sampled;
  int           apb_reset_cycles = 0;

  // errors
  int    errors = 0;
  string first_error = "";
  int    error_kinds [string];

  // child link models
  item_t    child_queue [CHILDREN][$];
  release_t child_expect [CHILDREN][$];
  int       child_credits [CHILDREN];
  logic     child_credit_now [CHILDREN];
  logic     child_credit_prev [CHILDREN];
  int       child_received [CHILDREN];
  int       child_sent [CHILDREN];
  int       child_live_from [CHILDREN];
  int       child_open [CHILDREN][GROUPS];
  int       child_release_seen [CHILDREN][GROUPS];
  int       child_first_credit [CHILDREN];
  int       child_first_send [CHILDREN];
  logic     idle_noise = 1'b0;
  int       child_response = 2;

  // parent link model
  logic [287:0] release_queue [$];
  int           release_due [$];
  int           return_due [$];
  int           parent_pending = 0;
  int           parent_given = 0;
  int           parent_received = 0;
  int           parent_live_from = 1 << 30;
  int           parent_credit_from = 1 << 30;
  int           parent_return_delay = 1;
  int           parent_release_delay = 2;
  int           release_credits = 0;
  logic         release_credit_now = 1'b0;
  logic         release_credit_prev = 1'b0;
  int           release_received = 0;
  int           release_sent = 0;

  // reset state
  logic    net_in_reset = 1'b1;
  int      net_assert_cycle = 0;
  int      net_rise_cycle = 0;
  int      quiet_from = 7;
  int      quiet_to = 1 << 30;
  logic    monitor_on = 1'b0;
  logic    apb_monitor_on = 1'b0;

  // contributions of each open episode and the contexts as written
  logic [287:0] contrib [GROUPS][CHILDREN];
  logic [15:0]  arrived [GROUPS];
  int           group_last_send [GROUPS];
  int           send_cycle [GROUPS][CHILDREN];
  int           reduce_cycle [GROUPS];
  int           reduce_latency [GROUPS];
  logic [543:0] vector_expect [GROUPS][$];
  int           vector_index [GROUPS][$];
  logic         ctx_enable [GROUPS];
  logic [15:0]  ctx_expected [GROUPS];
  logic [2:0]   ctx_op [GROUPS];
  logic [5:0]   ctx_pgroup [GROUPS];
  int           own_of_pgroup [GROUPS];

  // statistics and expectations
  int          reductions = 0;
  int          group_reductions [GROUPS];
  int          window_count = 0;
  int          window_start = -1;
  int          window_end = -1;
  realtime     window_start_ns = 0;
  realtime     window_end_ns = 0;
  int          reduce_latency_last = 0;
  logic        exact_latency = 1'b0;
  int          release_latency_max = 0;
  logic [15:0] dup_expected = '0;
  logic        unmapped_expected = 1'b0;
  int          last_progress = 0;
  int          cycle_budget = 200000;
  event        engine_done;

  // APB master
  logic        apb_lock = 1'b0;
  logic        ctx_lock = 1'b0;
  realtime     apb_last_end = -1;
  int          apb_done_cycle = 0;
  int          command_setup_cycle = 0;
  event        apb_setup_event;

  // vectors
  logic [543:0] vector_memory [RECORD_WORDS * MAX_RECORDS];
  int           vector_count = 0;

  // background traffic
  logic        feeder_on = 1'b0;
  logic [15:0] feeder_mask = '0;
  int          feeder_first = 0;
  int          feeder_count = 0;
  int          feeder_round [CHILDREN];

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      ctx_enable[g]       = 1'b0;
      ctx_expected[g]     = '0;
      ctx_op[g]           = '0;
      ctx_pgroup[g]       = '0;
      own_of_pgroup[g]    = -1;
      arrived[g]          = '0;
      group_last_send[g]  = 0;
      reduce_cycle[g]     = -1;
      reduce_latency[g]   = -1;
      group_reductions[g] = 0;
    end
    for (int k = 0; k < CHILDREN; k++) begin
      child_credits[k]      = 0;
      child_credit_now[k]   = 1'b0;
      child_credit_prev[k]  = 1'b0;
      child_received[k]     = 0;
      child_sent[k]         = 0;
      child_live_from[k]    = 1 << 30;
      child_first_credit[k] = -1;
      child_first_send[k]   = -1;
      for (int g = 0; g < GROUPS; g++) begin
        child_open[k][g]         = 0;
        child_release_seen[k][g] = 0;
      end
    end
  end

  // ==========================================================================
  // Procedures
  // ==========================================================================

  // Every procedure is a static method of this class, so that Verilator
  // compiles it once. Module-level tasks would be inlined at every call and
  // the bench would build for many minutes.
  class bench;

    // ==========================================================================
    // Error reporting
    // ==========================================================================

    // Prints the first three errors of each kind, a kind being the message
    // without its numbers
    static function automatic void fail(input string message);
      string kind;
      int    line_end;
      errors++;
      line_end = message.len();
      for (int i = 0; i < message.len(); i++) begin
        if (message[i] == "\n") begin
          line_end = i;
          break;
        end
      end
      if (errors == 1) begin
        first_error = message.substr(0, line_end - 1);
      end
      kind = "";
      for (int i = 0; i < line_end && kind.len() < 60; i++) begin
        if (message[i] < "0" || message[i] > "9") begin
          kind = {kind, message.substr(i, i)};
        end
      end
      if (!error_kinds.exists(kind)) begin
        error_kinds[kind] = 0;
      end
      error_kinds[kind]++;
      if (error_kinds[kind] <= 3) begin
        $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
      end
    endfunction

    // ==========================================================================
    // Reference reduction
    // ==========================================================================

    // FP32 element to 64-bit fixed point at binary point bp, half to even
    static function automatic logic [63:0] fp32_fixed(input logic [31:0] x, input int bp,
                                                      output logic invalid, output logic overflow);
      int           exponent;
      int           shift;
      logic [127:0] mantissa;
      logic [127:0] magnitude;
      logic [127:0] remainder;
      logic [127:0] half;
      invalid  = 1'b0;
      overflow = 1'b0;
      exponent = int'(x[30:23]);
      if (exponent == 255) begin
        invalid = 1'b1;
        return 64'd0;
      end
      mantissa = (exponent == 0) ? {104'd0, 1'b0, x[22:0]} : {104'd0, 1'b1, x[22:0]};
      if (exponent == 0) begin
        exponent = 1;
      end
      if (mantissa == 0) begin
        return 64'd0;
      end
      shift = exponent - 150 + bp;
      if (shift >= 40) begin
        overflow = 1'b1;
        return 64'd0;
      end
      if (shift >= 0) begin
        magnitude = mantissa << shift;
      end else if (-shift >= 26) begin
        magnitude = '0;
      end else begin
        magnitude = mantissa >> (-shift);
        remainder = mantissa - (magnitude << (-shift));
        half      = 128'd1 << (-shift - 1);
        if (remainder > half || (remainder == half && magnitude[0])) begin
          magnitude = magnitude + 1;
        end
      end
      if (magnitude >= (128'd1 << 55)) begin
        overflow = 1'b1;
        return 64'd0;
      end
      return x[31] ? -magnitude[63:0] : magnitude[63:0];
    endfunction

    // Lanes and flags of one child flit, decoded by its own header
    static function automatic void convert_flit(input logic [287:0] flit, output logic [511:0] lanes,
                                                output logic invalid, output logic overflow);
      logic [2:0]  op;
      logic [1:0]  format;
      int          bp;
      logic [31:0] element;
      logic [31:0] key;
      logic        element_invalid;
      logic        element_overflow;
      op       = flit[264:262];
      format   = flit[266:265];
      bp       = int'(flit[273:267]);
      lanes    = '0;
      invalid  = 1'b0;
      overflow = 1'b0;
      for (int i = 0; i < 8; i++) begin
        element = flit[32*i +: 32];
        if (format == FMT_INT64) begin
          if (i < 4) begin
            lanes[128*i +: 64]      = flit[64*i +: 64];
            lanes[128*i + 64 +: 64] = {64{flit[64*i + 63]}};
          end
        end else if (format == FMT_FP32 && op == OP_ADD) begin
          lanes[64*i +: 64] = fp32_fixed(element, bp, element_invalid, element_overflow);
          invalid  = invalid | element_invalid;
          overflow = overflow | element_overflow;
        end else if (format == FMT_FP32 && (op == OP_MIN || op == OP_MAX)) begin
          if (element[30:23] == 8'hFF && element[22:0] != 0) begin
            invalid = 1'b1;
            key = (op == OP_MIN) ? 32'h7F800000 : 32'h807FFFFF;
          end else begin
            key = element ^ (element[31] ? 32'h7FFFFFFF : 32'h0);
          end
          lanes[64*i +: 64] = {{32{key[31]}}, key};
        end else begin
          lanes[64*i +: 64] = {{32{element[31]}}, element};
        end
      end
    endfunction

    // Expected parent flit
    static function automatic logic [543:0] reference_reduction(
        input logic [287:0] flits [CHILDREN],
        input logic [15:0]  arrived,
        input logic [15:0]  expected,
        input logic [2:0]   op,
        input logic [5:0]   parent_group);
      logic [543:0]        flit;
      logic [511:0]        lanes;
      logic [511:0]        result;
      logic signed [127:0] pair_sum [4];
      logic signed [63:0]  lane_sum [8];
      logic signed [63:0]  a;
      logic signed [63:0]  b;
      logic signed [127:0] total;
      logic [31:0]         key;
      logic                head_invalid;
      logic                head_overflow;
      logic                invalid;
      logic                overflow;
      logic                mismatch;
      logic                has;
      logic [1:0]          format;
      logic [6:0]          bp;
      logic [2:0]          head_op;
      logic [1:0]          head_format;
      logic [6:0]          head_bp;
      mismatch = |(arrived & ~expected);
      invalid  = 1'b0;
      overflow = 1'b0;
      has      = 1'b0;
      format   = '0;
      bp       = '0;
      result   = '0;
      for (int i = 0; i < 8; i++) begin
        lane_sum[i] = '0;
      end
      for (int j = 0; j < 4; j++) begin
        pair_sum[j] = '0;
      end

      // fold every arrived contribution
      for (int k = 0; k < CHILDREN; k++) begin
        if (!arrived[k]) begin
          continue;
        end
        head_op     = flits[k][264:262];
        head_format = flits[k][266:265];
        head_bp     = flits[k][273:267];
        convert_flit(flits[k], lanes, head_invalid, head_overflow);
        invalid  = invalid | head_invalid;
        overflow = overflow | head_overflow;
        if (head_op != op || head_format == 2'd3) begin
          mismatch = 1'b1;
          continue;
        end
        if (!has) begin
          has    = 1'b1;
          format = head_format;
          bp     = head_bp;
          result = lanes;
        end else begin
          if (head_format != format || (format == FMT_FP32 && head_bp != bp)) begin
            mismatch = 1'b1;
          end
          for (int i = 0; i < 8; i++) begin
            a = result[64*i +: 64];
            b = lanes[64*i +: 64];
            case (op)
              OP_MIN:  result[64*i +: 64] = (b < a) ? b : a;
              OP_MAX:  result[64*i +: 64] = (b > a) ? b : a;
              OP_AND:  result[64*i +: 64] = a & b;
              OP_OR:   result[64*i +: 64] = a | b;
              OP_XOR:  result[64*i +: 64] = a ^ b;
              default: ;
            endcase
          end
        end
        if (op == OP_ADD) begin
          for (int i = 0; i < 8; i++) begin
            lane_sum[i] = lane_sum[i] + $signed(lanes[64*i +: 64]);
          end
          for (int j = 0; j < 4; j++) begin
            pair_sum[j] = pair_sum[j] + $signed(lanes[128*j +: 128]);
          end
        end
      end

      // Integer sums are judged only without MISMATCH, because with one the
      // folded subset depends on the arrival order.
      if (op == OP_ADD && has) begin
        if (format == FMT_INT64) begin
          for (int j = 0; j < 4; j++) begin
            total = pair_sum[j];
            result[128*j +: 128] = total;
            if (!mismatch && (total > 128'sh7FFFFFFFFFFFFFFF || total < -128'sh8000000000000000)) begin
              overflow = 1'b1;
            end
          end
        end else begin
          for (int i = 0; i < 8; i++) begin
            result[64*i +: 64] = lane_sum[i];
            if (!mismatch && format == FMT_INT32 &&
                (lane_sum[i] > 64'sh7FFFFFFF || lane_sum[i] < -64'sh80000000)) begin
              overflow = 1'b1;
            end
          end
        end
      end

      // FP32 min and max back to FP32 bits
      if ((op == OP_MIN || op == OP_MAX) && format == FMT_FP32 && has) begin
        for (int i = 0; i < 8; i++) begin
          key = result[64*i +: 32];
          result[64*i +: 64] = {32'd0, key[31] ? (key ^ 32'h7FFFFFFF) : key};
        end
      end

      if (mismatch || !has) begin
        result = '0;
        format = '0;
        bp     = '0;
      end
      if (format != FMT_FP32) begin
        bp = '0;
      end
      flit          = '0;
      flit[511:0]   = result;
      flit[517:512] = parent_group;
      flit[520:518] = op;
      flit[522:521] = format;
      flit[529:523] = bp;
      flit[530]     = overflow;
      flit[531]     = invalid;
      flit[532]     = mismatch;
      flit[537:533] = 5'($countones(arrived));
      return flit;
    endfunction

    // Distance of tile k from the top logic, 0 for tiles 7 and 8
    static function automatic int distance(input int k);
      return (k < 8) ? 7 - k : k - 8;
    endfunction

    static function automatic logic child_live(input int k);
      return !net_in_reset && cycle >= child_live_from[k];
    endfunction

    static function automatic logic parent_live();
      return !net_in_reset && cycle >= parent_live_from;
    endfunction

    // Everything that a reset of clk_net takes away: flits, credits, open
    // episodes, releases and contexts.
    static function automatic void flush_net_state();
      for (int k = 0; k < CHILDREN; k++) begin
        child_queue[k].delete();
        child_expect[k].delete();
        child_credits[k]      = 0;
        child_credit_now[k]   = 1'b0;
        child_credit_prev[k]  = 1'b0;
        child_received[k]     = 0;
        child_sent[k]         = 0;
        child_first_credit[k] = -1;
        child_first_send[k]   = -1;
        for (int g = 0; g < GROUPS; g++) begin
          child_open[k][g]         = 0;
          child_release_seen[k][g] = 0;
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        arrived[g] = '0;
        vector_expect[g].delete();
        vector_index[g].delete();
        ctx_enable[g]    = 1'b0;
        ctx_expected[g]  = '0;
        own_of_pgroup[g] = -1;
      end
      release_queue.delete();
      release_due.delete();
      return_due.delete();
      parent_pending      = 0;
      parent_given        = 0;
      parent_received     = 0;
      release_credits     = 0;
      release_credit_now  = 1'b0;
      release_credit_prev = 1'b0;
      release_received    = 0;
      release_sent        = 0;
    endfunction

    // ==========================================================================
    // Monitors
    // ==========================================================================

    static task automatic check_reduction(input logic [543:0] flit);
      int           group;
      logic [543:0] expect_flit;
      logic [287:0] flits [CHILDREN];
      int           latency;
      string        source;
      group = own_of_pgroup[flit[517:512]];
      if (group < 0) begin
        fail($sformatf("reduction for parent group %0d, which no enabled group maps to", flit[517:512]));
        return;
      end
      if ((arrived[group] & ctx_expected[group]) != ctx_expected[group]) begin
        fail($sformatf("reduction of group %0d before every expected child sent (arrived %04h, expected %04h)",
                       group, arrived[group], ctx_expected[group]));
      end
      for (int k = 0; k < CHILDREN; k++) begin
        flits[k] = contrib[group][k];
      end
      expect_flit = reference_reduction(flits, arrived[group], ctx_expected[group], ctx_op[group],
                                        ctx_pgroup[group]);
      source = "bench reference";
      if (vector_expect[group].size() > 0) begin
        expect_flit = vector_expect[group].pop_front();
        source = $sformatf("vector record %0d", vector_index[group].pop_front());
      end
      if (flit !== expect_flit) begin
        fail($sformatf("reduction of group %0d differs from the %s:\n  got    %h\n  expect %h",
                       group, source, flit, expect_flit));
      end
      latency = int'(cycle - group_last_send[group]);
      reduce_latency_last   = latency;
      reduce_cycle[group]   = cycle;
      reduce_latency[group] = latency;
      if (exact_latency && latency != REDUCE_LATENCY) begin
        fail($sformatf("contention-free reduction of group %0d on the port %0d cycles after its last flit, not %0d",
                       group, latency, REDUCE_LATENCY));
      end
      arrived[group] = '0;
      group_reductions[group]++;
      reductions++;
      last_progress = cycle;
      if (cycle >= window_start && cycle < window_end) begin
        window_count++;
      end
    endtask

    static task automatic monitor_outputs();
      logic [287:0] release_data;
      logic [543:0] flit;
      int           group;
      int           latency;
      int           held;

      if (monitor_on && !net_in_reset) begin
        if ($isunknown({out_credit, out_rel_valid, out_parent_valid, out_rel_credit})) begin
          fail("control output of the clk_net side unknown after reset");
        end
      end

      // nothing leaves the node from late in reset to the end of the init pass
      if (cycle >= quiet_from && cycle <= quiet_to) begin
        if (out_credit != 0 || out_rel_valid != 0 || out_parent_valid || out_rel_credit) begin
          fail($sformatf("output active in reset or init pass (credits %04h, releases %04h, parent %0d, release credit %0d)",
                         out_credit, out_rel_valid, out_parent_valid, out_rel_credit));
        end
      end

      // child credits and releases
      for (int k = 0; k < CHILDREN; k++) begin
        child_credit_now[k] = 1'b0;
        if (!child_live(k)) begin
          continue;
        end
        if (out_credit[k]) begin
          child_credit_now[k] = 1'b1;
          child_received[k]++;
          if (child_first_credit[k] < 0) begin
            child_first_credit[k] = cycle;
          end
        end
        held = child_received[k] - child_sent[k];
        if (held > CHILD_CREDITS) begin
          fail($sformatf("child %0d holds %0d credits, more than %0d", k, held, CHILD_CREDITS));
        end
        if (out_rel_valid[k]) begin
          if ($isunknown(out_rel_data[k])) begin
            fail($sformatf("release data unknown on child %0d", k));
          end
          if (child_expect[k].size() == 0) begin
            fail($sformatf("unexpected release on child %0d: %h", k, out_rel_data[k]));
          end else begin
            release_data = child_expect[k][0].data;
            latency = int'(cycle - child_expect[k][0].sent);
            void'(child_expect[k].pop_front());
            if (out_rel_data[k] !== release_data) begin
              fail($sformatf("release on child %0d:\n  got    %h\n  expect %h", k, out_rel_data[k], release_data));
            end
            if (latency != RELEASE_LATENCY + distance(k)) begin
              fail($sformatf("release reached child %0d after %0d cycles, not %0d", k, latency,
                             RELEASE_LATENCY + distance(k)));
            end
            if (latency > release_latency_max) begin
              release_latency_max = latency;
            end
            group = int'(release_data[261:256]);
            if (child_open[k][group] > 0) begin
              child_open[k][group]--;
            end
            child_release_seen[k][group] = cycle;
            last_progress = cycle;
          end
        end
      end

      // parent flit link
      if (parent_live() && out_parent_valid) begin
        flit = out_parent_data;
        if ($isunknown(flit)) begin
          fail("parent flit data unknown");
        end
        if (parent_received >= parent_given) begin
          fail($sformatf("reduction sent without a parent credit (%0d received, %0d granted)",
                         parent_received + 1, parent_given));
        end
        parent_received++;
        return_due.push_back(cycle + parent_return_delay);
        check_reduction(flit);
        release_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        release_data[261:256] = flit[517:512];
        release_queue.push_back(release_data);
        release_due.push_back(cycle + parent_release_delay);
      end

      // parent release credits
      release_credit_now = 1'b0;
      if (parent_live() && out_rel_credit) begin
        release_credit_now = 1'b1;
        release_received++;
        if (release_received - release_sent > RELEASE_CREDITS) begin
          fail($sformatf("parent holds %0d release credits, more than %0d",
                         release_received - release_sent, RELEASE_CREDITS));
        end
      end
    endtask

    // ==========================================================================
    // Link models
    // ==========================================================================

    static function automatic void record_contribution(input int k, input logic [287:0] data);
      int group;
      group = int'(data[261:256]);
      if (arrived[group][k]) begin
        fail($sformatf("bench sent child %0d twice into one episode of group %0d", k, group));
      end
      contrib[group][k]      = data;
      arrived[group][k]      = 1'b1;
      group_last_send[group] = cycle;
      send_cycle[group][k]   = cycle;
      child_open[k][group]++;
    endfunction

    static task automatic drive_children();
      item_t item;
      int    group;
      logic  ready;
      for (int k = 0; k < CHILDREN; k++) begin
        drv_flit_valid[k] = 1'b0;
        if (idle_noise) begin
          drv_flit_data[k] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
        if (!child_live(k)) begin
          child_credits[k]     = 0;
          child_credit_prev[k] = 1'b0;
          continue;
        end
        if (child_queue[k].size() > 0) begin
          item  = child_queue[k][0];
          group = int'(item.data[261:256]);
          ready = child_credits[k] > 0 && cycle >= int'(item.not_before);
          if (item.kind == KIND_NORMAL) begin
            ready = ready && child_open[k][group] == 0 &&
                    cycle >= child_release_seen[k][group] + int'(item.after_release);
          end
          if (!item.gate_group[6]) begin
            ready = ready && child_release_seen[k][item.gate_group[5:0]] >= int'(item.not_before);
          end
          if (ready) begin
            void'(child_queue[k].pop_front());
            drv_flit_valid[k] = 1'b1;
            drv_flit_data[k]  = item.data;
            child_credits[k]--;
            child_sent[k]++;
            if (child_first_send[k] < 0) begin
              child_first_send[k] = cycle;
            end
            if (item.kind == KIND_DUPLICATE) begin
              dup_expected[k] = 1'b1;
            end else begin
              record_contribution(k, item.data);
            end
          end
        end

        // a credit seen in cycle X is usable from cycle X + child_response
        child_credits[k] = child_credits[k] + int'(child_credit_prev[k]);
        child_credit_prev[k] = child_credit_now[k];
        if (child_response == 1) begin
          child_credits[k]     = child_credits[k] + int'(child_credit_prev[k]);
          child_credit_prev[k] = 1'b0;
        end
      end
    endtask

    static task automatic drive_parent();
      logic [287:0] data;
      int           group;
      drv_parent_credit = 1'b0;
      drv_rel_valid   = 1'b0;
      if (idle_noise) begin
        drv_rel_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
      if (!parent_live()) begin
        release_credits     = 0;
        release_credit_prev = 1'b0;
        return;
      end

      // flit credits, the initial grant and then one per reduction
      while (return_due.size() > 0 && return_due[0] <= cycle) begin
        void'(return_due.pop_front());
        parent_pending++;
      end
      if (cycle >= parent_credit_from && parent_pending > 0) begin
        drv_parent_credit = 1'b1;
        parent_pending--;
        parent_given++;
      end

      // one release per reduction, within the release credits
      if (release_credits > 0 && release_queue.size() > 0 && release_due[0] <= cycle) begin
        data = release_queue.pop_front();
        void'(release_due.pop_front());
        drv_rel_valid = 1'b1;
        drv_rel_data  = data;
        release_credits--;
        release_sent++;
        group = own_of_pgroup[data[261:256]];
        if (group < 0) begin
          unmapped_expected = 1'b1;
        end else begin
          data[261:256] = 6'(group);
          for (int k = 0; k < CHILDREN; k++) begin
            child_expect[k].push_back('{data: data, sent: 32'(cycle)});
          end
        end
      end
      release_credits     = release_credits + int'(release_credit_prev);
      release_credit_prev = release_credit_now;
    endtask

    static task automatic tick(input int count);
      repeat (count) @(engine_done);
    endtask

    // ==========================================================================
    // Sampling
    // ==========================================================================

    static task automatic engine_step(input logic [15:0] credit, input logic [15:0] rel_valid,
                                      input logic [287:0] rel_data [CHILDREN], input logic parent_valid,
                                      input logic [543:0] parent_data, input logic rel_credit);
      out_credit       = credit;
      out_rel_valid    = rel_valid;
      out_parent_valid = parent_valid;
      out_parent_data  = parent_data;
      out_rel_credit   = rel_credit;
      for (int k = 0; k < CHILDREN; k++) begin
        out_rel_data[k] = rel_data[k];
      end
      monitor_outputs();
      drive_children();
      drive_parent();
    endtask

    static function automatic void apb_step(input logic presetn, input logic transfer, input logic [31:0] prdata,
                                            input logic pready, input logic pslverr, input logic irq);
      apb_reset_cycles = presetn ? 0 : apb_reset_cycles + 1;
      if (apb_reset_cycles >= 2 && {pready, pslverr, irq, prdata} !== '0) begin
        fail("APB outputs not 0 while apb_presetn is low");
      end
      out_prdata  = prdata;
      out_pready  = pready;
      out_pslverr = pslverr;
      out_irq     = irq;
      if (apb_monitor_on && presetn) begin
        if ($isunknown({irq, pready})) begin
          fail("APB control output unknown after reset");
        end
        if (transfer && pready && $isunknown({pslverr, prdata})) begin
          fail("APB read data or pslverr unknown");
        end
      end
    endfunction

    // ==========================================================================
    // APB master
    // ==========================================================================

    // One transfer. Starts on the next pclk edge unless it follows the last
    // transfer directly. done stays low when apb_presetn abandons it.
    static task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                       output logic [31:0] rdata, output logic slverr, output logic done);
      int waited;
      while (apb_lock) begin
        @(posedge pclk);
      end
      apb_lock = 1'b1;
      if ($realtime != apb_last_end) begin
        @(posedge pclk);
        #1;
      end
      drv_psel    = 1'b1;
      drv_penable = 1'b0;
      drv_pwrite  = write;
      drv_paddr   = address;
      drv_pwdata  = wdata;
      -> apb_setup_event;
      rdata  = '0;
      slverr = 1'b0;
      done   = 1'b0;
      waited = 0;
      @(posedge pclk);
      #1;
      if (drv_presetn) begin
        drv_penable = 1'b1;
        forever begin
          @(pclk_sampled);
          if (!drv_presetn) begin
            break;
          end
          if (out_pready) begin
            rdata  = out_prdata;
            slverr = out_pslverr;
            done   = 1'b1;
            break;
          end
          waited++;
          if (waited > 2000) begin
            fail($sformatf("APB transfer to %03h never completed", address));
            break;
          end
        end
        @(posedge pclk);
        apb_done_cycle = cycle;
        #1;
      end
      drv_psel     = 1'b0;
      drv_penable  = 1'b0;
      apb_last_end = $realtime;
      apb_lock     = 1'b0;
    endtask

    static task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input logic expect_error);
      logic [31:0] rdata;
      logic        slverr;
      logic        done;
      apb_transfer(1'b1, address, wdata, rdata, slverr, done);
      if (done && slverr != expect_error) begin
        fail($sformatf("APB write of %08h to %03h: pslverr %0d, expected %0d", wdata, address, slverr, expect_error));
      end
    endtask

    static task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input logic expect_error);
      logic slverr;
      logic done;
      apb_transfer(1'b0, address, '0, rdata, slverr, done);
      if (done && slverr != expect_error) begin
        fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, slverr, expect_error));
      end
    endtask

    static task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                     input string what);
      logic [31:0] rdata;
      apb_read(address, rdata, 1'b0);
      if ((rdata & mask) !== (value & mask)) begin
        fail($sformatf("%s: read %08h from %03h, expected %08h under mask %08h", what, rdata, address, value, mask));
      end
    endtask

    // ==========================================================================
    // Contexts
    // ==========================================================================

    static function automatic logic [5:0] default_pgroup(input int group);
      return 6'((group * 37 + 5) % GROUPS);
    endfunction

    static function automatic logic ctx_refused(input int group, input logic [15:0] expected, input logic [2:0] op,
                                                input logic [5:0] pgroup, input logic enable);
      return enable && (op > OP_XOR || expected == 0 ||
                        (own_of_pgroup[pgroup] >= 0 && own_of_pgroup[pgroup] != group));
    endfunction

    static function automatic void ctx_apply(input int group, input logic [15:0] expected, input logic [2:0] op,
                                             input logic [5:0] pgroup, input logic enable);
      if (ctx_enable[group] && own_of_pgroup[ctx_pgroup[group]] == group) begin
        own_of_pgroup[ctx_pgroup[group]] = -1;
      end
      ctx_enable[group]   = enable;
      ctx_expected[group] = expected;
      ctx_op[group]       = op;
      ctx_pgroup[group]   = pgroup;
      if (enable) begin
        own_of_pgroup[pgroup] = group;
      end
    endfunction

    static function automatic logic [31:0] ctx_word(input logic [15:0] expected, input logic [2:0] op,
                                                    input logic [5:0] pgroup, input logic enable);
      return {enable, 1'b0, pgroup, 5'd0, op, expected};
    endfunction

    // One context command with its refusal predicted from the bench's table.
    // completed is low when apb_presetn abandoned the command.
    static task automatic ctx_command(input int group, input logic [15:0] expected, input logic [2:0] op,
                                      input logic [5:0] pgroup, input logic enable, input logic readback,
                                      output logic completed);
      logic [31:0] rdata;
      logic        slverr;
      logic        refuse;
      while (ctx_lock) begin
        @(posedge pclk);
      end
      ctx_lock = 1'b1;
      refuse = ctx_refused(group, expected, op, pgroup, enable);
      apb_write(ADDR_CTX_DATA, ctx_word(expected, op, pgroup, enable), 1'b0);

      // The node may sweep the group with its new context, and send the
      // reduction, before the command completes on APB.
      if (!refuse) begin
        ctx_apply(group, expected, op, pgroup, enable);
      end
      apb_transfer(1'b1, ADDR_CTX_CMD, 32'(group), rdata, slverr, completed);
      if (completed) begin
        if (slverr != refuse) begin
          fail($sformatf("context command for group %0d (expected %04h, op %0d, parent %0d, enable %0d): pslverr %0d, expected %0d",
                         group, expected, op, pgroup, enable, slverr, refuse));
        end
        if (!slverr) begin
          ctx_apply(group, expected, op, pgroup, enable);
        end
        if (readback) begin
          apb_expect(ADDR_CTX_CMD, 32'h0000033F, {22'd0, 1'b0, slverr, 2'd0, 6'(group)}, "CTX_CMD after a command");
          apb_expect(ADDR_CTX_DATA, 32'hFFFFFFFF, ctx_word(expected, op, pgroup, enable), "CTX_DATA read back");
        end
      end
      ctx_lock = 1'b0;
    endtask

    static task automatic configure(input int group, input logic [15:0] expected, input logic [2:0] op,
                                    input logic [5:0] pgroup);
      logic completed;
      ctx_command(group, expected, op, pgroup, 1'b1, 1'b0, completed);
    endtask

    static task automatic disable_group(input int group);
      logic completed;
      ctx_command(group, ctx_expected[group], ctx_op[group], ctx_pgroup[group], 1'b0, 1'b0, completed);
    endtask

    // ==========================================================================
    // Traffic
    // ==========================================================================

    static function automatic logic [31:0] random_fp32();
      logic [31:0] x;
      int          pick;
      x = $urandom;
      pick = $urandom_range(0, 99);
      if (pick < 80) begin
        x[30:23] = 8'($urandom_range(100, 165));
      end else if (pick < 90) begin
        x[30:23] = 8'd0;
      end else if (pick < 94) begin
        x[30:23] = 8'hFF;
      end
      return x;
    endfunction

    static function automatic logic [255:0] random_payload(input logic [1:0] format);
      logic [255:0] payload;
      for (int i = 0; i < 8; i++) begin
        payload[32*i +: 32] = (format == FMT_FP32) ? random_fp32() : $urandom;
      end
      if (format == FMT_INT32 && $urandom_range(0, 3) == 0) begin
        for (int i = 0; i < 8; i++) begin
          payload[32*i +: 32] = 32'($signed(32'($urandom_range(0, 2000))) - 1000);
        end
      end
      return payload;
    endfunction

    static function automatic logic [287:0] make_flit(input int group, input logic [2:0] op, input logic [1:0] format,
                                                      input logic [6:0] bp, input logic [255:0] payload);
      logic [31:0] header;
      header = $urandom;
      header[5:0]   = 6'(group);
      header[8:6]   = op;
      header[10:9]  = format;
      header[17:11] = bp;
      return {header, payload};
    endfunction

    static task automatic send(input int k, input logic [287:0] data, input int not_before,
                               input int after_release, input logic [1:0] kind);
      item_t item;
      item.data          = data;
      item.not_before    = 32'(not_before);
      item.after_release = 16'(after_release);
      item.gate_group    = NO_GATE;
      item.kind          = kind;
      child_queue[k].push_back(item);
    endtask

    // As send, held back until the child has seen a release of gate after
    // the present cycle
    static task automatic send_after_release(input int k, input logic [287:0] data, input int gate);
      item_t item;
      item.data          = data;
      item.not_before    = 32'(cycle);
      item.after_release = 16'd0;
      item.gate_group    = {1'b0, 6'(gate)};
      item.kind          = KIND_NORMAL;
      child_queue[k].push_back(item);
    endtask

    // Format and binary point of one episode, shared by all its children
    static function automatic logic [1:0] episode_format(input int group, input int round, input logic mixed);
      if (!mixed) begin
        return FMT_INT32;
      end
      return 2'((group + round) % 3);
    endfunction

    // Every child in mask sends every group in groups, round after round, in
    // the same order and as fast as credits and releases allow.
    static task automatic stream(input logic [15:0] mask, input int first_group, input int group_count,
                                 input int rounds, input int start, input logic mixed);
      logic [1:0] format;
      logic [6:0] bp;
      int         group;
      logic [255:0] payload;
      for (int r = 0; r < rounds; r++) begin
        for (int i = 0; i < group_count; i++) begin
          group  = first_group + i;
          format = episode_format(group, r, mixed);
          bp     = mixed ? 7'((group * 5 + r * 3) % 48) : 7'd0;
          for (int k = 0; k < CHILDREN; k++) begin
            if (mask[k]) begin
              payload = random_payload(format);
              send(k, make_flit(group, ctx_op[group], format, bp, payload), start, 0, KIND_NORMAL);
            end
          end
        end
      end
    endtask

    // One episode of one group from the children in mask, the n-th of them
    // no earlier than start + n * spacing
    static task automatic episode(input int group, input logic [15:0] mask, input int start, input int spacing,
                                  input logic [1:0] format, input logic [6:0] bp);
      int rank;
      rank = 0;
      for (int k = 0; k < CHILDREN; k++) begin
        if (mask[k]) begin
          send(k, make_flit(group, ctx_op[group], format, bp, random_payload(format)),
               start + rank * spacing, 0, KIND_NORMAL);
          rank++;
        end
      end
    endtask

    static function automatic logic traffic_pending();
      for (int k = 0; k < CHILDREN; k++) begin
        if (child_queue[k].size() > 0 || child_expect[k].size() > 0) begin
          return 1'b1;
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (arrived[g] != 0 && (arrived[g] & ctx_expected[g]) == ctx_expected[g] && ctx_enable[g]) begin
          return 1'b1;
        end
      end
      return release_queue.size() > 0;
    endfunction

    // Waits until every queued flit is sent, reduced and released
    static task automatic drain(input int limit, input string what);
      int started;
      started = cycle;
      last_progress = cycle;
      while (traffic_pending()) begin
        tick(1);
        if (cycle - last_progress > limit) begin
          fail($sformatf("%s: no progress for %0d cycles (%s)", what, limit, pending_text()));
          for (int k = 0; k < CHILDREN; k++) begin
            child_queue[k].delete();
            child_expect[k].delete();
          end
          release_queue.delete();
          release_due.delete();
          for (int g = 0; g < GROUPS; g++) begin
            arrived[g] = '0;
            vector_expect[g].delete();
            vector_index[g].delete();
          end
          break;
        end
      end
      tick(12);
    endtask

    static function automatic string pending_text();
      string text;
      text = "";
      for (int g = 0; g < GROUPS; g++) begin
        if (arrived[g] != 0) begin
          text = {text, $sformatf(" group %0d arrived %04h expected %04h enabled %0d;", g, arrived[g],
                                  ctx_expected[g], ctx_enable[g])};
        end
      end
      for (int k = 0; k < CHILDREN; k++) begin
        if (child_queue[k].size() > 0) begin
          text = {text, $sformatf(" child %0d has %0d flits queued, head group %0d, %0d credits;", k,
                                  child_queue[k].size(), child_queue[k][0].data[261:256], child_credits[k])};
        end
      end
      return text;
    endfunction

    // After a drain every credit is back with its owner
    static task automatic check_credits(input string what);
      for (int k = 0; k < CHILDREN; k++) begin
        if (child_received[k] - child_sent[k] != CHILD_CREDITS) begin
          fail($sformatf("%s: child %0d holds %0d credits after the traffic drained, expected %0d", what, k,
                         child_received[k] - child_sent[k], CHILD_CREDITS));
        end
      end
      if (release_received - release_sent != RELEASE_CREDITS) begin
        fail($sformatf("%s: parent holds %0d release credits, expected %0d", what,
                       release_received - release_sent, RELEASE_CREDITS));
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (arrived[g] != 0) begin
          fail($sformatf("%s: group %0d left open with arrived %04h", what, g, arrived[g]));
        end
      end
    endtask

    // STATUS holds exactly the events that the bench caused
    static task automatic check_status(input string what);
      logic [31:0] expect_status;
      tick(100);
      expect_status = {1'b1, 14'd0, unmapped_expected, dup_expected};
      apb_expect(ADDR_STATUS, 32'h8001FFFF, expect_status, {what, ": STATUS"});
    endtask

    static task automatic clear_status();
      apb_write(ADDR_STATUS, 32'h0001FFFF, 1'b0);
      dup_expected      = '0;
      unmapped_expected = 1'b0;
      apb_expect(ADDR_STATUS, 32'h0001FFFF, 32'h0, "STATUS after clearing");
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    // Link models leave reset at skewed times, the parent later. The parent's
    // first flit credit is never earlier than the fourth cycle after the rise.
    static task automatic net_reset_assert();
      drv_rst_net_n        = 1'b0;
      net_in_reset     = 1'b1;
      net_assert_cycle = cycle;
      quiet_from       = cycle + 7;
      quiet_to         = 1 << 30;
      flush_net_state();
    endtask

    static task automatic net_reset_release(input int parent_skew, input int parent_credits);
      drv_rst_net_n      = 1'b1;
      net_in_reset   = 1'b0;
      net_rise_cycle = cycle;
      quiet_to       = cycle + INIT_CYCLES + 1;
      for (int k = 0; k < CHILDREN; k++) begin
        child_live_from[k] = cycle + 1 + $urandom_range(0, 3);
      end
      parent_live_from   = cycle + 1 + parent_skew;
      parent_credit_from = cycle + 4 + parent_skew;
      parent_pending     = parent_credits;
      monitor_on         = 1'b1;
    endtask

    static task automatic net_reset(input int length, input int parent_skew, input int parent_credits);
      net_reset_assert();
      tick(length);
      net_reset_release(parent_skew, parent_credits);
    endtask

    // Drives apb_presetn low for length pclk cycles; returns in the first cycle
    // after it rises, so the caller's transfer starts in that cycle.
    static task automatic apb_reset(input int length);
      @(posedge pclk);
      #1;
      apb_reset_here(length);
    endtask

    // As apb_reset, from the present time, which lies just after a pclk edge
    static task automatic apb_reset_here(input int length);
      drv_presetn = 1'b0;
      drv_psel    = 1'b0;
      drv_penable = 1'b0;
      // the master abandons its transfer and drives other values
      drv_pwdata  = ~drv_pwdata;
      drv_paddr   = ~drv_paddr;
      drv_pwrite  = ~drv_pwrite;
      dup_expected      = '0;
      unmapped_expected = 1'b0;
      repeat (length) begin
        @(posedge pclk);
      end
      #1;
      drv_presetn    = 1'b1;
      apb_monitor_on = 1'b1;
      apb_last_end   = $realtime;
    endtask

    static task automatic wait_ready();
      logic [31:0] rdata;
      int          polls;
      polls = 0;
      do begin
        apb_read(ADDR_STATUS, rdata, 1'b0);
        polls++;
      end while (!rdata[31] && polls < 100);
      if (!rdata[31]) begin
        fail("STATUS ready bit never rose after reset");
      end
    endtask

    // A reset may set STATUS bits by itself, on the clk_net side until the
    // ready bit rises and on the APB side for 8 pclk cycles. Software clears
    // them after that.
    static task automatic settle_status();
      wait_ready();
      repeat (8) begin
        @(posedge pclk);
      end
      #1;
      apb_write(ADDR_STATUS, 32'hFFFFFFFF, 1'b0);
      dup_expected      = '0;
      unmapped_expected = 1'b0;
      apb_expect(ADDR_STATUS, 32'h8001FFFF, 32'h80000000, "STATUS after a reset and a clear");
    endtask

    // Both resets at their minimum lengths, then wait for the clk_net side
    static task automatic power_on(input int parent_credits);
      fork
        begin
          tick(2);
          net_reset(NET_RESET_CYCLES, 0, parent_credits);
        end
        apb_reset(APB_RESET_CYCLES);
      join
      apb_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
      apb_expect(ADDR_CTX_DATA, 32'hFFFFFFFF, 32'h0, "CTX_DATA after reset");
      apb_expect(ADDR_CTX_CMD, 32'h000001FF, 32'h0, "CTX_CMD after reset");
      apb_expect(ADDR_IRQ_EN, 32'hFFFFFFFF, 32'h0, "IRQ_EN after reset");
      settle_status();
      for (int i = 0; i < 200 && child_received[CHILDREN - 1] < CHILD_CREDITS; i++) begin
        tick(1);
      end
      tick(4);
      for (int k = 0; k < CHILDREN; k++) begin
        if (child_received[k] != CHILD_CREDITS) begin
          fail($sformatf("child %0d received %0d initial credits, expected %0d", k, child_received[k], CHILD_CREDITS));
        end
      end
      if (release_received != RELEASE_CREDITS) begin
        fail($sformatf("parent received %0d initial release credits, expected %0d", release_received, RELEASE_CREDITS));
      end
    endtask

    static task automatic configure_range(input int first_group, input int count, input logic [15:0] expected,
                                          input logic mixed_ops);
      for (int g = first_group; g < first_group + count; g++) begin
        configure(g, expected, mixed_ops ? 3'(g % 6) : OP_ADD, default_pgroup(g));
      end
    endtask

    // ==========================================================================
    // Common test steps
    // ==========================================================================

    static task automatic wait_reductions(input int group, input int count, input int limit, input string what);
      int started;
      started = cycle;
      while (group_reductions[group] < count) begin
        tick(1);
        if (cycle - started > limit) begin
          fail($sformatf("%s: group %0d gave %0d reductions in %0d cycles, expected %0d", what, group,
                         group_reductions[group], limit, count));
          break;
        end
      end
    endtask

    static function automatic int pick_parent_credits();
      int pick;
      pick = $urandom_range(0, 3);
      return (pick == 0) ? 1 : (pick == 1) ? 2 : PARENT_CREDITS;
    endfunction

    static task automatic print_window(input string prefix);
      $display("FIGURE %sreductions_per_kcycle %0d", prefix, window_count);
      $display("FIGURE %sactivity_start_ns %0.3f", prefix, window_start_ns);
      $display("FIGURE %sactivity_end_ns %0.3f", prefix, window_end_ns);
    endtask

    static task automatic measure_window(input int start);
      window_start = start;
      window_end   = start + 1000;
      while (cycle < window_start) begin
        tick(1);
      end
      window_start_ns = $realtime;
      while (cycle < window_end) begin
        tick(1);
      end
      window_end_ns = $realtime;
    endtask

    // ==========================================================================
    // Full, quarter and idle load
    // ==========================================================================

    static task automatic test_load(input logic [15:0] mask, input string prefix);
      int     start;
      power_on(PARENT_CREDITS);
      configure_range(0, GROUPS, mask, 1'b0);
      start = cycle + 4;
      stream(mask, 0, GROUPS, 22, start, 1'b0);
      measure_window(start + 300);
      drain(2000, "load");
      check_credits("load");
      check_status("load");
      if (window_count == 0) begin
        fail("no reduction in the measurement window");
      end
      print_window(prefix);
    endtask

    static task automatic test_idle();
      int received [CHILDREN];
      power_on(PARENT_CREDITS);
      configure_range(0, GROUPS, 16'hFFFF, 1'b0);
      for (int k = 0; k < CHILDREN; k++) begin
        received[k] = child_received[k];
      end
      measure_window(cycle + 100);
      if (reductions != 0 || release_sent != 0) begin
        fail("idle node sent a reduction or got a release");
      end
      for (int k = 0; k < CHILDREN; k++) begin
        if (child_received[k] != received[k]) begin
          fail($sformatf("idle child %0d received %0d extra credits", k, child_received[k] - received[k]));
        end
      end
      check_credits("idle");
      check_status("idle");
      print_window("idle_");
    endtask

    // ==========================================================================
    // Latency
    // ==========================================================================

    static task automatic test_latency();
      int  free_latency;
      int  lone_latency;
      int  group;
      int  late_cycles [8];
      int  late;
      int  start;
      logic [1:0] format;
      power_on(PARENT_CREDITS);
      configure_range(0, GROUPS, 16'hFFFF, 1'b1);
      free_latency = 0;

      // every child in one cycle, then one child last by a few cycles
      for (int i = 0; i < 8; i++) begin
        group = i;
        if (i < 4) begin
          episode(group, 16'hFFFF, cycle + 4, 0, FMT_INT32, 7'd0);
        end else begin
          episode(group, 16'hFFFF & ~(16'h1 << (i * 5 % 16)), cycle + 4, 0, FMT_INT32, 7'd0);
          send(i * 5 % 16, make_flit(group, ctx_op[group], FMT_INT32, 7'd0, random_payload(FMT_INT32)),
               cycle + 4 + i, 0, KIND_NORMAL);
        end
        drain(500, "latency");
        if (reduce_latency_last != REDUCE_LATENCY) begin
          fail($sformatf("contention-free episode %0d: reduction %0d cycles after the last flit, not %0d", i,
                         reduce_latency_last, REDUCE_LATENCY));
        end
        if (reduce_latency_last > free_latency) begin
          free_latency = reduce_latency_last;
        end
      end
      if (free_latency > REDUCE_BOUND) begin
        fail($sformatf("contention-free reduction latency %0d cycles, bound %0d", free_latency, REDUCE_BOUND));
      end
      $display("FIGURE reduce_latency_cycles %0d", free_latency);
      $display("FIGURE release_latency_cycles %0d", release_latency_max);

      // Lone barriers, every child late in turn by up to 120 cycles. No
      // second flit waits behind the early ones, so no tile is blocked and
      // no group is swept before its late child.
      late_cycles  = '{20, 31, 32, 33, 36, 41, 64, 120};
      lone_latency = 0;
      exact_latency = 1'b1;
      for (int c = 0; c < CHILDREN; c++) begin
        for (int d = 0; d < 2; d++) begin
          group = 16 + 2 * c + d;
          late  = late_cycles[(2 * c + d) % 8];
          episode(group, 16'hFFFF & ~(16'h1 << c), cycle + 4, 0, FMT_INT32, 7'd0);
          send(c, make_flit(group, ctx_op[group], FMT_INT32, 7'd0, random_payload(FMT_INT32)), cycle + 4 + late, 0,
               KIND_NORMAL);
          drain(500, "lone barrier");
          if (reduce_latency[group] > lone_latency) begin
            lone_latency = reduce_latency[group];
          end
        end
      end

      // Every group completes on each child's request in turn. The others
      // send each group one cycle before the last child, and the groups
      // follow two cycles apart, so that no two are ready in one cycle.
      start = cycle + 4;
      for (int r = 0; r < CHILDREN; r++) begin
        for (int g = 0; g < GROUPS; g++) begin
          for (int k = 0; k < CHILDREN; k++) begin
            format = episode_format(g, r, 1'b1);
            send(k, make_flit(g, ctx_op[g], format, 7'((g + r) % 40), random_payload(format)),
                 start + 2 * (GROUPS * r + g) + ((k == (g + r) % CHILDREN) ? 1 : 0), 0, KIND_NORMAL);
          end
        end
      end
      drain(500, "last child in turn");
      exact_latency = 1'b0;
      $display("FIGURE lone_barrier_latency_cycles %0d", lone_latency);
      check_credits("latency");
      check_status("latency");
    endtask

    // ==========================================================================
    // Vectors
    // ==========================================================================

    static task automatic load_vectors();
      int           file;
      logic [543:0] control;
      logic [287:0] flits [CHILDREN];
      logic [543:0] reference_flit;
      logic [15:0]  contributing;
      logic [15:0]  expected;
      file = $fopen(VECTOR_FILE, "r");
      if (file == 0) begin
        fail({"cannot open ", VECTOR_FILE});
        return;
      end
      $fclose(file);
      for (int i = 0; i < RECORD_WORDS * MAX_RECORDS; i++) begin
        vector_memory[i] = UNFILLED;
      end
      $readmemh(VECTOR_FILE, vector_memory);
      vector_count = -1;
      for (int r = 0; r < MAX_RECORDS; r++) begin
        control = vector_memory[r * RECORD_WORDS];
        if (control == UNFILLED) begin
          fail($sformatf("vector file ends after %0d records without the sentinel", r));
          vector_count = r;
          break;
        end
        if (&control) begin
          vector_count = r;
          break;
        end
        contributing = control[15:0];
        expected     = control[31:16];
        if (expected == 0 || (contributing & expected) != expected || control[34:32] > OP_XOR) begin
          fail($sformatf("vector record %0d: control %h cannot complete", r, control[46:0]));
        end
        for (int k = 0; k < CHILDREN; k++) begin
          flits[k] = vector_memory[r * RECORD_WORDS + 1 + k][287:0];
          if (contributing[k] && flits[k][261:256] != control[46:41]) begin
            fail($sformatf("vector record %0d: child %0d flit is for group %0d, not %0d", r, k,
                           flits[k][261:256], control[46:41]));
          end
        end
        reference_flit = reference_reduction(flits, contributing, expected, control[34:32], control[40:35]);
        if (vector_memory[r * RECORD_WORDS + 17] !== reference_flit) begin
          fail($sformatf("vector record %0d disagrees with the bench reference:\n  vector %h\n  bench  %h", r,
                         vector_memory[r * RECORD_WORDS + 17], reference_flit));
        end
      end
      if (vector_count <= 0) begin
        fail("vector file holds no record");
        vector_count = 0;
      end
    endtask

    // Enqueues one record in one of two arrival orders. Children outside the
    // expected mask go first, so that the first sweep finds them. Order 0 is
    // ascending, one child per cycle. Order 1 is descending after the release
    // of the order-0 episode, and its second half comes 60 cycles later, so
    // that a tile holding the next record's flit behind the first half forces
    // a partial sweep.
    static task automatic enqueue_record(input int r, input int order, input int start);
      logic [543:0] control;
      logic [15:0]  contributing;
      logic [15:0]  expected;
      int           group;
      int           rank;
      int           half;
      int           count;
      int           k;
      control      = vector_memory[r * RECORD_WORDS];
      contributing = control[15:0];
      expected     = control[31:16];
      group        = int'(control[46:41]);
      count        = $countones(expected);
      rank = 0;
      for (int i = 0; i < CHILDREN; i++) begin
        k = (order == 0) ? i : CHILDREN - 1 - i;
        if (contributing[k] && !expected[k]) begin
          send(k, vector_memory[r * RECORD_WORDS + 1 + k][287:0], start + rank, 2 * rank, KIND_NORMAL);
          rank++;
        end
      end
      half = 0;
      for (int i = 0; i < CHILDREN; i++) begin
        k = (order == 0) ? i : CHILDREN - 1 - i;
        if (expected[k]) begin
          if (order == 0) begin
            send(k, vector_memory[r * RECORD_WORDS + 1 + k][287:0], start + rank, 0, KIND_NORMAL);
          end else begin
            send(k, vector_memory[r * RECORD_WORDS + 1 + k][287:0], 0,
                 2 * rank + ((half >= (count + 1) / 2) ? 60 : 0), KIND_NORMAL);
          end
          rank++;
          half++;
        end
      end
      vector_expect[group].push_back(vector_memory[r * RECORD_WORDS + 17]);
      vector_index[group].push_back(r);
    endtask

    static task automatic test_formats();
      int           first;
      int           last;
      logic [63:0]  used_groups;
      logic [63:0]  used_pgroups;
      logic [543:0] control;
      int           group;
      int           pgroup;
      int           holder;
      int           start;
      power_on(PARENT_CREDITS);
      load_vectors();
      first = 0;
      while (first < vector_count) begin
        // a batch of records with distinct own and parent groups
        used_groups  = '0;
        used_pgroups = '0;
        last = first;
        while (last < vector_count && last - first < 12) begin
          control = vector_memory[last * RECORD_WORDS];
          if (used_groups[control[46:41]] || used_pgroups[control[40:35]]) begin
            break;
          end
          used_groups[control[46:41]]  = 1'b1;
          used_pgroups[control[40:35]] = 1'b1;
          last++;
        end

        // contexts, freeing a parent group held by another group first
        for (int r = first; r < last; r++) begin
          control = vector_memory[r * RECORD_WORDS];
          group   = int'(control[46:41]);
          pgroup  = int'(control[40:35]);
          if (ctx_enable[group] && ctx_expected[group] == control[31:16] && ctx_op[group] == control[34:32] &&
              ctx_pgroup[group] == 6'(pgroup)) begin
            continue;
          end
          holder = own_of_pgroup[pgroup];
          if (holder >= 0 && holder != group) begin
            disable_group(holder);
          end
          configure(group, control[31:16], control[34:32], 6'(pgroup));
        end

        start = cycle + 4;
        for (int r = first; r < last; r++) begin
          enqueue_record(r, 0, start + 2 * (r - first));
        end
        for (int r = first; r < last; r++) begin
          enqueue_record(r, 1, 0);
        end
        drain(1000, $sformatf("vector records %0d to %0d", first, last - 1));
        first = last;
      end
      check_credits("formats");
      check_status("formats");
      $display("FIGURE vector_records %0d", vector_count);
    endtask

    // ==========================================================================
    // Drift, out-of-order children and head-of-line blocking
    // ==========================================================================

    static task automatic test_drift();
      int           at [CHILDREN];
      logic [1:0]   format;
      logic [6:0]   bp;
      logic [255:0] payload;
      int           order [25];
      int           behind;
      int           late;
      int           behind_latency;
      int           held_latency;
      int           start;
      int           group;
      power_on(PARENT_CREDITS);
      idle_noise     = 1'b1;
      child_response = 1;
      configure_range(0, GROUPS, 16'hFFFF, 1'b1);

      // each child starts later than the last and stalls at random
      for (int k = 0; k < CHILDREN; k++) begin
        at[k] = cycle + 4 + 9 * k;
      end
      for (int r = 0; r < 6; r++) begin
        for (int g = 0; g < GROUPS; g++) begin
          format = episode_format(g, r, 1'b1);
          bp     = 7'((g * 5 + r * 3) % 48);
          for (int k = 0; k < CHILDREN; k++) begin
            at[k] = at[k] + 1 + (($urandom_range(0, 9) == 0) ? $urandom_range(1, 12) : 0);
            payload = random_payload(format);
            send(k, make_flit(g, ctx_op[g], format, bp, payload), at[k], 0, KIND_NORMAL);
          end
        end
      end
      drain(3000, "drift");
      check_credits("drift");

      // child 5 sends group 2 then group 1, the others 1 then 2
      for (int i = 0; i < 3; i++) begin
        for (int k = 0; k < CHILDREN; k++) begin
          for (int j = 0; j < 2; j++) begin
            order[j] = (k == 5) ? 2 - j : 1 + j;
            format   = episode_format(order[j], i, 1'b1);
            send(k, make_flit(order[j], ctx_op[order[j]], format, 7'd3, random_payload(format)),
                 cycle + 2, 0, KIND_NORMAL);
          end
        end
      end
      drain(3000, "child 5 out of order");
      check_credits("out of order");

      // Blocked rule timing on every tile. Cycle 0 is the held flit on its
      // port. It is in the tile from cycle 1 or 2 and has waited 32 cycles
      // in cycle 33 or 34, so the report is registered in 34 or 35 and, as
      // for a request, the partial sweep leaves the top at E = 39 or 40.
      // The behind flit is the head of the tile from the cycle after the
      // partial sweep has passed it, so a sweep of its group folds it only
      // if it leaves the top at E + 1 or later. The others' flits in cycle
      // 35 give a sweep at 42, which completes 27 cycles after them. Flits
      // in cycle 31 give a sweep at 38, which misses the tile, and the next
      // sweep of the group can leave the top 23 to 25 cycles later, once
      // the first has cleared busy in E + 20. No other group is ready then.
      for (int c = 0; c < CHILDREN; c++) begin
        behind = 1 + 2 * ((c + 11) % CHILDREN);
        for (int i = 0; i < 2; i++) begin
          late = (i == 0) ? 31 : 35;
          blocked_case(c, behind + 1, behind, late, behind_latency, held_latency);
          if (i == 0 && (behind_latency < REDUCE_LATENCY + 23 || behind_latency > REDUCE_LATENCY + 25)) begin
            fail($sformatf("tile %0d blocked: group %0d reduced %0d cycles after the others' flits, not %0d to %0d",
                           c, behind, behind_latency, REDUCE_LATENCY + 23, REDUCE_LATENCY + 25));
          end
          if (i == 1 && behind_latency != REDUCE_LATENCY) begin
            fail($sformatf("tile %0d blocked: group %0d reduced %0d cycles after the others' flits, not %0d",
                           c, behind, behind_latency, REDUCE_LATENCY));
          end
          if (held_latency != REDUCE_LATENCY) begin
            fail($sformatf("tile %0d blocked: group %0d completed %0d cycles after its last flit, not %0d", c,
                           behind + 1, held_latency, REDUCE_LATENCY));
          end
        end
      end
      check_credits("blocked tiles");

      // One side's children fill their credits with groups that the other
      // side sends 600 cycles later, so that their tiles pass one flit per
      // partial sweep. Duplicates sent then wait in the ingress buffer
      // behind a held flit, in one entry and then in the other.
      for (int side = 0; side < 2; side++) begin
        start = cycle + 4;
        for (int k = 0; k < CHILDREN; k++) begin
          group = 24;
          for (int i = 0; i < 38; i++) begin
            if (k / 8 != side) begin
              if (i < 34) begin
                send(k, make_flit(24 + i, ctx_op[24 + i], FMT_INT32, 7'd0, random_payload(FMT_INT32)), start + 600, 0,
                     KIND_NORMAL);
              end
            end else if (i == 28 || i == 31 || i == 33 || i == 36) begin
              send(k, make_flit(24 + i % 4, ctx_op[24 + i % 4], FMT_INT32, 7'd0, random_payload(FMT_INT32)), start,
                   0, KIND_DUPLICATE);
            end else begin
              send(k, make_flit(group, ctx_op[group], FMT_INT32, 7'd0, random_payload(FMT_INT32)), start, 0,
                   KIND_NORMAL);
              group++;
            end
          end
        end
        drain(1000, "duplicates held in the ingress buffer");
        check_credits("duplicates held in the ingress buffer");
      end

      // child 5 sends group 25 and then 1 to 24, the others 1 to 25
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < CHILDREN; k++) begin
          for (int j = 0; j < 25; j++) begin
            order[j] = (k == 5) ? ((j == 0) ? 25 : j) : j + 1;
            format   = episode_format(order[j], i, 1'b1);
            send(k, make_flit(order[j], ctx_op[order[j]], format, 7'd9, random_payload(format)),
                 cycle + 2, 0, KIND_NORMAL);
          end
        end
        drain(3000, "group 25 first at child 5");
      end
      check_credits("head of line");
      check_status("drift");
    endtask

    // held_child sends group held and then group behind. The other children
    // send behind late cycles after that first flit, and held only once
    // they have received the release of behind. The tile of held_child is
    // blocked, and the partial sweep of held lets behind reach its head.
    static task automatic blocked_case(input int held_child, input int held, input int behind, input int late,
                                       output int behind_latency, output int held_latency);
      int start;
      int count;
      start = cycle + 4;
      count = group_reductions[held];
      send(held_child, make_flit(held, ctx_op[held], FMT_INT32, 7'd0, random_payload(FMT_INT32)), start, 0,
           KIND_NORMAL);
      send(held_child, make_flit(behind, ctx_op[behind], FMT_INT32, 7'd0, random_payload(FMT_INT32)), start + 1, 0,
           KIND_NORMAL);
      for (int k = 0; k < CHILDREN; k++) begin
        if (k != held_child) begin
          send(k, make_flit(behind, ctx_op[behind], FMT_INT32, 7'd0, random_payload(FMT_INT32)), start + late, 0,
               KIND_NORMAL);
          send_after_release(k, make_flit(held, ctx_op[held], FMT_INT32, 7'd0, random_payload(FMT_INT32)), behind);
        end
      end
      wait_reductions(held, count + 1, 1000, "blocked tile");
      if (send_cycle[held][held_child] != start || group_last_send[behind] != start + late) begin
        fail($sformatf("blocked tile %0d: bench sent in cycles %0d and %0d, not %0d and %0d", held_child,
                       send_cycle[held][held_child], group_last_send[behind], start, start + late));
      end
      behind_latency = reduce_latency[behind];
      held_latency   = reduce_latency[held];
      drain(500, "blocked tile");
    endtask

    // ==========================================================================
    // Protocol errors, refusals and parent credits
    // ==========================================================================

    static function automatic logic [255:0] small_payload();
      logic [255:0] payload;
      for (int i = 0; i < 8; i++) begin
        payload[32*i +: 32] = 32'($urandom_range(0, 2000)) - 32'd1000;
      end
      return payload;
    endfunction

    // One mismatch case, once ascending and once descending
    static task automatic mismatch_case(input int group, input int odd_child, input logic [2:0] odd_op,
                                        input logic [1:0] odd_format, input logic [6:0] odd_bp,
                                        input logic [1:0] format, input logic [6:0] bp);
      logic [255:0] payload;
      int           k;
      for (int order = 0; order < 2; order++) begin
        for (int i = 0; i < CHILDREN; i++) begin
          k = (order == 0) ? i : CHILDREN - 1 - i;
          if (!ctx_expected[group][k] && k != odd_child) begin
            continue;
          end
          payload = (format == FMT_FP32 && k != odd_child) ? random_payload(FMT_FP32) : small_payload();
          if (k == odd_child) begin
            send(k, make_flit(group, odd_op, odd_format, odd_bp, payload), cycle + 2, 0, KIND_NORMAL);
          end else begin
            send(k, make_flit(group, ctx_op[group], format, bp, payload), cycle + 8 + 2 * i, 2 * i, KIND_NORMAL);
          end
        end
      end
      drain(1000, $sformatf("mismatch case of group %0d", group));
    endtask

    // A stored partial result meets a sweep of another op. Child a sends
    // group and then behind, a group of a alone, so that a's tile is
    // blocked and group is swept partially: a's contribution is stored
    // under first_op. A context command then gives group second_op, with
    // the same expected mask and parent group. With second_partial, child b
    // does the same under second_op with behind + 1, so that a stored
    // partial is swept again under another op. A last command gives group
    // final_op, and child c completes it. The reference flags every
    // contribution whose op is not the op of the completing sweep.
    static task automatic stored_op_case(input int group, input int behind, input logic [2:0] first_op,
                                         input logic [2:0] second_op, input logic [2:0] final_op,
                                         input logic [1:0] format, input int a, input int b, input int c,
                                         input logic second_partial, input logic [255:0] a_payload,
                                         input logic [255:0] c_payload);
      logic [15:0] mask;
      logic [6:0]  bp;
      int          count;
      bp   = (format == FMT_FP32) ? 7'd8 : 7'd0;
      mask = (16'd1 << a) | (16'd1 << c);
      if (second_partial) begin
        mask = mask | (16'd1 << b);
      end
      configure(group, mask, first_op, default_pgroup(group));
      configure(behind, 16'd1 << a, OP_OR, default_pgroup(behind));
      configure(behind + 1, 16'd1 << b, OP_AND, default_pgroup(behind + 1));
      count = group_reductions[behind];
      send(a, make_flit(group, first_op, format, bp, a_payload), cycle + 2, 0, KIND_NORMAL);
      send(a, make_flit(behind, OP_OR, FMT_INT32, 7'd0, small_payload()), cycle + 3, 0, KIND_NORMAL);
      wait_reductions(behind, count + 1, 500, $sformatf("stored op case of group %0d, first partial", group));
      configure(group, mask, second_op, default_pgroup(group));
      if (second_partial) begin
        count = group_reductions[behind + 1];
        send(b, make_flit(group, second_op, format, bp,
                          (format == FMT_FP32) ? random_payload(FMT_FP32) : small_payload()),
             cycle + 2, 0, KIND_NORMAL);
        send(b, make_flit(behind + 1, OP_AND, FMT_INT32, 7'd0, small_payload()), cycle + 3, 0, KIND_NORMAL);
        wait_reductions(behind + 1, count + 1, 500,
                        $sformatf("stored op case of group %0d, second partial", group));
      end
      if (final_op != second_op) begin
        configure(group, mask, final_op, default_pgroup(group));
      end
      count = group_reductions[group];
      send(c, make_flit(group, final_op, format, bp, c_payload), cycle + 2, 0, KIND_NORMAL);
      wait_reductions(group, count + 1, 500, $sformatf("stored op case of group %0d, completion", group));
      drain(500, $sformatf("stored op case of group %0d", group));
    endtask

    // Every child sends group, and the children in mask send one or two
    // duplicates of it between 1 and 19 cycles later, before it can
    // complete. A round takes three or four flits of a child, so the
    // duplicates fall into both ingress entries over the rounds. Even
    // rounds also drop releases as unmapped. A clean episode of the group
    // follows.
    static task automatic duplicate_round(input int group, input logic [15:0] mask, input int round);
      logic [287:0] data;
      int           at;
      int           offset;
      int           dropped;
      at = cycle + 4 + $urandom_range(0, 15);
      for (int k = 0; k < CHILDREN; k++) begin
        send(k, make_flit(group, ctx_op[group], FMT_INT32, 7'd0, random_payload(FMT_INT32)), at, 0, KIND_NORMAL);
        if (!mask[k]) begin
          continue;
        end
        offset = 1 + (k * 7 + round * 5) % 16;
        send(k, make_flit(group, ctx_op[group], FMT_INT32, 7'd0, random_payload(FMT_INT32)), at + offset, 0,
             KIND_DUPLICATE);
        if ((k + round / 2) % 2 == 1) begin
          send(k, make_flit(group, ctx_op[group], FMT_INT32, 7'd0, random_payload(FMT_INT32)),
               at + offset + 1 + (k + round) % 3, 0, KIND_DUPLICATE);
        end
      end
      if (round % 2 == 0) begin
        dropped = 0;
        for (int p = 0; p < GROUPS && dropped < 1 + round % 4; p++) begin
          if (own_of_pgroup[p] < 0) begin
            data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            data[261:256] = 6'(p);
            release_queue.push_back(data);
            release_due.push_back(at + round + dropped);
            dropped++;
          end
        end
      end
      drain(1000, $sformatf("duplicate round %0d", round));
      check_status($sformatf("duplicate round %0d", round));
      clear_status();
      episode(group, 16'hFFFF, cycle + 2, 0, FMT_INT32, 7'd0);
      drain(1000, $sformatf("clean episode after duplicate round %0d", round));
      check_status($sformatf("clean episode after duplicate round %0d", round));
    endtask

    static task automatic test_errors();
      logic [31:0]  rdata;
      logic [287:0] data;
      int           previous;
      int           free_pgroup;
      logic         completed;
      power_on(0);
      idle_noise = 1'b1;
      configure_range(0, 24, 16'hFFFF, 1'b1);

      // nothing leaves the node before the parent grants a credit
      for (int g = 0; g < 8; g++) begin
        episode(g, 16'hFFFF, cycle + 2, 0, FMT_INT32, 7'd0);
      end
      tick(400);
      if (reductions != 0) begin
        fail("reductions left the node before the parent granted a credit");
      end
      parent_pending = parent_pending + SHORT_CREDITS;
      wait_reductions(7, 1, 400, "after the first parent credits");

      // Short parent credits. Each credit carries one reduction per loop, of
      // PARENT_LOOP_MIN cycles at least and PARENT_CREDITS at most, because
      // that many credits keep one reduction per cycle. The bounds allow for
      // the credits in flight at each end of the window.
      stream(16'hFFFF, 0, 24, 12, cycle + 2, 1'b1);
      window_count = 0;
      window_start = cycle + 100;
      window_end   = window_start + 500;
      drain(3000, "short parent credits");
      $display("FIGURE short_credit_reductions_per_kcycle %0d", window_count * 1000 / (window_end - window_start));
      if (window_count > SHORT_CREDITS * (window_end - window_start) / PARENT_LOOP_MIN + SHORT_CREDITS) begin
        fail($sformatf("%0d reductions in %0d cycles on %0d parent credits, more than one per credit every %0d cycles",
                       window_count, window_end - window_start, SHORT_CREDITS, PARENT_LOOP_MIN));
      end
      if (window_count < SHORT_CREDITS * (window_end - window_start) / PARENT_CREDITS - SHORT_CREDITS) begin
        fail($sformatf("%0d reductions in %0d cycles on %0d parent credits, fewer than one per credit every %0d cycles",
                       window_count, window_end - window_start, SHORT_CREDITS, PARENT_CREDITS));
      end
      check_credits("short parent credits");
      parent_pending = parent_pending + (PARENT_CREDITS - SHORT_CREDITS);

      // duplicate in mid-traffic, then a clean episode of that group
      stream(16'hFFFF, 0, 8, 4, cycle + 2, 1'b1);
      send(3, make_flit(8, ctx_op[8], FMT_INT32, 7'd0, random_payload(FMT_INT32)), cycle + 2, 0, KIND_NORMAL);
      send(3, make_flit(8, ctx_op[8], FMT_INT32, 7'd0, random_payload(FMT_INT32)), cycle + 2, 0, KIND_DUPLICATE);
      episode(8, 16'hFFFF & ~16'h0008, cycle + 100, 1, FMT_INT32, 7'd0);
      drain(1000, "duplicate");
      check_credits("duplicate");
      apb_write(ADDR_IRQ_EN, 32'h00000008, 1'b0);
      apb_expect(ADDR_IRQ_EN, 32'h0001FFFF, 32'h00000008, "IRQ_EN read back");
      check_status("duplicate");
      @(pclk_sampled);
      if (out_irq !== 1'b1) begin
        fail("apb_irq low with STATUS[3] and IRQ_EN[3] set");
      end
      apb_write(ADDR_STATUS, 32'h00000008, 1'b0);
      dup_expected[3] = 1'b0;
      apb_expect(ADDR_STATUS, 32'h0001FFFF, 32'h0, "STATUS after clearing the duplicate");
      @(pclk_sampled);
      if (out_irq !== 1'b0) begin
        fail("apb_irq high after STATUS was cleared");
      end
      episode(8, 16'hFFFF, cycle + 2, 0, FMT_INT32, 7'd0);
      drain(1000, "clean episode after a duplicate");
      check_status("clean episode after a duplicate");

      // Duplicates on every child, spread over the event tick and pclk
      configure(24, 16'hFFFF, OP_ADD, default_pgroup(24));
      configure(25, 16'hFFFF, OP_XOR, default_pgroup(25));
      for (int r = 0; r < 8; r++) begin
        duplicate_round(24 + r % 2, (r % 2 == 0) ? 16'hFFFF : ((r % 4 == 1) ? 16'h5555 : 16'hAAAA), r);
      end
      check_credits("duplicates on every child");

      // mismatched op, format, binary point, reserved format, and a child
      // outside the expected mask
      configure(30, 16'hFFFF, OP_ADD, default_pgroup(30));
      configure(31, 16'hFFFF, OP_ADD, default_pgroup(31));
      configure(32, 16'hFFFF, OP_ADD, default_pgroup(32));
      configure(33, 16'hFFFF, OP_MIN, default_pgroup(33));
      configure(34, 16'h00FF, OP_ADD, default_pgroup(34));
      configure(35, 16'hFFFF, OP_MAX, default_pgroup(35));
      mismatch_case(30, 6, OP_MAX, FMT_INT32, 7'd0, FMT_INT32, 7'd0);
      mismatch_case(31, 2, OP_ADD, FMT_INT64, 7'd0, FMT_INT32, 7'd0);
      mismatch_case(32, 12, OP_ADD, FMT_FP32, 7'd10, FMT_FP32, 7'd8);
      mismatch_case(33, 1, OP_MIN, 2'd3, 7'd0, FMT_INT32, 7'd0);
      mismatch_case(34, 12, OP_ADD, FMT_INT32, 7'd0, FMT_INT32, 7'd0);
      mismatch_case(35, 9, OP_MAX, FMT_INT32, 7'd0, FMT_FP32, 7'd0);
      check_credits("mismatch");

      // A stored partial result under one op and a completing sweep under
      // another: MISMATCH, whether the op changed once or twice, with a
      // second partial sweep under the new op or without. An op changed and
      // changed back before the completing sweep is no mismatch.
      stored_op_case(44, 45, OP_MIN, OP_ADD, OP_ADD, FMT_INT32, 4, 9, 13, 1'b0,
                     {32'd1007, 32'd1006, 32'd1005, 32'd1004, 32'd1003, 32'd1002, 32'd1001, 32'd1000},
                     fill_payload(32'd5));
      stored_op_case(47, 48, OP_MAX, OP_MIN, OP_MIN, FMT_FP32, 0, 15, 7, 1'b1,
                     random_payload(FMT_FP32), random_payload(FMT_FP32));
      stored_op_case(50, 51, OP_XOR, OP_AND, OP_AND, FMT_INT64, 11, 2, 8, 1'b1, small_payload(), small_payload());
      stored_op_case(53, 54, OP_ADD, OP_MAX, OP_OR, FMT_INT32, 6, 10, 3, 1'b1, small_payload(), small_payload());
      stored_op_case(56, 57, OP_MIN, OP_ADD, OP_MIN, FMT_INT32, 5, 12, 14, 1'b0, small_payload(), small_payload());
      check_credits("stored op");

      // an unmapped release is dropped, flagged and its credit returned
      apb_write(ADDR_IRQ_EN, 32'h00010000, 1'b0);
      free_pgroup = -1;
      for (int p = 0; p < GROUPS; p++) begin
        if (own_of_pgroup[p] < 0) begin
          free_pgroup = p;
        end
      end
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      data[261:256] = 6'(free_pgroup);
      release_queue.push_back(data);
      release_due.push_back(cycle);
      drain(200, "unmapped release");
      check_status("unmapped release");
      @(pclk_sampled);
      if (out_irq !== 1'b1) begin
        fail("apb_irq low with STATUS[16] and IRQ_EN[16] set");
      end
      clear_status();
      @(pclk_sampled);
      if (out_irq !== 1'b0) begin
        fail("apb_irq high after STATUS[16] was cleared");
      end

      // refused commands change nothing
      ctx_command(36, 16'hFFFF, OP_ADD, ctx_pgroup[0], 1'b1, 1'b1, completed);
      ctx_command(36, 16'hFFFF, 3'd6, default_pgroup(36), 1'b1, 1'b1, completed);
      ctx_command(36, 16'hFFFF, 3'd7, default_pgroup(36), 1'b1, 1'b1, completed);
      ctx_command(36, 16'h0000, OP_ADD, default_pgroup(36), 1'b1, 1'b1, completed);
      ctx_command(36, 16'h0000, 3'd7, ctx_pgroup[0], 1'b0, 1'b1, completed);
      episode(0, 16'hFFFF, cycle + 2, 0, FMT_INT32, 7'd0);
      drain(1000, "group 0 after refused commands");

      // disabling a group frees its parent group, which another group takes
      previous = int'(ctx_pgroup[21]);
      disable_group(21);
      data[261:256] = 6'(previous);
      release_queue.push_back(data);
      release_due.push_back(cycle);
      drain(200, "release of a disabled group");
      check_status("release of a disabled group");
      clear_status();
      configure(36, 16'h0F0F, OP_OR, 6'(previous));
      configure(21, 16'hFFFF, OP_XOR, default_pgroup(36));
      episode(36, 16'h0F0F, cycle + 2, 1, FMT_INT64, 7'd0);
      episode(21, 16'hFFFF, cycle + 2, 1, FMT_INT32, 7'd0);
      drain(1000, "groups 21 and 36 with exchanged parent groups");

      // unused addresses
      apb_read(ADDR_UNUSED, rdata, 1'b1);
      if (rdata !== 32'h0) begin
        fail($sformatf("unused address read %08h, expected 0", rdata));
      end
      apb_read(12'hFFC, rdata, 1'b1);
      if (rdata !== 32'h0) begin
        fail($sformatf("address FFC read %08h, expected 0", rdata));
      end
      apb_write(ADDR_UNUSED, 32'hFFFFFFFF, 1'b1);
      apb_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write to an unused address");
      apb_write(ADDR_ID, 32'h12345678, 1'b0);
      apb_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write to it");
      apb_expect(ADDR_ID | 12'h003, 32'hFFFFFFFF, ID_VALUE, "ID with apb_paddr[1:0] set");
      apb_write(ADDR_IRQ_EN | 12'h002, 32'hFFFFFFFF, 1'b0);
      apb_expect(ADDR_IRQ_EN, 32'hFFFFFFFF, 32'h0001FFFF, "IRQ_EN written with apb_paddr[1:0] set");
      apb_write(ADDR_IRQ_EN, 32'h0, 1'b0);

      drain(1000, "errors");
      check_credits("errors");
      check_status("errors");
    endtask

    // ==========================================================================
    // Episodes of one group
    // ==========================================================================

    static function automatic logic [255:0] fill_payload(input logic [31:0] value);
      return {8{value}};
    endfunction

    static function automatic logic [255:0] fp32_edge_payload(input int k);
      logic [31:0] edges [12];
      logic [255:0] payload;
      edges = '{32'h00000000, 32'h80000000, 32'h7F800000, 32'hFF800000, 32'h7FC00001, 32'h3F800000,
                32'hBF800000, 32'h7F7FFFFF, 32'hFF7FFFFF, 32'h00000001, 32'h80000001, 32'h4B7FFFFF};
      for (int i = 0; i < 8; i++) begin
        payload[32*i +: 32] = edges[(k * 3 + i * 5) % 12];
      end
      return payload;
    endfunction

    static task automatic test_episodes();
      int           at;
      int           count;
      logic [255:0] payload;
      logic [2:0]   ops [6];
      logic [1:0]   formats [6];
      power_on(PARENT_CREDITS);
      idle_noise     = 1'b1;
      child_response = 1;
      configure_range(0, 24, 16'hFFFF, 1'b1);

      // back-to-back episodes of ones, which never reuse the stored partial
      configure(5, 16'hFFFF, OP_ADD, default_pgroup(5));
      for (int e = 0; e < 6; e++) begin
        for (int k = 0; k < CHILDREN; k++) begin
          send(k, make_flit(5, OP_ADD, FMT_INT32, 7'd0, fill_payload(32'd1)), 0, 0, KIND_NORMAL);
        end
      end
      drain(1000, "back-to-back episodes");

      // half the children early with a second flit behind, so that a partial
      // sweep folds them, then the rest
      ops     = '{OP_ADD, OP_ADD, OP_ADD, OP_MIN, OP_MAX, OP_XOR};
      formats = '{FMT_INT32, FMT_INT64, FMT_FP32, FMT_FP32, FMT_INT64, FMT_INT32};
      for (int v = 0; v < 6; v++) begin
        configure(6, 16'hFFFF, ops[v], default_pgroup(6));
        configure(7, 16'hFFFF, OP_ADD, default_pgroup(7));
        at = cycle + 2;
        for (int k = 0; k < CHILDREN; k++) begin
          send(k, make_flit(6, ops[v], formats[v], 7'd12, random_payload(formats[v])),
               at + ((k < 8) ? 0 : 70), 0, KIND_NORMAL);
          send(k, make_flit(7, OP_ADD, FMT_INT32, 7'd0, random_payload(FMT_INT32)),
               at + ((k < 8) ? 1 : 71), 0, KIND_NORMAL);
        end
        drain(1000, "partial sweep then completion");
      end

      // a flit sent in the first cycle after the completion notice has passed
      // its tile, before the release, opens the next episode
      configure(10, 16'hFFFF, OP_ADD, default_pgroup(10));
      for (int e = 0; e < 2; e++) begin
        count = group_reductions[10];
        episode(10, 16'hFFFF, cycle + 2, 0, FMT_INT32, 7'd0);
        wait_reductions(10, count + 1, 500, "first episode before an early flit");
        for (int k = 0; k < CHILDREN; k++) begin
          send(k, make_flit(10, OP_ADD, FMT_INT32, 7'd0, random_payload(FMT_INT32)), cycle + 2 + distance(k), 0,
               KIND_EARLY);
        end
        drain(1000, "episode opened after the notice");
      end
      check_status("early flits");

      // format and binary point change from episode to episode
      configure(4, 16'hFFFF, OP_ADD, default_pgroup(4));
      for (int k = 0; k < CHILDREN; k++) begin
        send(k, make_flit(4, OP_ADD, FMT_FP32, 7'd20, random_payload(FMT_FP32)), 0, 0, KIND_NORMAL);
        send(k, make_flit(4, OP_ADD, FMT_FP32, 7'd30, random_payload(FMT_FP32)), 0, 0, KIND_NORMAL);
        send(k, make_flit(4, OP_ADD, FMT_INT32, 7'd0, random_payload(FMT_INT32)), 0, 0, KIND_NORMAL);
        send(k, make_flit(4, OP_ADD, FMT_INT64, 7'd0, random_payload(FMT_INT64)), 0, 0, KIND_NORMAL);
        send(k, make_flit(4, OP_ADD, FMT_FP32, 7'd0, fp32_edge_payload(k)), 0, 0, KIND_NORMAL);
      end
      drain(1000, "format changes");

      // min, max and bitwise ops of known values, INT32 and FP32 edge values
      for (int op = 1; op < 6; op++) begin
        configure(11, 16'hFFFF, 3'(op), default_pgroup(11));
        for (int k = 0; k < CHILDREN; k++) begin
          send(k, make_flit(11, 3'(op), FMT_INT32, 7'd0, fill_payload(32'(5 + k))), 0, 0, KIND_NORMAL);
          send(k, make_flit(11, 3'(op), FMT_FP32, 7'd0, fp32_edge_payload(k)), 0, 0, KIND_NORMAL);
        end
        drain(1000, "min, max and bitwise ops");
      end

      // INT64 sums across the lane boundary
      configure(12, 16'h0003, OP_ADD, default_pgroup(12));
      for (int k = 0; k < 2; k++) begin
        send(k, make_flit(12, OP_ADD, FMT_INT64, 7'd0, {4{64'hFFFFFFFFFFFFFFFF}}), 0, 0, KIND_NORMAL);
        send(k, make_flit(12, OP_ADD, FMT_INT64, 7'd0,
                          (k == 0) ? {4{64'h7FFFFFFFFFFFFFFF}} : {4{64'h0000000000000001}}), 0, 0, KIND_NORMAL);
        send(k, make_flit(12, OP_ADD, FMT_INT64, 7'd0,
                          (k == 0) ? {4{64'hFFFFFFFFFFFFFFFF}} : {4{64'h0000000000000001}}), 0, 0, KIND_NORMAL);
        send(k, make_flit(12, OP_ADD, FMT_INT64, 7'd0, {4{64'h8000000000000000}}), 0, 0, KIND_NORMAL);
      end
      drain(1000, "INT64 sums");

      // FP32 magnitudes just below and at 2^55
      configure(13, 16'hFFFF, OP_ADD, default_pgroup(13));
      for (int k = 0; k < CHILDREN; k++) begin
        payload = {32'h4B7FFFFF, 32'hCB7FFFFF, 32'h4B000000, 32'h4B7FFFFF,
                   32'h4AFFFFFF, 32'hCB000001, 32'h4B7FFFFF, 32'h3F000000};
        send(k, make_flit(13, OP_ADD, FMT_FP32, 7'd30, payload), 0, 0, KIND_NORMAL);
        send(k, make_flit(13, OP_ADD, FMT_FP32, 7'd31, payload), 0, 0, KIND_NORMAL);
        send(k, make_flit(13, OP_ADD, FMT_FP32, 7'd127, fill_payload(32'h00000001)), 0, 0, KIND_NORMAL);
      end
      drain(1000, "FP32 range");

      // requests received before a context command count under the new context
      configure(14, 16'h00FF, OP_ADD, default_pgroup(14));
      count = group_reductions[14];
      episode(14, 16'h000F, cycle + 2, 1, FMT_INT64, 7'd0);
      tick(120);
      if (group_reductions[14] != count) begin
        fail("group 14 reduced before every expected child sent");
      end
      configure(14, 16'h000F, OP_ADD, default_pgroup(14));
      drain(1000, "expected mask narrowed during an episode");

      // identical context rewrites while the groups run
      fork
        begin
          stream(16'hFFFF, 16, 8, 24, cycle + 2, 1'b1);
          drain(2000, "rewrites during traffic");
        end
        begin
          for (int i = 0; i < 16; i++) begin
            configure(16 + i % 8, ctx_expected[16 + i % 8], ctx_op[16 + i % 8], ctx_pgroup[16 + i % 8]);
          end
        end
      join
      check_credits("episodes");
      check_status("episodes");
    endtask

    // ==========================================================================
    // Reset runs
    // ==========================================================================

    static task automatic feeder();
      logic [1:0] format;
      int         group;
      forever begin
        tick(1);
        if (!feeder_on || net_in_reset) begin
          continue;
        end
        for (int k = 0; k < CHILDREN; k++) begin
          if (!feeder_mask[k] || child_queue[k].size() >= feeder_count) begin
            continue;
          end
          for (int i = 0; i < feeder_count; i++) begin
            group  = feeder_first + i;
            format = episode_format(group, feeder_round[k], 1'b1);
            send(k, make_flit(group, ctx_op[group], format, 7'((group + feeder_round[k]) % 40),
                              random_payload(format)), 0, 0, KIND_NORMAL);
          end
          feeder_round[k]++;
        end
      end
    endtask

    // Stops the feeder with every child on the same round, so that every
    // episode it opened can complete
    static task automatic stop_feeder();
      logic [1:0] format;
      int         last;
      int         group;
      feeder_on = 1'b0;
      last = 0;
      for (int k = 0; k < CHILDREN; k++) begin
        if (feeder_mask[k] && feeder_round[k] > last) begin
          last = feeder_round[k];
        end
      end
      for (int k = 0; k < CHILDREN; k++) begin
        while (feeder_mask[k] && feeder_round[k] < last) begin
          for (int i = 0; i < feeder_count; i++) begin
            group  = feeder_first + i;
            format = episode_format(group, feeder_round[k], 1'b1);
            send(k, make_flit(group, ctx_op[group], format, 7'((group + feeder_round[k]) % 40),
                              random_payload(format)), 0, 0, KIND_NORMAL);
          end
          feeder_round[k]++;
        end
      end
    endtask

    static task automatic start_feeder(input logic [15:0] mask, input int first_group, input int count);
      feeder_mask  = mask;
      feeder_first = first_group;
      feeder_count = count;
      for (int k = 0; k < CHILDREN; k++) begin
        feeder_round[k] = 0;
      end
      feeder_on = 1'b1;
    endtask

    static task automatic wait_command_setup();
      do begin
        @(apb_setup_event);
      end while (drv_paddr != ADDR_CTX_CMD);
      command_setup_cycle = cycle;
    endtask

    // clk_net cycles from the setup phase of CTX_CMD to its completion
    static task automatic measure_command(output int duration);
      logic completed;
      fork
        ctx_command(63, 16'h0001, OP_ADD, default_pgroup(63), 1'b1, 1'b0, completed);
        wait_command_setup();
      join
      duration = int'(apb_done_cycle - command_setup_cycle);
      $display("FIGURE context_command_cycles %0d", duration);
    endtask

    // A release to a parent group that no reset run maps
    static task automatic unmapped_release();
      logic [287:0] data;
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      data[261:256] = default_pgroup(39);
      if (own_of_pgroup[data[261:256]] >= 0) begin
        fail("bench: the parent group of the unmapped release is mapped");
      end
      release_queue.push_back(data);
      release_due.push_back(cycle);
    endtask

    // The first events after the clk_net side is ready. Every child sends
    // group 40 on its first credit and dup_child a duplicate on its
    // second, and the parent an unmapped release on its first release
    // credit.
    static task automatic first_events(input int dup_child);
      for (int k = 0; k < CHILDREN; k++) begin
        send(k, make_flit(40, OP_ADD, FMT_INT32, 7'd0, random_payload(FMT_INT32)), 0, 0, KIND_NORMAL);
        if (k == dup_child) begin
          send(k, make_flit(40, OP_ADD, FMT_INT32, 7'd0, random_payload(FMT_INT32)), 0, 0, KIND_DUPLICATE);
        end
      end
      unmapped_release();
    endtask

    // A reset can set STATUS bits of its own, so only the bits of the
    // events are required
    static task automatic expect_status_set(input logic [31:0] bits, input string what);
      tick(100);
      apb_expect(ADDR_STATUS, bits, bits, {what, ": STATUS after the first events"});
    endtask

    // First flits on every child link as soon as a credit arrives, before any
    // context exists. Software then writes the contexts again.
    static task automatic after_net_reset(input int first_group, input int count, input int dup_child,
                                          input string what);
      int     group;
      int     reductions_before;
      int started;
      group = 40;
      reductions_before = group_reductions[group];
      first_events(dup_child);
      started = cycle;
      for (int k = 0; k < CHILDREN; k++) begin
        while (child_first_send[k] < 0 && cycle - started < 400) begin
          tick(1);
        end
        if (child_first_send[k] < 0) begin
          fail($sformatf("%s: child %0d got no credit after reset", what, k));
        end else if (child_first_send[k] != child_first_credit[k] + child_response) begin
          fail($sformatf("%s: child %0d sent in cycle %0d, first credit in %0d", what, k, child_first_send[k],
                         child_first_credit[k]));
        end
      end
      configure(group, 16'hFFFF, OP_ADD, default_pgroup(group));
      configure_range(first_group, count, 16'hFFFF, 1'b1);
      wait_reductions(group, reductions_before + 1, 1000, {what, ": flits sent before the context"});
    endtask

    static task automatic test_reset_net();
      int     done_cycle;
      int     tolerance;
      int     duration;
      int     group;
      logic   completed;
      power_on(PARENT_CREDITS);
      idle_noise = 1'b1;
      configure_range(0, 8, 16'hFFFF, 1'b1);

      // mid-traffic resets from random states
      for (int i = 0; i < 2; i++) begin
        start_feeder(16'hFFFF, 0, 8);
        tick($urandom_range(100, 600));
        feeder_on = 1'b0;
        net_reset(NET_RESET_CYCLES, $urandom_range(0, 40), pick_parent_credits());
        after_net_reset(0, 8, 3 + 5 * i, $sformatf("reset %0d in traffic", i));
        expect_status_set(32'h80010000 | (32'h1 << (3 + 5 * i)), $sformatf("reset %0d in traffic", i));
        settle_status();
        stream(16'hFFFF, 0, 8, 2, cycle + 2, 1'b1);
        drain(3000, $sformatf("traffic after reset %0d", i));
        check_credits($sformatf("reset %0d in traffic", i));
      end

      // a reset in each cycle of a context command
      tolerance = int'($ceil(8.0 * pclk_half_ns / period_ns)) + 3;
      measure_command(duration);
      for (int offset = 0; offset <= duration + 6; offset++) begin
        group = 48 + offset % 16;
        fork
          ctx_command(group, 16'hFFFF, 3'(offset % 6), default_pgroup(group), 1'b1, 1'b0, completed);
          begin
            wait_command_setup();
            tick(offset);
            net_reset(NET_RESET_CYCLES, $urandom_range(0, 40), pick_parent_credits());
          end
        join
        done_cycle = apb_done_cycle;

        // A command still in flight when the reset reached the clk_net side
        // waits for init_done and then takes effect. One that completes within
        // 4 pclk cycles of the reset may have been executed before it, its
        // acknowledge still crossing to pclk, and software writes it again.
        if (done_cycle > net_assert_cycle + tolerance && done_cycle < net_rise_cycle + INIT_CYCLES) begin
          fail($sformatf("context command completed in cycle %0d, during the reset or init pass (reset %0d to %0d)",
                         done_cycle, net_assert_cycle, net_rise_cycle));
        end
        if (done_cycle <= net_assert_cycle + tolerance) begin
          configure(group, 16'hFFFF, 3'(offset % 6), default_pgroup(group));
        end
        episode(group, 16'hFFFF, cycle + 2, 0, FMT_INT32, 7'd0);
        drain(1500, $sformatf("reset %0d cycles into a context command", offset));
        check_credits($sformatf("reset %0d cycles into a context command", offset));
      end
      settle_status();
      check_status("reset_net");
    endtask

    static task automatic test_reset_apb();
      logic [287:0] release_data;
      logic completed_old;
      logic completed_new;
      int   old_group;
      int   new_group;
      int   count;
      power_on(PARENT_CREDITS);
      idle_noise = 1'b1;

      // A CTX_CMD write of group 27 cut by apb_presetn between its setup and
      // access phases, while the master drives another group on pwdata:
      // nothing starts at the edge that samples the reset, so no other group
      // takes the context, the command written again is accepted and a
      // release of the parent group reaches the children as group 27.
      fork
        ctx_command(27, 16'h7BB8, OP_MIN, 6'd15, 1'b1, 1'b0, completed_old);
        begin
          wait_command_setup();
          @(posedge pclk);
          #1;
          apb_reset_here(APB_RESET_CYCLES);
        end
      join
      if (completed_old) begin
        fail("context command cut by apb_presetn completed");
      end
      settle_status();
      configure(27, 16'h7BB8, OP_MIN, 6'd15);
      release_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      release_data[261:256] = 6'd15;
      release_queue.push_back(release_data);
      release_due.push_back(cycle);
      drain(300, "release after a command cut by apb_presetn");
      check_status("release after a command cut by apb_presetn");
      disable_group(27);
      configure_range(0, 16, 16'hFFFF, 1'b1);

      // sticky STATUS and IRQ_EN before the first reset
      configure(40, 16'hFFFF, OP_ADD, default_pgroup(40));
      send(9, make_flit(40, OP_ADD, FMT_INT32, 7'd0, random_payload(FMT_INT32)), 0, 0, KIND_NORMAL);
      send(9, make_flit(40, OP_ADD, FMT_INT32, 7'd0, random_payload(FMT_INT32)), 0, 0, KIND_DUPLICATE);
      episode(40, 16'hFFFF & ~16'h0200, cycle + 60, 1, FMT_INT32, 7'd0);
      drain(1000, "duplicate before the APB reset");
      apb_write(ADDR_IRQ_EN, 32'h00000200, 1'b0);
      check_status("duplicate before the APB reset");

      start_feeder(16'hFFFF, 0, 16);
      for (int offset = 0; offset < 10; offset++) begin
        old_group = 41 + offset;
        new_group = 51 + offset;
        fork
          ctx_command(old_group, 16'hFFFF, OP_ADD, default_pgroup(old_group), 1'b1, 1'b0, completed_old);
          begin
            wait_command_setup();
            if (offset > 0) begin
              repeat (offset - 1) begin
                @(posedge pclk);
              end
              @(posedge pclk);
              #1;
            end
            apb_reset_here(APB_RESET_CYCLES);
            fork
              ctx_command(new_group, 16'h7FFF, OP_XOR, default_pgroup(new_group), 1'b1, 1'b1, completed_new);
              begin
                // from the first edge that samples apb_presetn high
                repeat (2) begin
                  @(posedge pclk);
                end
                tick(3 * offset);
                unmapped_release();
              end
            join
          end
        join
        if (!completed_new) begin
          fail("context command in the first cycle after apb_presetn did not complete");
        end
        if (!completed_old) begin
          ctx_apply(old_group, 16'hFFFF, OP_ADD, default_pgroup(old_group), 1'b1);
        end
        expect_status_set(32'h00010000, "APB reset");
        settle_status();
        apb_expect(ADDR_IRQ_EN, 32'h0001FFFF, 32'h0, "IRQ_EN after an APB reset");
        if (out_irq !== 1'b0) begin
          fail("apb_irq high after an APB reset");
        end

        // the first command is in effect without a rewrite
        episode(new_group, 16'h7FFF, cycle + 2, 0, FMT_INT32, 7'd0);
        wait_reductions(new_group, 1, 1500, "group written in the first cycle after apb_presetn");

        // the abandoned command may have taken effect, and software writes it again
        count = group_reductions[old_group];
        episode(old_group, 16'hFFFF, cycle + 2, 0, FMT_INT32, 7'd0);
        tick(150);
        if (group_reductions[old_group] == count) begin
          configure(old_group, 16'hFFFF, OP_ADD, default_pgroup(old_group));
        end
        wait_reductions(old_group, count + 1, 1500, "group of the abandoned command");
      end
      stop_feeder();
      drain(3000, "reset_apb");
      check_credits("reset_apb");
      check_status("reset_apb");
    endtask

    static task automatic test_reset_both();
      int   duration;
      int   group;
      int   count;
      logic completed;
      logic completed_first;
      power_on(PARENT_CREDITS);
      idle_noise = 1'b1;
      configure_range(0, 8, 16'hFFFF, 1'b1);
      measure_command(duration);
      for (int offset = 0; offset <= duration + 6; offset = offset + 13) begin
        group = 48 + offset % 16;
        start_feeder(16'hFFFF, 0, 8);
        tick($urandom_range(20, 200));
        fork
          ctx_command(group, 16'hFFFF, OP_ADD, default_pgroup(group), 1'b1, 1'b0, completed);
          begin
            wait_command_setup();
            tick(offset);
            feeder_on = 1'b0;
            fork
              begin
                net_reset(NET_RESET_CYCLES, $urandom_range(0, 40), pick_parent_credits());
                count = group_reductions[40];
                first_events(offset % CHILDREN);
              end
              begin
                apb_reset(APB_RESET_CYCLES);
                ctx_command(40, 16'hFFFF, OP_ADD, default_pgroup(40), 1'b1, 1'b0, completed_first);
              end
            join
          end
        join
        if (!completed_first) begin
          fail("context command in the first cycle after both resets did not complete");
        end

        // the first flits and the first command need no rewrite
        wait_reductions(40, count + 1, 1500, "first flits after both resets");
        expect_status_set(32'h80010000 | (32'h1 << (offset % CHILDREN)), "both resets");
        for (int k = 0; k < CHILDREN; k++) begin
          if (child_first_send[k] != child_first_credit[k] + child_response) begin
            fail($sformatf("child %0d sent in cycle %0d, first credit in %0d", k, child_first_send[k],
                           child_first_credit[k]));
          end
        end
        configure_range(0, 8, 16'hFFFF, 1'b1);
        configure(group, 16'hFFFF, OP_ADD, default_pgroup(group));
        episode(group, 16'hFFFF, cycle + 2, 0, FMT_INT32, 7'd0);
        stream(16'hFFFF, 0, 8, 1, cycle + 2, 1'b1);
        drain(2000, $sformatf("both resets %0d cycles into a context command", offset));
        check_credits($sformatf("both resets %0d cycles into a context command", offset));
        settle_status();
      end
      check_status("reset_both");
    endtask

    // ==========================================================================
    // Main
    // ==========================================================================

    static task automatic finish_bench();
      foreach (error_kinds[kind]) begin
        $display("ERRORS %0d of kind: %s", error_kinds[kind], kind);
      end
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      end
      $finish;
    endtask

  endclass

  // ==========================================================================
  // Processes
  // ==========================================================================

  // The outputs reach the class as arguments. Verilator 5.046 moves plain
  // assignments in an always block past the class method calls in it, so
  // copies made there reached the monitor one cycle late.
  always @(negedge clk_net) begin
    bench::engine_step(child_flit_credit, child_rel_valid, child_rel_data, parent_flit_valid, parent_flit_data,
                       parent_rel_credit);
    -> engine_done;
  end

  // Ports take the bench's values a little after the clock edge on which the
  // bench sets them, the link ports 100 ps after the falling clk_net edge and
  // APB 2 ns after the rising pclk edge.
  always @(negedge clk_net) begin
    #0.1;
    child_flit_valid   = drv_flit_valid;
    parent_flit_credit = drv_parent_credit;
    parent_rel_valid   = drv_rel_valid;
    parent_rel_data    = drv_rel_data;
    rst_net_n          = drv_rst_net_n;
    for (int k = 0; k < CHILDREN; k++) begin
      child_flit_data[k] = drv_flit_data[k];
    end
  end

  always @(posedge pclk) begin
    #2;
    apb_presetn = drv_presetn;
    apb_paddr   = drv_paddr;
    apb_psel    = drv_psel;
    apb_penable = drv_penable;
    apb_pwrite  = drv_pwrite;
    apb_pwdata  = drv_pwdata;
  end

  always @(negedge pclk) begin
    bench::apb_step(apb_presetn, apb_psel && apb_penable, apb_prdata, apb_pready, apb_pslverr, apb_irq);
    -> pclk_sampled;
  end

  initial begin : watchdog
    forever begin
      #(period_ns * 1000.0);
      if (cycle > cycle_budget) begin
        bench::fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, cycle_budget));
        bench::finish_bench();
      end
    end
  end

  initial begin : main
    fork
      bench::feeder();
    join_none
    #1;
    case (test_name)
      "workload": begin
        cycle_budget = 12000;
        bench::test_load(16'hFFFF, "");
      end
      "quarter": begin
        cycle_budget = 12000;
        bench::test_load(16'h8421, "quarter_");
      end
      "idle": begin
        cycle_budget = 12000;
        bench::test_idle();
      end
      "latency": begin
        cycle_budget = 40000;
        bench::test_latency();
      end
      "formats": begin
        cycle_budget = 400000;
        bench::test_formats();
      end
      "drift": begin
        cycle_budget = 40000;
        bench::test_drift();
      end
      "errors": begin
        cycle_budget = 40000;
        bench::test_errors();
      end
      "episodes": begin
        cycle_budget = 40000;
        bench::test_episodes();
      end
      "reset_net": begin
        cycle_budget = 60000;
        bench::test_reset_net();
      end
      "reset_apb": begin
        cycle_budget = 40000;
        bench::test_reset_apb();
      end
      "reset_both": begin
        cycle_budget = 40000;
        bench::test_reset_both();
      end
      default: begin
        bench::fail({"unknown test ", test_name});
      end
    endcase
    bench::finish_bench();
  end

endmodule
