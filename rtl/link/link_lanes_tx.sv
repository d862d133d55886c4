// Forward lanes with serializers on both sides of the device and the forwarded clock.
module link_lanes_tx #(
  parameter logic [17:0] LEFT_LANES = 18'h0_000F    // lanes placed on the left side
) (
  input  logic        host_clk,
  input  logic        host_eclk,
  input  logic        host_rst,
  input  logic        host_clk_l,
  input  logic        host_eclk_l,
  input  logic        host_rst_l,

  input  logic [71:0] tx_word,
  output logic [17:0] link_tx_p,
  output logic        link_clk_p,
  output logic        left_reset                   // left side in reset, host_clk
);

  localparam int LEFT_COUNT = $countones(LEFT_LANES);

  function automatic int left_index(input int lane);
    int count = 0;
    for (int k = 0; k < lane; k++)
      if (LEFT_LANES[k]) count++;
    return count;
  endfunction

  // RIGHT SIDE
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] word_right;                       // the left lanes' bits go unused here
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge host_clk) word_right <= tx_word;

  ODDRX2F forwarded_clock (
    .SCLK(host_clk), .ECLK(host_eclk), .RST(1'b0),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(link_clk_p)
  );

  // LEFT SIDE CROSSING
  // host_clk_l runs at the frequency of host_clk with an unknown phase. The
  // FIFO is written and read every cycle, so its latency settles once after
  // a reset and the host absorbs it in lane deskew. Both sides are reset
  // together whenever either one is.
  logic [4*LEFT_COUNT-1:0] left_in, left_out, left_word;
  logic                    left_valid;
  logic                    left_rst_l_at_host, host_rst_at_left;
  logic                    write_rst, read_rst;

  sync_bits left_reset_to_host (.clk(host_clk), .d(host_rst_l), .q(left_rst_l_at_host));
  sync_bits host_reset_to_left (.clk(host_clk_l), .d(host_rst), .q(host_rst_at_left));

  always_ff @(posedge host_clk)   write_rst <= host_rst || left_rst_l_at_host;
  always_ff @(posedge host_clk_l) read_rst  <= host_rst_l || host_rst_at_left;

  assign left_reset = left_rst_l_at_host;

  for (genvar lane = 0; lane < 18; lane++) begin : gather
    if (LEFT_LANES[lane]) begin : left
      assign left_in[4*left_index(lane) +: 4] = tx_word[4*lane +: 4];
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(4 * LEFT_COUNT), .DEPTH_LOG2(3)) mesochronous (
    .wr_clk(host_clk), .wr_rst(write_rst),
    .wr_valid(1'b1), .wr_ready(), .wr_data(left_in),
    .rd_clk(host_clk_l), .rd_rst(read_rst),
    .rd_valid(left_valid), .rd_ready(1'b1), .rd_data(left_out)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge host_clk_l) left_word <= left_valid ? left_out : '0;

  // SERIALIZERS
  // D0 leaves first, so bit 4L of the word is the first bit of lane L.
  for (genvar lane = 0; lane < 18; lane++) begin : serializer
    if (LEFT_LANES[lane]) begin : left
      localparam int INDEX = left_index(lane);
      ODDRX2F gearbox (
        .SCLK(host_clk_l), .ECLK(host_eclk_l), .RST(1'b0),
        .D0(left_word[4*INDEX]), .D1(left_word[4*INDEX+1]),
        .D2(left_word[4*INDEX+2]), .D3(left_word[4*INDEX+3]),
        .Q(link_tx_p[lane])
      );
    end else begin : right
      ODDRX2F gearbox (
        .SCLK(host_clk), .ECLK(host_eclk), .RST(1'b0),
        .D0(word_right[4*lane]), .D1(word_right[4*lane+1]),
        .D2(word_right[4*lane+2]), .D3(word_right[4*lane+3]),
        .Q(link_tx_p[lane])
      );
    end
  end

endmodule
