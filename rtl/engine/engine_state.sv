// Context and interval RAMs with SECDED words, read and corrected for the update, written back from it.
module engine_state
  import toe_pkg::*;
(
  input  logic                clk,

  // read over four steps (address, raw word, syndrome, correction), with
  // read_conn held until the correction
  input  logic                read_step,
  input  logic [CONN_W-1:0]   read_conn,
  input  logic                syndrome_step,
  input  logic                correct_step,
  output context_t            ram_context,
  output interval_t [NIV-1:0] ram_intervals,
  output logic [2+NIV-1:0]    ram_single,      // word had one bit corrected
  output logic [2+NIV-1:0]    ram_double,      // word uncorrectable

  // forwarding from the write-back register
  input  logic                writeback_valid,

  // write-back
  input  logic                write_step,
  input  logic [CONN_W-1:0]   write_conn,
  input  context_t            write_context,
  input  interval_t [NIV-1:0] write_intervals
);

  localparam int WORDS = 2 + NIV;   // context words first

  // WRITE SIDE
  logic [63:0]       write_word [WORDS];
  logic [71:0]       encoded    [WORDS];
  logic [2*72-1:0]   context_store;
  logic [NIV*72-1:0] interval_store;

  always_comb begin
    write_word[0] = write_context[63:0];
    write_word[1] = write_context[127:64];
    for (int entry = 0; entry < NIV; entry++) write_word[2 + entry] = write_intervals[entry];
  end

  // One encoder a word keeps each loop within the elaborator's unroll limit.
  for (genvar index = 0; index < WORDS; index++) begin : g_encode
    assign encoded[index] = {secded_encode(write_word[index]), write_word[index]};
  end

  always_comb begin
    context_store = {encoded[1], encoded[0]};
    for (int entry = 0; entry < NIV; entry++) interval_store[72*entry +: 72] = encoded[2 + entry];
  end

  // RAMS
  logic [2*72-1:0]   context_out;
  logic [NIV*72-1:0] interval_out;
  engine_ram #(.WIDTH(2*72), .DEPTH(CONNS)) context_ram (
    .clk,
    .write_enable (write_step),
    .write_address(write_conn),
    .write_data   (context_store),
    .read_enable  (read_step),
    .read_address (read_conn),
    .read_data    (context_out)
  );

  engine_ram #(.WIDTH(NIV*72), .DEPTH(CONNS)) interval_ram (
    .clk,
    .write_enable (write_step),
    .write_address(write_conn),
    .write_data   (interval_store),
    .read_enable  (read_step),
    .read_address (read_conn),
    .read_data    (interval_out)
  );

  // READ SIDE
  logic [71:0] raw_word [WORDS];
  logic [63:0] corrected [WORDS];
  logic [WORDS-1:0] single;
  logic [WORDS-1:0] double;

  // The RAM output holds between reads, so the raw and syndrome registers
  // load every cycle and need no enable.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) raw_word[index] <= context_out[72*index +: 72];
    for (int entry = 0; entry < NIV; entry++) raw_word[2 + entry] <= interval_out[72*entry +: 72];
  end

  for (genvar index = 0; index < WORDS; index++) begin : g_decode
    engine_secded_decode decode (
      .clk,
      .word  (raw_word[index]),
      .data  (corrected[index]),
      .single(single[index]),
      .double(double[index])
    );
  end

  // FORWARDING
  // The write-back register holds the last request's result until the next
  // request has taken its correction register. Its RAM write lands before the
  // request after next reads, so one register covers every result still in
  // flight. The match is taken a cycle ahead and the choice is made in the
  // correction register itself.
  logic forward;

  always_ff @(posedge clk)
    if (syndrome_step) forward <= writeback_valid && write_conn == read_conn;

  always_ff @(posedge clk)
    if (correct_step) begin
      ram_context <= forward ? write_context : {corrected[1], corrected[0]};
      for (int entry = 0; entry < NIV; entry++)
        ram_intervals[entry] <= forward ? write_intervals[entry] : corrected[2 + entry];
      ram_single    <= forward ? '0 : single;
      ram_double    <= forward ? '0 : double;
    end

endmodule
