// ============================================================================
// ctn_cfg_sync.v
// Context command handshake and clk_net command engine
// ============================================================================

module ctn_cfg_sync (
  // pclk side
  input          pclk,
  input          presetn,
  input          command_start,
  input  [5:0]   command_group,
  input  [25:0]  command_data,
  output         command_done,
  output         command_refused,
  output [5:0]   command_last_group,
  output         command_busy,
  // clk_net side
  input          clk,
  input          rst_n,
  input          scan_en,
  input          init_done,
  input  [63:0]  busy,
  input  [63:0]  group_enable,
  input          map_free,
  input  [6:0]   map_rdata,
  input  [5:0]   context_pgroup,
  output         hold,
  output         withhold,
  output         context_access,
  output         context_write,
  output [5:0]   context_group,
  output [27:0]  context_wdata,
  output         map_access,
  output         map_write,
  output [5:0]   map_address,
  output [6:0]   map_wdata,
  output         load,
  output [5:0]   load_group,
  output [15:0]  load_expected,
  output         load_enable
);

  // --------------------------------------------------------------------------
  // pclk side, command register, request and acknowledge
  // --------------------------------------------------------------------------

  // The command register has no reset, because it must stay stable while the
  // clk_net side may still be using it after a reset of pclk alone.
  reg  [31:0] command_q;
  reg         request_q;
  reg         pending_q;
  reg         done_q;
  reg  [5:0]  last_group_q;
  reg         refused_q;
  reg         engine_refused_q;
  reg         acknowledge_q;
  wire        request_sync;
  wire        acknowledge_sync;
  wire        command_clk;
  wire        result_clk;
  wire        finish = request_q & acknowledge_sync;
  wire        launch = (command_start | pending_q) & ~acknowledge_sync;

  ctn_clock_gate u_cg_command (
    .clk     (pclk),
    .en      (command_start),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always @(posedge command_clk) begin
    command_q <= {command_group, command_data};
  end

  // a new request waits until the previous acknowledge has dropped
  always @(posedge pclk) begin
    if (!presetn) begin
      request_q <= 1'b0;
      pending_q <= 1'b0;
      done_q    <= 1'b0;
    end else begin
      done_q    <= finish;
      pending_q <= (command_start | pending_q) & acknowledge_sync;
      if (finish) begin
        request_q <= 1'b0;
      end else if (launch) begin
        request_q <= 1'b1;
      end
    end
  end

  ctn_clock_gate u_cg_result (
    .clk     (pclk),
    .en      (finish | ~presetn),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  // the refused flag is held by the clk_net side while acknowledge is high
  always @(posedge result_clk) begin
    if (!presetn) begin
      last_group_q <= 6'd0;
      refused_q    <= 1'b0;
    end else begin
      last_group_q <= command_q[31:26];
      refused_q    <= engine_refused_q;
    end
  end

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  ctn_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  ctn_sync u_sync_acknowledge (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // clk_net command engine
  // --------------------------------------------------------------------------

  localparam IDLE          = 4'd0;
  localparam MAP_READ      = 4'd1;
  localparam MAP_CHECK     = 4'd2;
  localparam WAIT_IDLE     = 4'd3;
  localparam HOLD          = 4'd4;
  localparam CONTEXT_READ  = 4'd5;
  localparam CONTEXT_WRITE = 4'd6;
  localparam MAP_NEW       = 4'd7;
  localparam MAP_OLD       = 4'd8;
  localparam DONE          = 4'd9;

  // command fields, held by the pclk side while request is high
  wire [5:0]  cmd_group    = command_q[31:26];
  wire        cmd_enable   = command_q[25];
  wire [5:0]  cmd_pgroup   = command_q[24:19];
  wire [2:0]  cmd_op       = command_q[18:16];
  wire [15:0] cmd_expected = command_q[15:0];

  reg  [3:0]  state_q;
  reg  [3:0]  state_next;
  reg         hold_q;
  reg         old_enable_q;
  reg  [5:0]  old_pgroup_q;
  reg         invalidate_old_q;
  wire        old_clk;

  // The old enable comes from the group's flop rather than the context SRAM,
  // which keeps stale contents across a clk_net reset.
  wire        group_busy     = busy[cmd_group];
  wire        old_enable     = group_enable[cmd_group];
  wire [5:0]  old_pgroup     = context_pgroup;
  wire        invalidate_old = old_enable_q & (~cmd_enable | (old_pgroup != cmd_pgroup));
  wire        parent_taken   = map_rdata[6] & (map_rdata[5:0] != cmd_group);
  wire        refuse         = cmd_enable & ((cmd_op > 3'd5) | (cmd_expected == 16'd0) | parent_taken);
  wire        start          = (state_q == IDLE) & request_sync & init_done;

  always @(*) begin
    state_next = state_q;
    case (state_q)
      // the release map is read at once when no release lookup is due
      IDLE: begin
        if (start) begin
          state_next = map_free ? MAP_CHECK : MAP_READ;
        end
      end
      MAP_READ: begin
        if (map_free) begin
          state_next = MAP_CHECK;
        end
      end
      MAP_CHECK: begin
        if (refuse) begin
          state_next = DONE;
        end else if (~group_busy) begin
          state_next = HOLD;
        end else begin
          state_next = WAIT_IDLE;
        end
      end
      // not yet started, so a request dropped by a pclk reset is abandoned
      WAIT_IDLE: begin
        if (~request_sync) begin
          state_next = IDLE;
        end else if (~group_busy) begin
          state_next = HOLD;
        end
      end
      // a pick in the cycle before HOLD can still make the group busy
      HOLD: begin
        state_next = group_busy ? WAIT_IDLE : CONTEXT_READ;
      end
      CONTEXT_READ: begin
        state_next = CONTEXT_WRITE;
      end
      CONTEXT_WRITE: begin
        state_next = MAP_NEW;
      end
      MAP_NEW: begin
        if (~cmd_enable | map_free) begin
          state_next = invalidate_old_q ? MAP_OLD : DONE;
        end
      end
      MAP_OLD: begin
        if (map_free) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (~request_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The arbiter is held in HOLD, CONTEXT_READ and CONTEXT_WRITE. The flops are
  // loaded at the end of CONTEXT_READ, so the ready register that still
  // comes from the old flops is seen only in CONTEXT_WRITE.
  always @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      hold_q        <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      state_q       <= state_next;
      hold_q        <= (state_next == HOLD) | (state_next == CONTEXT_READ) | (state_next == CONTEXT_WRITE);
      acknowledge_q <= (state_next == DONE);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      engine_refused_q <= 1'b0;
    end else if (state_q == MAP_CHECK) begin
      engine_refused_q <= refuse;
    end
  end

  always @(posedge clk) begin
    if (state_q == CONTEXT_READ) begin
      old_enable_q <= old_enable;
    end
  end

  ctn_clock_gate u_cg_old (
    .clk     (clk),
    .en      (state_q == CONTEXT_WRITE),
    .test_en (scan_en),
    .gclk    (old_clk)
  );

  always @(posedge old_clk) begin
    old_pgroup_q     <= old_pgroup;
    invalidate_old_q <= invalidate_old;
  end

  // --------------------------------------------------------------------------
  // Engine outputs
  // --------------------------------------------------------------------------

  assign command_done       = done_q;
  assign command_refused    = refused_q;
  assign command_last_group = last_group_q;
  assign command_busy       = request_q | pending_q | acknowledge_sync;

  assign hold          = hold_q;
  assign withhold      = (state_q != IDLE) & (state_q != WAIT_IDLE) & (state_q != DONE);
  assign context_access = (state_q == CONTEXT_READ) | (state_q == CONTEXT_WRITE);
  assign context_write = (state_q == CONTEXT_WRITE);
  assign context_group = cmd_group;
  assign context_wdata = {2'd0, cmd_enable, cmd_pgroup, cmd_op, cmd_expected};
  assign map_access    = start | (state_q == MAP_READ) | ((state_q == MAP_NEW) & cmd_enable) | (state_q == MAP_OLD);
  assign map_write     = (state_q == MAP_NEW) | (state_q == MAP_OLD);
  assign map_address   = (state_q == MAP_OLD) ? old_pgroup_q : cmd_pgroup;
  assign map_wdata     = (state_q == MAP_NEW) ? {1'b1, cmd_group} : 7'd0;
  assign load          = (state_q == CONTEXT_READ);
  assign load_group    = cmd_group;
  assign load_expected = cmd_expected;
  assign load_enable   = cmd_enable;

endmodule
