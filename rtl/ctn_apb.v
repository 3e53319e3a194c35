// ============================================================================
// ctn_apb.v
// APB registers, status events and interrupt
// ============================================================================

module ctn_apb (
  input          pclk,
  input          apb_presetn,
  input  [11:0]  apb_paddr,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  output         apb_irq,
  input          scan_en,
  output         presetn,
  output         command_start,
  output [5:0]   command_group,
  output [25:0]  command_data,
  input          command_done,
  input          command_refused,
  input  [5:0]   command_last_group,
  input          command_busy,
  input  [15:0]  dup_toggle,
  input          unmapped_toggle,
  input          node_ready
);

  localparam ADDR_ID     = 10'h000;
  localparam ADDR_DATA   = 10'h001;
  localparam ADDR_CMD    = 10'h002;
  localparam ADDR_STATUS = 10'h003;
  localparam ADDR_IRQ    = 10'h004;
  localparam NODE_ID     = 32'h43544E01;

  genvar e;

  // --------------------------------------------------------------------------
  // Registered reset and access decode
  // --------------------------------------------------------------------------

  reg presetn_q;
  reg first_q;
  reg write_q;
  reg select_id_q;
  reg select_data_q;
  reg select_cmd_q;
  reg select_status_q;
  reg select_irq_q;
  reg select_invalid_q;

  // byte address, decoded on [11:2]
  wire [9:0] word_address = apb_paddr[11:2];
  wire [1:0] unused_byte_address = apb_paddr[1:0];

  wire address_id     = (word_address == ADDR_ID);
  wire address_data   = (word_address == ADDR_DATA);
  wire address_cmd    = (word_address == ADDR_CMD);
  wire address_status = (word_address == ADDR_STATUS);
  wire address_irq    = (word_address == ADDR_IRQ);
  wire address_valid  = address_id | address_data | address_cmd | address_status | address_irq;

  always @(posedge pclk) begin
    presetn_q <= apb_presetn;
  end

  // The decode is taken in the setup phase and holds through the access
  // phase, so every write strobe and read select comes from a register. It
  // has no reset, so that a setup phase in the cycle in which apb_presetn
  // rises is still taken. The outputs are masked during reset.
  always @(posedge pclk) begin
    first_q          <= apb_psel & ~apb_penable;
    write_q          <= apb_pwrite;
    select_id_q      <= apb_psel & address_id;
    select_data_q    <= apb_psel & address_data;
    select_cmd_q     <= apb_psel & address_cmd;
    select_status_q  <= apb_psel & address_status;
    select_irq_q     <= apb_psel & address_irq;
    select_invalid_q <= apb_psel & ~address_valid;
  end

  // An access phase acts only at an edge that samples apb_presetn high, and
  // only after a setup phase taken out of reset, so that no write strobe and
  // no command group comes from a cycle in which a reset has abandoned the
  // transfer.
  wire access_live  = apb_presetn & presetn_q;
  wire write_first  = first_q & write_q & access_live;
  wire write_data   = write_first & select_data_q;
  wire write_cmd    = write_first & select_cmd_q;
  wire write_status = write_first & select_status_q;
  wire write_irq    = write_first & select_irq_q;

  // --------------------------------------------------------------------------
  // CTX_DATA and IRQ_EN
  // --------------------------------------------------------------------------

  reg  [15:0] data_expected_q;
  reg  [2:0]  data_op_q;
  reg  [5:0]  data_pgroup_q;
  reg         data_enable_q;
  reg  [16:0] irq_enable_q;
  wire        data_clk;
  wire        irq_clk;
  wire [5:0]  unused_write_bits = {apb_pwdata[30], apb_pwdata[23:19]};

  ctn_clock_gate u_cg_data (
    .clk     (pclk),
    .en      (write_data | ~presetn_q),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    if (!presetn_q) begin
      data_expected_q <= 16'd0;
      data_op_q       <= 3'd0;
      data_pgroup_q   <= 6'd0;
      data_enable_q   <= 1'b0;
    end else begin
      data_expected_q <= apb_pwdata[15:0];
      data_op_q       <= apb_pwdata[18:16];
      data_pgroup_q   <= apb_pwdata[29:24];
      data_enable_q   <= apb_pwdata[31];
    end
  end

  ctn_clock_gate u_cg_irq (
    .clk     (pclk),
    .en      (write_irq | ~presetn_q),
    .test_en (scan_en),
    .gclk    (irq_clk)
  );

  always @(posedge irq_clk) begin
    if (!presetn_q) begin
      irq_enable_q <= 17'd0;
    end else begin
      irq_enable_q <= apb_pwdata[16:0];
    end
  end

  // --------------------------------------------------------------------------
  // Events from clk_net, synchronized toggles into sticky STATUS bits
  // --------------------------------------------------------------------------

  wire [16:0] event_toggle = {unmapped_toggle, dup_toggle};
  wire [16:0] event_sync;
  reg  [16:0] event_seen_q;
  wire        ready_sync;
  reg         ready_seen_q;

  generate
    for (e = 0; e < 17; e = e + 1) begin : gen_event
      ctn_sync u_sync_event (
        .clk   (pclk),
        .rst_n (presetn_q),
        .d     (event_toggle[e]),
        .q     (event_sync[e])
      );
    end
  endgenerate

  ctn_sync u_sync_ready (
    .clk   (pclk),
    .rst_n (presetn_q),
    .d     (node_ready),
    .q     (ready_sync)
  );

  always @(posedge pclk) begin
    if (!presetn_q) begin
      event_seen_q <= 17'd0;
      ready_seen_q <= 1'b0;
    end else begin
      event_seen_q <= event_sync;
      ready_seen_q <= ready_sync;
    end
  end

  // Toggle changes are taken only while the clk_net side has been ready for
  // two samples. This masks the toggles cleared by a clk_net reset and the
  // synchronizers refilling after a pclk reset.
  wire        events_live = ready_sync & ready_seen_q;
  wire [16:0] event_set   = (event_sync ^ event_seen_q) & {17{events_live}};
  wire [16:0] event_clear = apb_pwdata[16:0] & {17{write_status}};

  reg  [16:0] status_q;
  wire        status_clk;

  ctn_clock_gate u_cg_status (
    .clk     (pclk),
    .en      ((|event_set) | write_status | ~presetn_q),
    .test_en (scan_en),
    .gclk    (status_clk)
  );

  // a new event wins over a write-1-to-clear in the same cycle
  always @(posedge status_clk) begin
    if (!presetn_q) begin
      status_q <= 17'd0;
    end else begin
      status_q <= (status_q & ~event_clear) | event_set;
    end
  end

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------

  wire [31:0] read_data   = {data_enable_q, 1'b0, data_pgroup_q, 5'd0, data_op_q, data_expected_q};
  wire [31:0] read_cmd    = {22'd0, command_busy, command_refused, 2'd0, command_last_group};
  wire [31:0] read_status = {ready_sync, 14'd0, status_q};
  wire [31:0] read_irq    = {15'd0, irq_enable_q};

  wire [31:0] read_value = ({32{select_id_q}} & NODE_ID)
                         | ({32{select_data_q}} & read_data)
                         | ({32{select_cmd_q}} & read_cmd)
                         | ({32{select_status_q}} & read_status)
                         | ({32{select_irq_q}} & read_irq);

  // Every output is held at 0 from the first edge that samples the reset, one
  // cycle before the registers behind it are cleared.
  assign apb_prdata  = read_value & {32{presetn_q}};
  assign apb_pready  = presetn_q & (~(select_cmd_q & write_q) | command_done);
  assign apb_pslverr = presetn_q & (select_invalid_q | (select_cmd_q & write_q & command_refused));
  assign apb_irq     = presetn_q & (|(status_q & irq_enable_q));

  assign presetn       = presetn_q;
  assign command_start = write_cmd;
  assign command_group = apb_pwdata[5:0];
  assign command_data  = {data_enable_q, data_pgroup_q, data_op_q, data_expected_q};

endmodule
