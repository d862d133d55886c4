// Flop chain for quasi-static or gray-coded bits entering a clock domain.
module sync_bits #(
  parameter int   WIDTH  = 1,
  parameter int   STAGES = 2,
  parameter logic INIT   = 1'b0    // value of every stage after configuration
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [WIDTH-1:0] chain [STAGES] = '{default: {WIDTH{INIT}}};
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    chain[0] <= d;
    for (int stage = 1; stage < STAGES; stage++)
      chain[stage] <= chain[stage-1];
  end

  assign q = chain[STAGES-1];

endmodule
