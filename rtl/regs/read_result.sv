// Debug read result of one group, kept beside its engine and read out one word at a time.
module read_result
  import toe_pkg::*;
#(
  parameter int WORDS = 4 + 2 * NIV        // context words, then two words an interval entry
) (
  input  logic                     clk,    // eng_clk
  input  logic                     rst,

  // result from the engine, steady from read_start until read_valid
  input  logic                     read_start,
  input  logic                     read_valid,
  input  context_t                 read_context,
  input  interval_t [NIV-1:0]      read_intervals,

  // word to the register bus
  input  logic                     word_select,
  input  logic [$clog2(WORDS)-1:0] word_index,
  output logic [31:0]              word
);

  localparam int ROWS    = (WORDS + 3) / 4;   // four words a row
  localparam int INDEX_W = $clog2(WORDS);
  localparam int ROW_W   = INDEX_W - 2;

  if (4 * ROWS != WORDS || 2 ** ROW_W < ROWS) begin : g_row_check
    $error("read_result: the result does not fill whole rows");
  end

  // COPY
  // The result is copied a row a cycle, from the cycle after read_start, into
  // the bank that is not shown, and that bank is shown from read_valid on. A
  // reset stops the copy and keeps the bank shown, so the last whole result
  // is kept through a reset and none is taken during one. The rows sit in
  // distributed RAM rather than flip-flops, which the WAN list would fill.
  logic [128*ROWS-1:0] source;
  logic                copying;
  logic [ROW_W-1:0]    copy_row;
  logic                shown = 1'b0;         // bank read by the register bus
  logic [127:0]        rows [2 * 2**ROW_W];

  assign source = {read_intervals, read_context};

  always_ff @(posedge clk)
    if (rst) begin
      copying  <= 1'b0;
      copy_row <= '0;
    end else if (read_start) begin
      copying  <= 1'b1;
      copy_row <= '0;
    end else if (copying) begin
      copy_row <= copy_row + 1'b1;
      if (copy_row == ROW_W'(ROWS - 1)) copying <= 1'b0;
    end

  always_ff @(posedge clk)
    if (copying && !rst) rows[{!shown, copy_row}] <= source[128*copy_row +: 128];

  always_ff @(posedge clk)
    if (read_valid && !rst) shown <= !shown;

  // WORD OUT
  // The select and index are registered again here, so the wire from the
  // register bus drives one flop a bit and not the multiplexer. A word is
  // taken at least four cycles after its address is set, two SCK rising edges
  // that are two cycles apart at the least, and this path needs three. keep
  // on the process stops synthesis from merging the copies of the two groups.
  logic               select_copy;
  logic [INDEX_W-1:0] index_copy;
  logic [127:0]       row_out;

  (* keep *) always_ff @(posedge clk) begin
    select_copy <= word_select;
    index_copy  <= word_index;
  end

  assign row_out = rows[{shown, index_copy[INDEX_W-1:2]}];

  // The word is zero unless selected, so the register bus merges it with its
  // other read words by an OR. The register bus selects only indexes below WORDS.
  always_ff @(posedge clk)
    word <= select_copy ? row_out[32*index_copy[1:0] +: 32] : '0;

endmodule
