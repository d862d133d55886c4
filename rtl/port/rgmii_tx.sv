// RGMII transmit pins driven on both edges, with TXC forwarded edge-aligned.
module rgmii_tx (
  input  logic       clk,
  input  logic       tx_en,
  input  logic [7:0] tx_data,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);

  // The PHY adds the clock delay, so TXC leaves through the same output
  // register type as the data and rises with it.
  ODDRX1F forward_clock (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    ODDRX1F drive (
      .SCLK(clk), .RST(1'b0),
      .D0(tx_data[lane]), .D1(tx_data[lane+4]), .Q(txd[lane]));
  end

  // TX_ER is never raised, so both halves of TX_CTL carry TX_EN.
  ODDRX1F drive_control (.SCLK(clk), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(tx_ctl));

endmodule
