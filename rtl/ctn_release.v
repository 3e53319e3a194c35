// ============================================================================
// ctn_release.v
// Parent release input, group mapping and multicast register
// ============================================================================

module ctn_release (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          init_active,
  input  [5:0]   init_index,
  input          init_done,
  input          event_tick,
  input          parent_rel_valid,
  input  [287:0] parent_rel_data,
  output         parent_rel_credit,
  input          withhold,
  input          map_access,
  input          map_write,
  input  [5:0]   map_address,
  input  [6:0]   map_wdata,
  output         map_free,
  output [6:0]   map_rdata,
  output         rel_early,
  output         rel_valid,
  output [287:0] rel_data,
  output         unmapped_toggle
);

  // --------------------------------------------------------------------------
  // Input register (r+1) and release map lookup
  // --------------------------------------------------------------------------

  reg          in_valid_q;
  reg  [287:0] in_data_q;
  wire         in_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= parent_rel_valid;
    end
  end

  // Gated straight from the port valid, like the child ingress entries. The
  // 500 ps input budget leaves about 400 ps for the clock-gating check.
  ctn_clock_gate u_cg_in (
    .clk     (clk),
    .en      (parent_rel_valid),
    .test_en (scan_en),
    .gclk    (in_clk)
  );

  always @(posedge in_clk) begin
    in_data_q <= parent_rel_data;
  end

  // A release lookup takes precedence over a command access.
  wire       relmap_enable  = init_active | in_valid_q | map_access;
  wire       relmap_write   = init_active | (~in_valid_q & map_write);
  wire [5:0] relmap_address = init_active ? init_index : (in_valid_q ? in_data_q[261:256] : map_address);
  wire [6:0] relmap_wdata   = init_active ? 7'd0 : map_wdata;
  wire [27:0] relmap_rdata;

  ctn_ram_1p_64x28 u_relmap (
    .clk   (clk),
    .ce    (relmap_enable),
    .we    (relmap_write),
    .addr  (relmap_address),
    .wdata ({21'd0, relmap_wdata}),
    .rdata (relmap_rdata)
  );

  wire [20:0] unused_relmap_bits = relmap_rdata[27:7];

  // --------------------------------------------------------------------------
  // Mapping stage (r+2)
  // --------------------------------------------------------------------------

  reg          map_valid_q;
  reg  [281:0] map_data_q;
  reg          unmapped_pending_q;
  reg          unmapped_q;
  wire         map_clk;
  wire         mapped       = map_valid_q & relmap_rdata[6];
  wire         unmapped_due = unmapped_pending_q | (map_valid_q & ~relmap_rdata[6]);

  always @(posedge clk) begin
    if (!rst_n) begin
      map_valid_q        <= 1'b0;
      unmapped_pending_q <= 1'b0;
      unmapped_q         <= 1'b0;
    end else begin
      map_valid_q        <= in_valid_q;
      unmapped_pending_q <= unmapped_due & ~event_tick;
      unmapped_q         <= unmapped_q ^ (unmapped_due & event_tick);
    end
  end

  ctn_clock_gate u_cg_map (
    .clk     (clk),
    .en      (in_valid_q),
    .test_en (scan_en),
    .gclk    (map_clk)
  );

  // the parent group field is dropped here and replaced after the lookup
  always @(posedge map_clk) begin
    map_data_q <= {in_data_q[287:262], in_data_q[255:0]};
  end

  // --------------------------------------------------------------------------
  // Multicast register (r+3) to tiles 7 and 8
  // --------------------------------------------------------------------------

  reg          out_valid_q;
  reg  [287:0] out_data_q;
  wire         out_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= mapped;
    end
  end

  ctn_clock_gate u_cg_out (
    .clk     (clk),
    .en      (map_valid_q),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always @(posedge out_clk) begin
    out_data_q <= {map_data_q[281:256], relmap_rdata[5:0], map_data_q[255:0]};
  end

  // --------------------------------------------------------------------------
  // Release credits, eight after the initialisation pass and one per release
  // --------------------------------------------------------------------------

  reg  [3:0] owed_q;
  reg        credit_q;
  wire       owed_clk;
  wire       give = (|owed_q) & init_done & ~withhold;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= give;
    end
  end

  ctn_clock_gate u_cg_owed (
    .clk     (clk),
    .en      (in_valid_q | give | ~rst_n),
    .test_en (scan_en),
    .gclk    (owed_clk)
  );

  always @(posedge owed_clk) begin
    if (!rst_n) begin
      owed_q <= 4'd8;
    end else begin
      owed_q <= owed_q + {3'd0, in_valid_q} - {3'd0, give};
    end
  end

  assign parent_rel_credit = credit_q;
  assign map_free          = ~in_valid_q;
  assign map_rdata         = relmap_rdata[6:0];
  assign rel_early         = mapped;
  assign rel_valid         = out_valid_q;
  assign rel_data          = out_data_q;
  assign unmapped_toggle   = unmapped_q;

endmodule
