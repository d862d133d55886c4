// Placement test of the pin plan with the clock block and every pin's I/O register type.
module pin_test_top (
  input  logic        clk25,

  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,

  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  output logic        sdram_clk_o,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  output logic [17:0] link_tx_p,
  output logic        link_clk_p,
  input  logic [2:0]  link_rx_p,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io
);

  localparam int LEFT_LANES = 4;

  // CLOCKS AND RESETS
  logic tx_clk, sdram_clk, sdram_clk_pin, sdram_clk_rd, eng_clk;
  logic host_clk, host_eclk, host_clk_l, host_eclk_l;
  logic base_rst, tx_rst, sdram_rst, eng_rst, host_rst, host_rst_l;
  logic host_gear_rst, host_gear_rst_l;

  toe_clocks clocks (
    .clk25, .ext_reset(1'b0),
    .sw_rst_tx(1'b0), .sw_rst_sdram(1'b0), .sw_rst_eng(1'b0), .sw_rst_host(1'b0), .sw_rst_host_l(1'b0),
    .tx_clk, .sdram_clk, .sdram_clk_pin, .sdram_clk_rd, .eng_clk,
    .host_clk, .host_eclk, .host_clk_l, .host_eclk_l,
    .base_rst, .tx_rst, .sdram_rst, .eng_rst, .host_rst, .host_rst_l,
    .host_gear_rst, .host_gear_rst_l
  );

  // RGMII RECEIVE
  logic [7:0] rx_fold;

  for (genvar port = 0; port < 8; port++) begin : rx_port
    logic [4:0] low, high;
    logic       rx_rst;

    reset_sync rx_reset_sync (.clk(rgmii_rxc[port]), .arst(base_rst), .rst(rx_rst));

    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : capture
      IDDRX1F capture_ddr (
        .D(bit_index == 4 ? rgmii_rx_ctl[port] : rgmii_rxd[4*port + bit_index]),
        .SCLK(rgmii_rxc[port]), .RST(1'b0), .Q0(low[bit_index]), .Q1(high[bit_index])
      );
    end

    always_ff @(posedge rgmii_rxc[port])
      if (rx_rst) rx_fold[port] <= 1'b0;
      else        rx_fold[port] <= ^{low, high};
  end

  // RGMII TRANSMIT
  for (genvar port = 0; port < 8; port++) begin : tx_port
    logic [1:0] fold_sync;
    logic [4:0] count;

    always_ff @(posedge tx_clk)
      if (tx_rst) begin
        fold_sync <= '0;
        count     <= '0;
      end else begin
        fold_sync <= {fold_sync[0], rx_fold[port]};
        count     <= count + {4'd0, fold_sync[1]} + 1'b1;
      end

    ODDRX1F clock_ddr (.SCLK(tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc[port]));
    ODDRX1F control_ddr (
      .SCLK(tx_clk), .RST(1'b0), .D0(fold_sync[1]), .D1(count[4]), .Q(rgmii_tx_ctl[port])
    );
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : data
      ODDRX1F data_ddr (
        .SCLK(tx_clk), .RST(1'b0), .D0(count[bit_index] ^ fold_sync[1]),
        .D1(count[bit_index + 1]), .Q(rgmii_txd[4*port + bit_index])
      );
    end
  end

  // SDRAM
  logic [31:0] read_capture, read_data;
  logic [22:0] sdram_count;
  logic        sdram_drive;

  ODDRX1F sdram_clock_ddr (.SCLK(sdram_clk_pin), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk_o));

  always_ff @(posedge sdram_clk_rd)
    read_capture <= sdram_dq;

  always_ff @(posedge sdram_clk)
    if (sdram_rst) begin
      sdram_count <= '0;
      read_data   <= '0;
      sdram_drive <= 1'b0;
    end else begin
      sdram_count <= sdram_count + 1'b1;
      read_data   <= read_capture;
      sdram_drive <= sdram_count[0];
    end

  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = sdram_count[4:0] ^ read_data[4:0];
  assign sdram_ba  = sdram_count[6:5] ^ read_data[6:5];
  assign sdram_a   = sdram_count[19:7] ^ read_data[19:7];
  assign sdram_dqm = sdram_count[22:19] ^ read_data[31:28];
  assign sdram_dq  = sdram_drive ? {read_data[30:0], sdram_count[22]} : 'z;

  // REGISTER PORT AND PHY MANAGEMENT
  logic [5:0] qspi_sample;
  logic [3:0] qspi_out;
  logic       qspi_drive;
  logic       mdio_out, mdio_drive, mdio_in;

  always_ff @(posedge eng_clk)
    if (eng_rst) begin
      qspi_sample <= '0;
      qspi_out    <= '0;
      qspi_drive  <= 1'b0;
      mdio_out    <= 1'b0;
      mdio_drive  <= 1'b0;
      mdio_in     <= 1'b0;
      phy_mdc     <= 1'b0;
      phy_reset_n <= 1'b0;
    end else begin
      qspi_sample <= {qspi_sck, qspi_cs_n, qspi_io};
      qspi_out    <= qspi_sample[3:0] ^ {4{mdio_in}};
      qspi_drive  <= !qspi_sample[4];
      mdio_in     <= phy_mdio;
      mdio_out    <= ^qspi_sample;
      mdio_drive  <= qspi_sample[5];
      phy_mdc     <= !phy_mdc;
      phy_reset_n <= 1'b1;
    end

  assign qspi_io  = qspi_drive ? qspi_out : 'z;
  assign phy_mdio = mdio_drive ? mdio_out : 1'bz;

  // HOST LINK RETURN LANES
  logic [11:0] return_word;

  for (genvar lane = 0; lane < 3; lane++) begin : return_lane
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) lane_delay (
      .A(link_rx_p[lane]), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed), .CFLAG()
    );
    IDDRX2F lane_ddr (
      .D(delayed), .SCLK(host_clk), .ECLK(host_eclk), .RST(host_gear_rst), .ALIGNWD(1'b0),
      .Q0(return_word[4*lane]), .Q1(return_word[4*lane + 1]),
      .Q2(return_word[4*lane + 2]), .Q3(return_word[4*lane + 3])
    );
  end

  // HOST LINK FORWARD LANES
  logic [71:0] word_right;
  logic [15:0] word_left;

  always_ff @(posedge host_clk)
    if (host_rst) word_right <= '0;
    else          word_right <= {word_right[59:0], return_word} + 1'b1;

  always_ff @(posedge host_clk_l)
    if (host_rst_l) word_left <= '0;
    else            word_left <= word_left + 1'b1;

  for (genvar lane = 0; lane < 18; lane++) begin : forward_lane
    if (lane < LEFT_LANES) begin : left
      ODDRX2F lane_ddr (
        .SCLK(host_clk_l), .ECLK(host_eclk_l), .RST(host_gear_rst_l),
        .D0(word_left[4*lane]), .D1(word_left[4*lane + 1]),
        .D2(word_left[4*lane + 2]), .D3(word_left[4*lane + 3]), .Q(link_tx_p[lane])
      );
    end else begin : right
      ODDRX2F lane_ddr (
        .SCLK(host_clk), .ECLK(host_eclk), .RST(host_gear_rst),
        .D0(word_right[4*lane]), .D1(word_right[4*lane + 1]),
        .D2(word_right[4*lane + 2]), .D3(word_right[4*lane + 3]), .Q(link_tx_p[lane])
      );
    end
  end

  ODDRX2F forwarded_clock_ddr (
    .SCLK(host_clk), .ECLK(host_eclk), .RST(host_gear_rst),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(link_clk_p)
  );

endmodule
