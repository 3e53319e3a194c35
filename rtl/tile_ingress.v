// ============================================================================
// tile_ingress.v
// Child link capture, duplicate check, requests and credits
// ============================================================================

module tile_ingress #(
  parameter INGRESS_DEPTH = 2,
  parameter FOLD_DEPTH    = 23
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          flit_valid,
  input  [273:0] flit_data,
  output         flit_credit,
  output         req_valid,
  output [5:0]   req_group,
  output         req_old_valid,
  output [5:0]   req_old_group,
  output         req_blocked,
  output         req_dup,
  input          note_valid,
  input  [5:0]   note_group,
  input          queue_room,
  output         queue_push,
  output [273:0] queue_data,
  input          issue,
  input          fold_pop,
  input          queue_old_valid,
  input  [5:0]   queue_old_group,
  input          convert_old_valid,
  input  [5:0]   convert_old_group
);

  localparam CREDITS     = INGRESS_DEPTH + FOLD_DEPTH;
  localparam COUNT_WIDTH = (CREDITS > 31) ? 6 : 5;
  localparam WIDTH       = 274;

  localparam [COUNT_WIDTH-1:0] CREDITS_AT_RESET = CREDITS;

  genvar i;
  genvar b;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  wire                           write_clk;
  reg  [INGRESS_DEPTH-1:0]       write_ptr;
  wire [INGRESS_DEPTH*WIDTH-1:0] entry_bus;

  ctn_clock_gate u_write_gate (
    .clk     (clk),
    .en      (flit_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  // one-hot, rotating
  always @(posedge write_clk) begin
    if (!rst_n) begin
      write_ptr <= {{(INGRESS_DEPTH-1){1'b0}}, 1'b1};
    end else begin
      write_ptr <= {write_ptr[INGRESS_DEPTH-2:0], write_ptr[INGRESS_DEPTH-1]};
    end
  end

  // Entries are gated straight from the port valid and the registered
  // write pointer, which leaves the clock-gating check one AND gate.
  generate
    for (i = 0; i < INGRESS_DEPTH; i = i + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] entry;

      ctn_clock_gate u_gate (
        .clk     (clk),
        .en      (flit_valid & write_ptr[i]),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= flit_data;
      end

      assign entry_bus[i*WIDTH +: WIDTH] = entry;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Header register and duplicate check
  // --------------------------------------------------------------------------

  wire                     header_clk;
  wire                     open_clk;
  wire                     duplicate;
  wire                     accept;
  wire                     reject;
  wire [INGRESS_DEPTH-1:0] checked_slot;
  wire [63:0]              open_set;
  wire [63:0]              open_clear;
  reg                      header_valid;
  reg  [5:0]               header_group;
  reg  [63:0]              open_group;

  ctn_clock_gate u_header_gate (
    .clk     (clk),
    .en      (flit_valid),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always @(posedge header_clk) begin
    header_group <= flit_data[261:256];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= flit_valid;
    end
  end

  assign duplicate = open_group[header_group];
  assign accept = header_valid & ~duplicate;
  assign reject = header_valid & duplicate;

  // entry written in the previous cycle
  assign checked_slot = {write_ptr[0], write_ptr[INGRESS_DEPTH-1:1]};

  // a set and a clear of one group in one cycle leave the bit set
  assign open_set = accept ? (64'd1 << header_group) : 64'd0;
  assign open_clear = note_valid ? (64'd1 << note_group) : 64'd0;

  ctn_clock_gate u_open_gate (
    .clk     (clk),
    .en      (header_valid | note_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (open_clk)
  );

  always @(posedge open_clk) begin
    if (!rst_n) begin
      open_group <= 64'd0;
    end else begin
      open_group <= (open_group & ~open_clear) | open_set;
    end
  end

  // --------------------------------------------------------------------------
  // Head of the buffer
  // --------------------------------------------------------------------------

  wire                     read_clk;
  wire                     head_ready;
  wire                     head_drop;
  wire                     leave;
  wire [INGRESS_DEPTH-1:0] leave_slot;
  reg  [INGRESS_DEPTH-1:0] read_ptr;
  reg  [INGRESS_DEPTH-1:0] entry_ready;
  reg  [INGRESS_DEPTH-1:0] entry_drop;

  // one-hot read mux
  generate
    for (b = 0; b < WIDTH; b = b + 1) begin : g_read
      wire [INGRESS_DEPTH-1:0] column;

      for (i = 0; i < INGRESS_DEPTH; i = i + 1) begin : g_column
        assign column[i] = entry_bus[i*WIDTH + b];
      end

      assign queue_data[b] = |(column & read_ptr);
    end
  endgenerate

  // duplicates leave without entering the fold queue
  assign head_ready = |(entry_ready & read_ptr);
  assign head_drop = |(entry_drop & read_ptr);
  assign queue_push = head_ready & queue_room;
  assign leave = queue_push | head_drop;
  assign leave_slot = leave ? read_ptr : {INGRESS_DEPTH{1'b0}};

  ctn_clock_gate u_read_gate (
    .clk     (clk),
    .en      (leave | ~rst_n),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always @(posedge read_clk) begin
    if (!rst_n) begin
      read_ptr <= {{(INGRESS_DEPTH-1){1'b0}}, 1'b1};
    end else begin
      read_ptr <= {read_ptr[INGRESS_DEPTH-2:0], read_ptr[INGRESS_DEPTH-1]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= {INGRESS_DEPTH{1'b0}};
      entry_drop <= {INGRESS_DEPTH{1'b0}};
    end else begin
      entry_ready <= (entry_ready & ~leave_slot) | (accept ? checked_slot : {INGRESS_DEPTH{1'b0}});
      entry_drop <= (entry_drop & ~leave_slot) | (reject ? checked_slot : {INGRESS_DEPTH{1'b0}});
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  // Up to two credits fall due per cycle and one is sent. The pending
  // count starts at the initial grant.

  wire                   credit_send;
  reg  [COUNT_WIDTH-1:0] credit_pending;
  reg                    credit_out;

  assign credit_send = (credit_pending != {COUNT_WIDTH{1'b0}}) | head_drop | issue;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= CREDITS_AT_RESET;
      credit_out <= 1'b0;
    end else begin
      credit_pending <= credit_pending + {{(COUNT_WIDTH-1){1'b0}}, head_drop} + {{(COUNT_WIDTH-1){1'b0}}, issue} - {{(COUNT_WIDTH-1){1'b0}}, credit_send};
      credit_out <= credit_send;
    end
  end

  assign flit_credit = credit_out;

  // --------------------------------------------------------------------------
  // Request bus
  // --------------------------------------------------------------------------

  wire                   request_clk;
  wire                   old_valid_next;
  wire [5:0]             old_group_next;
  reg  [COUNT_WIDTH-1:0] held;
  reg  [5:0]             wait_count;
  reg                    request_valid;
  reg                    request_dup;
  reg  [5:0]             request_group;
  reg                    old_valid;
  reg  [5:0]             old_group;
  reg                    blocked;

  // oldest accepted flit, searched from the converter outward
  assign old_valid_next = convert_old_valid | queue_old_valid | head_ready;
  assign old_group_next = convert_old_valid ? convert_old_group : (queue_old_valid ? queue_old_group : queue_data[261:256]);

  ctn_clock_gate u_request_gate (
    .clk     (clk),
    .en      (header_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always @(posedge request_clk) begin
    if (!rst_n) begin
      request_group <= 6'd0;
    end else begin
      request_group <= header_group;
    end
  end

  // The wait count restarts whenever the oldest flit is folded and
  // saturates at 32.
  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_dup <= 1'b0;
      held <= {COUNT_WIDTH{1'b0}};
      wait_count <= 6'd0;
      old_valid <= 1'b0;
      old_group <= 6'd0;
      blocked <= 1'b0;
    end else begin
      request_valid <= accept;
      request_dup <= reject;
      held <= held + {{(COUNT_WIDTH-1){1'b0}}, accept} - {{(COUNT_WIDTH-1){1'b0}}, fold_pop};
      if (fold_pop | (held == {COUNT_WIDTH{1'b0}})) begin
        wait_count <= 6'd0;
      end else if (!wait_count[5]) begin
        wait_count <= wait_count + 6'd1;
      end
      old_valid <= old_valid_next;
      old_group <= old_valid_next ? old_group_next : 6'd0;
      blocked <= wait_count[5] & (held > {{(COUNT_WIDTH-1){1'b0}}, 1'b1});
    end
  end

  assign req_valid = request_valid;
  assign req_group = request_group;
  assign req_dup = request_dup;
  assign req_old_valid = old_valid;
  assign req_old_group = old_group;
  assign req_blocked = blocked;

endmodule
