// Random traffic through the record FIFO on two unrelated clocks, checked word for word.
module tb_link_record_fifo;

  localparam int WIDTH = 67;
  localparam int WORDS = 20000;

  logic wr_clk = 1'b0, rd_clk = 1'b0;
  logic wr_rst = 1'b1, rd_rst = 1'b1;
  logic wr_valid, wr_ready, rd_valid, rd_ready;
  logic [WIDTH-1:0] wr_data, rd_data;

  always #5555 wr_clk = !wr_clk;   // 90 MHz
  always #3333 rd_clk = !rd_clk;   // 150 MHz

  link_record_fifo dut (.*);

  function automatic logic [WIDTH-1:0] word_of(input int index);
    return {3'(index * 7), 32'(index * 32'h9E3779B9), 32'(index)};
  endfunction

  // WRITER
  int written = 0;
  int write_phase = 0;

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) written <= written + 1;
    write_phase <= write_phase + 1;
  end

  // Bursts at full rate alternate with random gaps
  assign wr_valid = !wr_rst && written < WORDS && (write_phase % 4096 < 3000 || $urandom % 3 == 0);
  assign wr_data  = word_of(written);

  // READER
  int read_count = 0;
  int errors = 0;
  int full_seen = 0;
  int read_phase = 0;

  // Long reader stalls fill the FIFO, short ones test the fetch limit
  always_ff @(posedge rd_clk) begin
    read_phase <= read_phase + 1;
    rd_ready <= $urandom % 8 != 0 && read_phase % 6000 < 5000;
    if (rd_valid && rd_ready) begin
      if (rd_data !== word_of(read_count)) begin
        errors <= errors + 1;
        if (errors < 5) $display("word %0d: expected %h got %h", read_count, word_of(read_count), rd_data);
      end
      read_count <= read_count + 1;
    end
  end

  always_ff @(posedge wr_clk) if (!wr_rst && !wr_ready) full_seen <= full_seen + 1;

  initial begin
    rd_ready = 1'b0;
    repeat (4) @(posedge wr_clk);
    wr_rst = 1'b0;
    rd_rst = 1'b0;
    wait (read_count == WORDS);
    repeat (20) @(posedge rd_clk);
    if (rd_valid) begin
      $display("FAIL: word beyond the last one is offered");
      errors = errors + 1;
    end
    if (full_seen == 0) begin
      $display("FAIL: the FIFO never filled, so the full case was not exercised");
      errors = errors + 1;
    end
    if (errors == 0) $display("PASS: %0d words in order, FIFO full in %0d write cycles", WORDS, full_seen);
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
