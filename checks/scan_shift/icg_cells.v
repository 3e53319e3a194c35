// ============================================================================
// icg_cells.v
// Clock gate models of the kit for gate-level simulation
// ============================================================================

// The Liberty reader leaves the clock gates out because they are described
// by a state table. The latch follows ENA | SE while CLK is low and holds
// while CLK is high, so GCLK = CLK & latch, as in the state table.
module scan_icg_core (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// ----------------------------------------------------------------------------
// LVT
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2p67DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5p33DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx6p67DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx8DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

// ----------------------------------------------------------------------------
// RVT
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2p67DC_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4DC_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5p33DC_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx6p67DC_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx8DC_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

// ----------------------------------------------------------------------------
// SLVT
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2p67DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5p33DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx6p67DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx8DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  scan_icg_core core (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
