// ============================================================================
// ctn_sweep.v
// Ready groups, round-robin issue, parent credits, sweep
// ============================================================================

module ctn_sweep (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [63:0]  group_enable,
  input  [63:0]  group_full,
  input  [63:0]  group_partial,
  input          hold,
  input          parent_flit_credit,
  input          credit_open,
  input          done_valid,
  input          done_send,
  input  [5:0]   done_group,
  input          context_access,
  input          context_write,
  input  [5:0]   context_group,
  input  [27:0]  context_wdata,
  output [5:0]   context_pgroup,
  output [63:0]  busy,
  output         chosen_valid,
  output [5:0]   chosen_group,
  output         sweep_early,
  output         sweep_valid,
  output [5:0]   sweep_group,
  output [2:0]   sweep_op,
  output [5:0]   sweep_pgroup
);

  // one-hot decode with an enable, built from two 3-to-8 predecoders
  function [63:0] decode;
    input [5:0] index;
    input       enable;
    integer     i;
    reg   [7:0] high;
    reg   [7:0] low;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        high[i] = enable & (index[5:3] == i[2:0]);
        low[i]  = (index[2:0] == i[2:0]);
      end
      for (i = 0; i < 64; i = i + 1) begin
        decode[i] = high[i / 8] & low[i % 8];
      end
    end
  endfunction

  // bit g is set when any bit below g is set
  function [63:0] lower_any;
    input [63:0] bits;
    integer      step;
    reg   [63:0] prefix;
    begin
      prefix = {bits[62:0], 1'b0};
      for (step = 1; step < 64; step = step * 2) begin
        prefix = prefix | (prefix << step);
      end
      lower_any = prefix;
    end
  endfunction

  // index of a one-hot vector
  function [5:0] encode;
    input [63:0] onehot;
    begin
      encode[0] = |(onehot & 64'hAAAAAAAAAAAAAAAA);
      encode[1] = |(onehot & 64'hCCCCCCCCCCCCCCCC);
      encode[2] = |(onehot & 64'hF0F0F0F0F0F0F0F0);
      encode[3] = |(onehot & 64'hFF00FF00FF00FF00);
      encode[4] = |(onehot & 64'hFFFF0000FFFF0000);
      encode[5] = |(onehot & 64'hFFFFFFFF00000000);
    end
  endfunction

  genvar g;

  reg  [63:0] ready_q;
  reg  [63:0] busy_q;
  reg         chosen_valid_q;
  reg  [5:0]  chosen_group_q;
  reg         credit_in_q;
  reg  [7:0]  credit_q;
  reg         issue_valid_q;
  reg  [5:0]  issue_group_q;
  reg         sweep_valid_q;
  reg  [5:0]  sweep_group_q;
  reg  [2:0]  sweep_op_q;
  reg  [5:0]  sweep_pgroup_q;
  wire [27:0] context_rdata;

  // --------------------------------------------------------------------------
  // Ready register
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 64'd0;
    end else begin
      ready_q <= group_enable & ~busy_q & (group_full | group_partial);
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin arbiter, starting after the last group issued
  // --------------------------------------------------------------------------

  // The groups above the last pick and all groups are searched side by side,
  // and the upper result is taken when it has a candidate.
  wire [63:0] above;
  wire [63:0] candidate        = ready_q & ~busy_q;
  wire [63:0] upper            = candidate & above;
  wire [63:0] upper_first      = upper & ~lower_any(upper);
  wire [63:0] candidate_first  = candidate & ~lower_any(candidate);
  wire        upper_any        = |upper;
  wire [63:0] pick_onehot      = upper_any ? upper_first : candidate_first;
  wire [5:0]  pick_index       = upper_any ? encode(upper_first) : encode(candidate_first);
  wire        ready_any        = |ready_q;
  wire        credit_available = (|credit_q[7:1]) | (credit_q[0] & ~chosen_valid_q);
  wire        pick_valid       = (|candidate) & credit_available & ~hold;

  assign above[0] = 1'b0;

  generate
    for (g = 1; g < 64; g = g + 1) begin : gen_above
      assign above[g] = (chosen_group_q < g);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Busy flags and last issued group
  // --------------------------------------------------------------------------

  wire        busy_clk;
  wire        chosen_clk;
  wire [63:0] busy_set   = pick_onehot & {64{pick_valid}};
  wire [63:0] busy_clear = decode(done_group, done_valid);

  // The gates of the issue state open on any ready group rather than on the
  // late pick, and the pick selects the data.
  ctn_clock_gate u_cg_busy (
    .clk     (clk),
    .en      (ready_any | done_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (busy_clk)
  );

  always @(posedge busy_clk) begin
    if (!rst_n) begin
      busy_q <= 64'd0;
    end else begin
      busy_q <= (busy_q | busy_set) & ~busy_clear;
    end
  end

  ctn_clock_gate u_cg_chosen (
    .clk     (clk),
    .en      (ready_any | ~rst_n),
    .test_en (scan_en),
    .gclk    (chosen_clk)
  );

  // reset to 63 so that the first search starts at group 0
  always @(posedge chosen_clk) begin
    if (!rst_n) begin
      chosen_group_q <= 6'd63;
    end else if (pick_valid) begin
      chosen_group_q <= pick_index;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid_q <= 1'b0;
    end else begin
      chosen_valid_q <= pick_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Parent credits, reserved at issue and returned unused at write-back
  // --------------------------------------------------------------------------

  // The count takes a reserved credit off one cycle after the pick, from
  // chosen_valid_q, which keeps the late pick out of the counter. The pick
  // sees the count less that credit.
  wire credit_clk;
  wire credit_return = done_valid & ~done_send;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
    end else begin
      credit_in_q <= parent_flit_credit & credit_open;
    end
  end

  ctn_clock_gate u_cg_credit (
    .clk     (clk),
    .en      (credit_in_q | credit_return | chosen_valid_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (credit_clk)
  );

  always @(posedge credit_clk) begin
    if (!rst_n) begin
      credit_q <= 8'd0;
    end else begin
      credit_q <= credit_q + {7'd0, credit_in_q} + {7'd0, credit_return} - {7'd0, chosen_valid_q};
    end
  end

  // --------------------------------------------------------------------------
  // Context SRAM for issue reads and command accesses
  // --------------------------------------------------------------------------

  ctn_ram_1p_64x28 u_ctx (
    .clk   (clk),
    .ce    (chosen_valid_q | context_access),
    .we    (context_write),
    .addr  (context_access ? context_group : chosen_group_q),
    .wdata (context_wdata),
    .rdata (context_rdata)
  );

  // expected and enable are read from their flops, not from the SRAM
  wire [18:0] unused_context_bits = {context_rdata[27:25], context_rdata[15:0]};

  // --------------------------------------------------------------------------
  // Issue stage 1 and sweep register
  // --------------------------------------------------------------------------

  wire issue_clk;
  wire sweep_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      sweep_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= chosen_valid_q;
      sweep_valid_q <= issue_valid_q;
    end
  end

  ctn_clock_gate u_cg_issue (
    .clk     (clk),
    .en      (chosen_valid_q),
    .test_en (scan_en),
    .gclk    (issue_clk)
  );

  always @(posedge issue_clk) begin
    issue_group_q <= chosen_group_q;
  end

  ctn_clock_gate u_cg_sweep (
    .clk     (clk),
    .en      (issue_valid_q),
    .test_en (scan_en),
    .gclk    (sweep_clk)
  );

  always @(posedge sweep_clk) begin
    sweep_group_q  <= issue_group_q;
    sweep_op_q     <= context_rdata[18:16];
    sweep_pgroup_q <= context_rdata[24:19];
  end

  assign context_pgroup = context_rdata[24:19];
  assign busy         = busy_q;
  assign chosen_valid = chosen_valid_q;
  assign chosen_group = chosen_group_q;
  assign sweep_early  = issue_valid_q;
  assign sweep_valid  = sweep_valid_q;
  assign sweep_group  = sweep_group_q;
  assign sweep_op     = sweep_op_q;
  assign sweep_pgroup = sweep_pgroup_q;

endmodule
