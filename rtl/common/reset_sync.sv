// Reset synchronizer with asynchronous assertion and release on the clock.
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst,   // active high, any clock
  output logic rst     // active high, released on clk
);

  // The chain also holds reset from configuration until its first release.
  /* verilator lint_off PROCASSINIT */
  logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  // Kept, so that synthesis does not merge the synchronizers of one reset
  // and clock in different units into one flop far from most of its loads.
  (* keep *) always_ff @(posedge clk or posedge arst)
    if (arst) chain <= '1;
    else      chain <= {chain[STAGES-2:0], 1'b0};

  assign rst = chain[STAGES-1];

endmodule
