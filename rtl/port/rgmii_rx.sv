// RGMII receive pins captured on both RXC edges into one byte a cycle.
module rgmii_rx (
  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  output logic       rx_dv,
  output logic       rx_er,
  output logic [7:0] rx_data
);

  // The PHY delays RXC by a quarter period, so both edges sample mid-bit.
  logic [3:0] rise_data, fall_data;
  logic       rise_control, fall_control;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    IDDRX1F capture (
      .D(rxd[lane]), .SCLK(rxc), .RST(1'b0),
      .Q0(rise_data[lane]), .Q1(fall_data[lane]));
  end

  IDDRX1F capture_control (
    .D(rx_ctl), .SCLK(rxc), .RST(1'b0),
    .Q0(rise_control), .Q1(fall_control));

  // DECODE
  // The falling edge of RX_CTL carries RX_DV xor RX_ER.
  always_ff @(posedge rxc) begin
    rx_dv   <= rise_control;
    rx_er   <= rise_control ^ fall_control;
    rx_data <= {fall_data, rise_data};
  end

endmodule
