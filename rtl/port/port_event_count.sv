// Event counter whose events arrive from another clock domain.
module port_event_count import port_pkg::*; (
  input  logic        source_clk,
  input  logic        source_event,
  input  logic        clk,
  input  logic        rst,
  output logic [8:0]  count       // wraps, the register bus keeps the whole count
);

  // The source side is never reset, so a reset of either domain alone
  // neither loses nor invents a step of the gray code.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] source_count = '0;
  logic [2:0] source_gray  = '0;
  /* verilator lint_on PROCASSINIT */
  logic [2:0] source_next, gray_at_destination, gray_seen;

  assign source_next = source_count + 1'b1;

  always_ff @(posedge source_clk)
    if (source_event) begin
      source_count <= source_next;
      source_gray  <= 3'(to_gray(16'(source_next)));
    end

  sync_bits #(.WIDTH(3)) event_sync (.clk, .d(source_gray), .q(gray_at_destination));

  // Up to seven events between two samples are counted.
  logic [2:0] step;

  assign step = 3'(from_gray(16'(gray_at_destination))) - 3'(from_gray(16'(gray_seen)));

  always_ff @(posedge clk) begin
    gray_seen <= gray_at_destination;
    if (rst) count <= '0;
    else     count <= count + 9'(step);
  end

endmodule
