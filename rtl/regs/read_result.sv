// Debug read result of one group, kept beside its engine and read out one word at a time.
module read_result
  import toe_pkg::*;
#(
  parameter int WORDS = 4 + 2 * NIV        // context words, then two words an interval entry
) (
  input  logic                     clk,    // eng_clk
  input  logic                     rst,

  // result from the engine
  input  logic                     read_valid,
  input  context_t                 read_context,
  input  interval_t [NIV-1:0]      read_intervals,

  // word to the register bus
  input  logic                     word_select,
  input  logic [$clog2(WORDS)-1:0] word_index,
  output logic [31:0]              word
);

  // RESULT
  // The result is kept through a reset, and none is taken during one.
  logic [31:0] stored [WORDS];

  always_ff @(posedge clk)
    if (read_valid && !rst) begin
      for (int k = 0; k < 4; k++) stored[k] <= read_context[32*k +: 32];
      for (int k = 0; k < 2 * NIV; k++) stored[4 + k] <= read_intervals[k / 2][32*(k % 2) +: 32];
    end

  // WORD OUT
  // The select and index are registered again here, so the wire from the
  // register bus drives one flop a bit and not the multiplexer. A word is
  // taken at least four cycles after its address is set, two SCK rising edges
  // that are two cycles apart at the least, and this path needs three. keep
  // on the process stops synthesis from merging the copies of the two groups.
  logic                     select_copy;
  logic [$clog2(WORDS)-1:0] index_copy;

  (* keep *) always_ff @(posedge clk) begin
    select_copy <= word_select;
    index_copy  <= word_index;
  end

  // The word is zero unless selected, so the register bus merges it with its
  // other read words by an OR. The register bus selects only indexes below WORDS.
  always_ff @(posedge clk)
    word <= select_copy ? stored[index_copy] : '0;

endmodule
