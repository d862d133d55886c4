# CLOCKS
FREQUENCY PORT "clk25" 25 MHZ;
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[2]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[3]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[4]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[5]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[6]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[7]" 125 MHZ;
FREQUENCY NET "tx_clk" 125 MHZ;
FREQUENCY NET "sdram_clk" 125 MHZ;
FREQUENCY NET "sdram_clk_pin" 125 MHZ;
FREQUENCY NET "sdram_clk_rd" 125 MHZ;
FREQUENCY NET "eng_clk" 90 MHZ;
FREQUENCY NET "host_eclk" 300 MHZ;
FREQUENCY NET "host_clk" 150 MHZ;
FREQUENCY NET "host_eclk_l" 300 MHZ;
FREQUENCY NET "host_clk_l" 150 MHZ;

# BANK SUPPLIES
BANK 0 VCCIO 2.5 V;
BANK 1 VCCIO 2.5 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 3.3 V;
BANK 7 VCCIO 2.5 V;

# BOARD OSCILLATOR AND PHY MANAGEMENT, BANK 7
LOCATE COMP "clk25" SITE "K4";
IOBUF PORT "clk25" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_mdc" SITE "B1";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_mdio" SITE "B3";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "C4";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# RGMII PORT 0, BANK 7
LOCATE COMP "rgmii_rxc[0]" SITE "N6";
IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[0]" SITE "N5";
IOBUF PORT "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "M6";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "M4";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "H4";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "L5";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[0]" SITE "H5";
IOBUF PORT "rgmii_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[0]" SITE "H6";
IOBUF PORT "rgmii_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "E4";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "F3";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "E3";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "D1";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII PORT 1, BANK 0
LOCATE COMP "rgmii_rxc[1]" SITE "E11";
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[1]" SITE "D11";
IOBUF PORT "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[4]" SITE "E10";
IOBUF PORT "rgmii_rxd[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[5]" SITE "D10";
IOBUF PORT "rgmii_rxd[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[6]" SITE "C10";
IOBUF PORT "rgmii_rxd[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[7]" SITE "B10";
IOBUF PORT "rgmii_rxd[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[1]" SITE "D5";
IOBUF PORT "rgmii_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[1]" SITE "C5";
IOBUF PORT "rgmii_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[4]" SITE "E6";
IOBUF PORT "rgmii_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[5]" SITE "D6";
IOBUF PORT "rgmii_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[6]" SITE "C6";
IOBUF PORT "rgmii_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[7]" SITE "B6";
IOBUF PORT "rgmii_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII PORT 2, BANK 0
LOCATE COMP "rgmii_rxc[2]" SITE "A12";
IOBUF PORT "rgmii_rxc[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[2]" SITE "A13";
IOBUF PORT "rgmii_rx_ctl[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[8]" SITE "A10";
IOBUF PORT "rgmii_rxd[8]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[9]" SITE "A11";
IOBUF PORT "rgmii_rxd[9]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[10]" SITE "C11";
IOBUF PORT "rgmii_rxd[10]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[11]" SITE "B11";
IOBUF PORT "rgmii_rxd[11]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[2]" SITE "A8";
IOBUF PORT "rgmii_txc[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[2]" SITE "A9";
IOBUF PORT "rgmii_tx_ctl[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[8]" SITE "B8";
IOBUF PORT "rgmii_txd[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[9]" SITE "C8";
IOBUF PORT "rgmii_txd[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[10]" SITE "E8";
IOBUF PORT "rgmii_txd[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[11]" SITE "D8";
IOBUF PORT "rgmii_txd[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII PORT 3, BANK 1
LOCATE COMP "rgmii_rxc[3]" SITE "D13";
IOBUF PORT "rgmii_rxc[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[3]" SITE "D14";
IOBUF PORT "rgmii_rx_ctl[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[12]" SITE "C13";
IOBUF PORT "rgmii_rxd[12]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[13]" SITE "C14";
IOBUF PORT "rgmii_rxd[13]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[14]" SITE "B13";
IOBUF PORT "rgmii_rxd[14]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[15]" SITE "B14";
IOBUF PORT "rgmii_rxd[15]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[3]" SITE "B16";
IOBUF PORT "rgmii_txc[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[3]" SITE "C16";
IOBUF PORT "rgmii_tx_ctl[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[12]" SITE "A16";
IOBUF PORT "rgmii_txd[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[13]" SITE "A17";
IOBUF PORT "rgmii_txd[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[14]" SITE "B17";
IOBUF PORT "rgmii_txd[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[15]" SITE "C17";
IOBUF PORT "rgmii_txd[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII PORT 4 RECEIVE, BANK 2
LOCATE COMP "rgmii_rxc[4]" SITE "K23";
IOBUF PORT "rgmii_rxc[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[4]" SITE "L23";
IOBUF PORT "rgmii_rx_ctl[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[16]" SITE "M21";
IOBUF PORT "rgmii_rxd[16]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[17]" SITE "M23";
IOBUF PORT "rgmii_rxd[17]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[18]" SITE "H23";
IOBUF PORT "rgmii_rxd[18]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[19]" SITE "L22";
IOBUF PORT "rgmii_rxd[19]" IO_TYPE=LVCMOS25;

# RGMII PORT 4 TRANSMIT, BANK 1
LOCATE COMP "rgmii_txc[4]" SITE "B21";
IOBUF PORT "rgmii_txc[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[4]" SITE "C21";
IOBUF PORT "rgmii_tx_ctl[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[16]" SITE "D21";
IOBUF PORT "rgmii_txd[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[17]" SITE "E21";
IOBUF PORT "rgmii_txd[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[18]" SITE "C22";
IOBUF PORT "rgmii_txd[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[19]" SITE "D22";
IOBUF PORT "rgmii_txd[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII PORT 5, BANK 2
LOCATE COMP "rgmii_rxc[5]" SITE "N21";
IOBUF PORT "rgmii_rxc[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[5]" SITE "N22";
IOBUF PORT "rgmii_rx_ctl[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[20]" SITE "H22";
IOBUF PORT "rgmii_rxd[20]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[21]" SITE "H21";
IOBUF PORT "rgmii_rxd[21]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[22]" SITE "E23";
IOBUF PORT "rgmii_rxd[22]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[23]" SITE "F24";
IOBUF PORT "rgmii_rxd[23]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[5]" SITE "E24";
IOBUF PORT "rgmii_txc[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[5]" SITE "D26";
IOBUF PORT "rgmii_tx_ctl[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[20]" SITE "B26";
IOBUF PORT "rgmii_txd[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[21]" SITE "B24";
IOBUF PORT "rgmii_txd[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[22]" SITE "C23";
IOBUF PORT "rgmii_txd[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[23]" SITE "C24";
IOBUF PORT "rgmii_txd[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII PORT 6, BANK 3
LOCATE COMP "rgmii_rxc[6]" SITE "H25";
IOBUF PORT "rgmii_rxc[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[6]" SITE "H26";
IOBUF PORT "rgmii_rx_ctl[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[24]" SITE "K24";
IOBUF PORT "rgmii_rxd[24]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[25]" SITE "L24";
IOBUF PORT "rgmii_rxd[25]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[26]" SITE "K26";
IOBUF PORT "rgmii_rxd[26]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[27]" SITE "L26";
IOBUF PORT "rgmii_rxd[27]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[6]" SITE "R21";
IOBUF PORT "rgmii_txc[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[6]" SITE "T23";
IOBUF PORT "rgmii_tx_ctl[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[24]" SITE "U21";
IOBUF PORT "rgmii_txd[24]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[25]" SITE "U23";
IOBUF PORT "rgmii_txd[25]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[26]" SITE "W22";
IOBUF PORT "rgmii_txd[26]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[27]" SITE "W21";
IOBUF PORT "rgmii_txd[27]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RGMII PORT 7, BANK 3
LOCATE COMP "rgmii_rxc[7]" SITE "H24";
IOBUF PORT "rgmii_rxc[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[7]" SITE "J24";
IOBUF PORT "rgmii_rx_ctl[7]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[28]" SITE "N24";
IOBUF PORT "rgmii_rxd[28]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[29]" SITE "M24";
IOBUF PORT "rgmii_rxd[29]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[30]" SITE "P21";
IOBUF PORT "rgmii_rxd[30]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[31]" SITE "N23";
IOBUF PORT "rgmii_rxd[31]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[7]" SITE "R24";
IOBUF PORT "rgmii_txc[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[7]" SITE "P24";
IOBUF PORT "rgmii_tx_ctl[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[28]" SITE "T25";
IOBUF PORT "rgmii_txd[28]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[29]" SITE "R26";
IOBUF PORT "rgmii_txd[29]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[30]" SITE "U26";
IOBUF PORT "rgmii_txd[30]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[31]" SITE "T26";
IOBUF PORT "rgmii_txd[31]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# HOST LINK LEFT LANES, BANK 7
LOCATE COMP "link_tx_p[0]" SITE "F2";
IOBUF PORT "link_tx_p[0]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_p[1]" SITE "F5";
IOBUF PORT "link_tx_p[1]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_p[2]" SITE "J6";
IOBUF PORT "link_tx_p[2]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_p[3]" SITE "K5";
IOBUF PORT "link_tx_p[3]" IO_TYPE=LVDS;

# HOST LINK RIGHT LANES, BANK 2
LOCATE COMP "link_tx_p[4]" SITE "C26";
IOBUF PORT "link_tx_p[4]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_p[5]" SITE "D23";
IOBUF PORT "link_tx_p[5]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_p[6]" SITE "D25";
IOBUF PORT "link_tx_p[6]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_p[7]" SITE "F25";
IOBUF PORT "link_tx_p[7]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_p[8]" SITE "F22";
IOBUF PORT "link_tx_p[8]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_p[9]" SITE "J21";
IOBUF PORT "link_tx_p[9]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_p[10]" SITE "K22";
IOBUF PORT "link_tx_p[10]" IO_TYPE=LVDS;

# HOST LINK RIGHT LANES AND FORWARDED CLOCK, BANK 3
LOCATE COMP "link_clk_p" SITE "K25";
IOBUF PORT "link_clk_p" IO_TYPE=LVDS;
LOCATE COMP "link_tx_p[11]" SITE "L25";
IOBUF PORT "link_tx_p[11]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_p[12]" SITE "N26";
IOBUF PORT "link_tx_p[12]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_p[13]" SITE "P23";
IOBUF PORT "link_tx_p[13]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_p[14]" SITE "R23";
IOBUF PORT "link_tx_p[14]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_p[15]" SITE "V23";
IOBUF PORT "link_tx_p[15]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_p[16]" SITE "W23";
IOBUF PORT "link_tx_p[16]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_p[17]" SITE "T24";
IOBUF PORT "link_tx_p[17]" IO_TYPE=LVDS;

# HOST LINK RETURN LANES, BANK 3
LOCATE COMP "link_rx_p[0]" SITE "P25";
IOBUF PORT "link_rx_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_p[1]" SITE "V26";
IOBUF PORT "link_rx_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_p[2]" SITE "V24";
IOBUF PORT "link_rx_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;

# SDRAM ADDRESS AND CLOCK ENABLE, BANK 4
LOCATE COMP "sdram_a[0]" SITE "AA22";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "AA23";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "AB24";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "AA24";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "AB25";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "AA25";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "AE25";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "AD25";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "AF25";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "AE26";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "AD26";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "AC26";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "AB26";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "AA26";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM CLOCK, COMMAND, BANK ADDRESS AND MASKS, BANK 6
LOCATE COMP "sdram_clk_o" SITE "U1";
IOBUF PORT "sdram_clk_o" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "T2";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "R1";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "V1";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "U2";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "P2";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "P1";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "T3";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "U3";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[2]" SITE "R3";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[3]" SITE "P3";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM DATA, BANK 6
LOCATE COMP "sdram_dq[0]" SITE "H3";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[1]" SITE "J3";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[2]" SITE "H2";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[3]" SITE "H1";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[4]" SITE "K2";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[5]" SITE "J1";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[6]" SITE "K3";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[7]" SITE "L3";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[8]" SITE "L2";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[9]" SITE "M1";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[10]" SITE "K1";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[11]" SITE "L1";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[12]" SITE "N1";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[13]" SITE "N2";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[14]" SITE "N3";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[15]" SITE "M3";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[16]" SITE "P4";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[17]" SITE "P5";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[18]" SITE "P6";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[19]" SITE "N4";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[20]" SITE "R4";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[21]" SITE "T5";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[22]" SITE "R6";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[23]" SITE "T4";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[24]" SITE "V4";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[25]" SITE "U5";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[26]" SITE "U6";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[27]" SITE "U4";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[28]" SITE "W4";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[29]" SITE "V6";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[30]" SITE "W5";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[31]" SITE "W6";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# QSPI REGISTER PORT, BANK 1
LOCATE COMP "qspi_sck" SITE "C19";
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS25;
LOCATE COMP "qspi_cs_n" SITE "B19";
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "qspi_io[0]" SITE "A18";
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "qspi_io[1]" SITE "A19";
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "qspi_io[2]" SITE "A21";
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "qspi_io[3]" SITE "A22";
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
