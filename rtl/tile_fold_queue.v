// ============================================================================
// tile_fold_queue.v
// Raw flits waiting for their sweep, in arrival order
// ============================================================================

module tile_fold_queue #(
  parameter FOLD_DEPTH = 23
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          push,
  input  [273:0] push_data,
  output         room,
  input          issue,
  output         head_valid,
  output [273:0] head_data,
  output         old_valid,
  output [5:0]   old_group
);

  // The last of the FOLD_DEPTH entries is a head register, so the
  // converter starts its cycle from a flop and not from the ring mux.
  localparam RING_DEPTH  = FOLD_DEPTH - 1;
  localparam COUNT_WIDTH = (RING_DEPTH > 31) ? 6 : 5;
  localparam WIDTH       = 274;

  localparam [COUNT_WIDTH-1:0] RING_FULL = RING_DEPTH;

  genvar i;
  genvar b;

  // --------------------------------------------------------------------------
  // Ring pointers and count
  // --------------------------------------------------------------------------

  wire                   write_clk;
  wire                   read_clk;
  wire                   ring_nonempty;
  wire                   reload;
  reg  [RING_DEPTH-1:0]  write_ptr;
  reg  [RING_DEPTH-1:0]  read_ptr;
  reg  [COUNT_WIDTH-1:0] ring_count;
  reg                    head_full;

  assign ring_nonempty = ring_count != {COUNT_WIDTH{1'b0}};
  assign room = ring_count != RING_FULL;
  assign reload = ring_nonempty & (~head_full | issue);

  ctn_clock_gate u_write_gate (
    .clk     (clk),
    .en      (push | ~rst_n),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  ctn_clock_gate u_read_gate (
    .clk     (clk),
    .en      (reload | ~rst_n),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  // one-hot, rotating
  always @(posedge write_clk) begin
    if (!rst_n) begin
      write_ptr <= {{(RING_DEPTH-1){1'b0}}, 1'b1};
    end else begin
      write_ptr <= {write_ptr[RING_DEPTH-2:0], write_ptr[RING_DEPTH-1]};
    end
  end

  always @(posedge read_clk) begin
    if (!rst_n) begin
      read_ptr <= {{(RING_DEPTH-1){1'b0}}, 1'b1};
    end else begin
      read_ptr <= {read_ptr[RING_DEPTH-2:0], read_ptr[RING_DEPTH-1]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ring_count <= {COUNT_WIDTH{1'b0}};
      head_full <= 1'b0;
    end else begin
      ring_count <= ring_count + {{(COUNT_WIDTH-1){1'b0}}, push} - {{(COUNT_WIDTH-1){1'b0}}, reload};
      head_full <= reload | (head_full & ~issue);
    end
  end

  // --------------------------------------------------------------------------
  // Ring entries
  // --------------------------------------------------------------------------

  wire [RING_DEPTH*WIDTH-1:0] ring_bus;
  wire [WIDTH-1:0]            ring_read;

  generate
    for (i = 0; i < RING_DEPTH; i = i + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] entry;

      ctn_clock_gate u_gate (
        .clk     (clk),
        .en      (push & write_ptr[i]),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= push_data;
      end

      assign ring_bus[i*WIDTH +: WIDTH] = entry;
    end
  endgenerate

  // one-hot read mux
  generate
    for (b = 0; b < WIDTH; b = b + 1) begin : g_read
      wire [RING_DEPTH-1:0] column;

      for (i = 0; i < RING_DEPTH; i = i + 1) begin : g_column
        assign column[i] = ring_bus[i*WIDTH + b];
      end

      assign ring_read[b] = |(column & read_ptr);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------

  wire             head_clk;
  reg  [WIDTH-1:0] head;

  ctn_clock_gate u_head_gate (
    .clk     (clk),
    .en      (reload),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always @(posedge head_clk) begin
    head <= ring_read;
  end

  assign head_valid = head_full;
  assign head_data = head;

  // oldest flit held here
  assign old_valid = head_full | ring_nonempty;
  assign old_group = head_full ? head[261:256] : ring_read[261:256];

endmodule
