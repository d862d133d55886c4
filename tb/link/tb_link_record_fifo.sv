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

  // REFERENCE
  // The plain queue with a skid register behind it must match the merged
  // output register in every cycle.
  logic             reference_wr_ready, queue_valid, queue_ready, reference_valid;
  logic [WIDTH-1:0] queue_data, reference_data;
  int               read_mismatches = 0, write_mismatches = 0;
  int               spare_cycles = 0;

  link_record_fifo_reference reference (
    .wr_clk, .wr_rst, .wr_valid, .wr_ready(reference_wr_ready), .wr_data,
    .rd_clk, .rd_rst, .rd_valid(queue_valid), .rd_ready(queue_ready), .rd_data(queue_data)
  );

  skid_reg #(.WIDTH(WIDTH)) reference_skid (
    .clk(rd_clk), .rst(rd_rst),
    .in_valid(queue_valid), .in_ready(queue_ready), .in_data(queue_data),
    .out_valid(reference_valid), .out_ready(rd_ready), .out_data(reference_data)
  );

  always_ff @(posedge rd_clk) begin
    if (dut.spare_valid) spare_cycles <= spare_cycles + 1;
    if (rd_valid !== reference_valid || (rd_valid && rd_data !== reference_data)) begin
      read_mismatches <= read_mismatches + 1;
      if (read_mismatches < 5) $display("read cycle differs from the reference: valid %b %b, data %h %h",
                                   rd_valid, reference_valid, rd_data, reference_data);
    end
  end

  always_ff @(posedge wr_clk)
    if (!wr_rst && wr_ready !== reference_wr_ready) begin
      write_mismatches <= write_mismatches + 1;
      if (write_mismatches < 5) $display("write ready differs from the reference");
    end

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

  // A FIFO that stops delivering ends the run as a failure.
  localparam longint TIME_LIMIT_PS = 64'd10_000_000_000;   // 10 ms, 35 times a passing run (282 us)

  initial begin
    #(TIME_LIMIT_PS);
    $display("FAIL: %0d of %0d words read when the time limit of 10 ms ran out", read_count, WORDS);
    $finish;
  end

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
    if (read_mismatches + write_mismatches != 0 || spare_cycles == 0) begin
      $display("FAIL: %0d read and %0d write cycles differ from the reference, spare held %0d cycles",
               read_mismatches, write_mismatches, spare_cycles);
      errors = errors + 1;
    end
    if (errors == 0) $display("PASS: %0d words in order, FIFO full in %0d write cycles, reference matched, spare held %0d cycles",
                              WORDS, full_seen, spare_cycles);
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
