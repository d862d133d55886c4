// Free-running clock from its own start time and half period, exact to the picosecond over long runs.
`timescale 1ps / 1ps

module link_tb_clock #(
  parameter real START_PS = 0.0,
  parameter real HALF_PS  = 1000.0
) (
  output logic clock
);

  initial begin
    longint count = 0;
    longint next;
    clock = 1'b0;
    forever begin
      next = longint'(START_PS + real'(count) * HALF_PS + 0.5);
      if (next > $time) #(next - $time);
      clock = !clock;
      count++;
    end
  end

endmodule

// Clock set of the host link testbenches. Every clock is made from its own
// start time and period, so the phases stay exact. The host samples our lanes
// mid-bit and sends its own words on a phase of the edge clock. Both dividers
// leave reset together, so host_clk_l trails host_clk by the left phase.
module link_tb_clocks #(
  parameter real BIT_PS = 1666.6667
) (
  input  logic gear_rst,
  output logic eng_clk,
  output logic eclk_r,
  output logic eclk_l,
  output logic host_sample_clk,
  output logic host_send_clk,
  output logic host_clk,
  output logic host_clk_l
);

  localparam real ENG_HALF_PS    = 5555.5556;
  localparam real EDGE_START_PS  = 777.0;
  localparam real LEFT_PHASE_PS  = 1234.0;
  localparam real HOST_SAMPLE_PS = 833.0;
  localparam real HOST_SEND_PS   = 2100.0;

  link_tb_clock #(.START_PS(2345.0), .HALF_PS(ENG_HALF_PS)) eng_clock (.clock(eng_clk));
  link_tb_clock #(.START_PS(EDGE_START_PS), .HALF_PS(BIT_PS)) edge_clock (.clock(eclk_r));
  link_tb_clock #(.START_PS(EDGE_START_PS + LEFT_PHASE_PS), .HALF_PS(BIT_PS)) left_clock (.clock(eclk_l));
  link_tb_clock #(.START_PS(EDGE_START_PS + HOST_SAMPLE_PS), .HALF_PS(BIT_PS)) sample_clock (.clock(host_sample_clk));
  link_tb_clock #(.START_PS(EDGE_START_PS + HOST_SEND_PS), .HALF_PS(BIT_PS)) send_clock (.clock(host_send_clk));

  CLKDIVF divider_r (.CLKI(eclk_r), .RST(gear_rst), .ALIGNWD(1'b0), .CDIVX(host_clk));
  CLKDIVF divider_l (.CLKI(eclk_l), .RST(gear_rst), .ALIGNWD(1'b0), .CDIVX(host_clk_l));

endmodule
