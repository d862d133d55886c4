// Frame store of one port: records written at rx_clk, summaries and bytes read at eng_clk.
module port_fifo import toe_pkg::*, port_pkg::*; (
  // RECEIVE SIDE
  input  logic        rx_clk,
  input  logic        rx_rst,          // working state only, committed frames kept
  input  logic        rx_full_rst,     // committed pointer and frame count as well
  input  logic        frame_start,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        frame_end,
  input  logic        fcs_bad,
  input  logic        length_bad,
  input  summary_t    frame_summary,
  input  logic [3:0]  early_ready,
  input  logic        class_valid,
  output logic        busy,
  output logic        committed,       // event pulses for the counters
  output logic        dropped,
  output logic        bad_fcs,
  output logic        bad_sum,

  // ENGINE SIDE
  input  logic        eng_clk,
  input  logic        eng_rst,
  input  logic        hold_empty,      // committed frames hidden during a full reset
  output logic        summary_valid,
  output summary_t    summary,
  input  logic        summary_ready,
  input  logic        fifo_read_enable,
  input  logic [8:0]  fifo_read_address,
  output logic [71:0] fifo_read_data,
  input  logic [9:0]  release_pointer
);

  localparam int WORDS = FIFO_WORDS;

  // STORAGE
  // Two EBRs as 512 x 36 each. The control bits of every word are zero, so
  // only the data bits are stored.
  logic [63:0] storage [WORDS];
  logic        write_enable;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [63:0] read_data;

  always_ff @(posedge rx_clk)
    if (write_enable) storage[write_address] <= write_data;

  always_ff @(posedge eng_clk)
    if (read_enable) read_data <= storage[read_address];

  assign fifo_read_data = {8'd0, read_data};

  // RELEASE POINTER CROSSING
  // The mover's pointer jumps a frame at a time, so a copy steps one word a
  // cycle towards it and only the copy crosses, in gray code.
  logic [9:0] release_step, release_next, release_gray, release_gray_at_rx, release_at_rx;

  assign release_next = release_step + 1'b1;

  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      release_step <= '0;
      release_gray <= '0;
    end else if (release_step != release_pointer) begin
      release_step <= release_next;
      release_gray <= 10'(to_gray(16'(release_next)));
    end
  end

  sync_bits #(.WIDTH(10)) release_sync (
    .clk(rx_clk), .d(release_gray), .q(release_gray_at_rx));

  always_ff @(posedge rx_clk)
    release_at_rx <= 10'(from_gray(16'(release_gray_at_rx)));

  // WRITE SIDE STATE
  // The committed pointer and frame count survive a reset of the receive
  // domain alone, so frames already visible to the engine stay intact.
  logic [9:0]  committed_pointer;  // first word of the next record
  logic [7:0]  frame_count, frame_next;
  logic [7:0]  frame_gray;
  logic        active, ended, overflow, started, data_pending;
  logic        summary_open;       // started and no overflow, a cycle late
  logic        end_fcs_bad, end_length_bad;
  logic [2:0]  summary_pointer;    // next summary word to write, 5 when all are in
  logic [4:0]  summary_token;      // the same word one-hot, zero when all are in
  logic [9:0]  word_address;       // next data word
  logic [2:0]  lane;
  logic [63:0] assembler;
  logic        space;
  logic [4:0]  summary_complete;
  logic        write_data_word, write_summary_word;
  logic        finish, abort;
  logic [4:0][63:0] frame_summary_words;

  assign frame_summary_words = frame_summary;
  assign frame_next          = frame_count + 1'b1;
  assign busy = active;

  // WRITE PORT
  // Data words take the port first. The summary words are written in order,
  // each once it is complete and the first data word has shown that the
  // record fits. space is registered, which is safe because a data word
  // completes at most every eight cycles and the release pointer only grows.
  assign summary_complete   = {class_valid && ended, class_valid && (early_ready[3] || ended),
                               early_ready[2:0] | {3{class_valid}}};
  assign write_data_word    = active && data_pending && !overflow && space;
  assign write_summary_word = active && summary_open && !data_pending &&
                              |(summary_token & summary_complete);

  always_comb begin
    write_enable  = write_data_word || write_summary_word;
    write_address = data_pending ? word_address[8:0] : committed_pointer[8:0] + 9'(summary_pointer);
    write_data    = data_pending ? assembler : frame_summary_words[summary_pointer];
  end

  always_ff @(posedge rx_clk)
    space <= word_address - release_at_rx < 10'(WORDS);

  // summary_open lags started, which is set long before the first summary
  // word is complete, and overflow, which only stops writes that would land
  // above the summary words in any case.
  always_ff @(posedge rx_clk)
    summary_open <= started && !overflow;

  // RECORD SEQUENCE
  // The frame count moves with the write of the last summary word. The
  // engine side sees it two eng_clk edges later at the earliest, when the
  // word is long in the store.
  assign abort  = active && ended && (end_fcs_bad || end_length_bad || overflow);
  assign finish = active && ended && class_valid && started && summary_token[SUMMARY_WORDS-1] &&
                  !data_pending && !overflow && !end_fcs_bad && !end_length_bad;

  always_ff @(posedge rx_clk) begin
    committed <= 1'b0;
    dropped   <= 1'b0;
    bad_fcs   <= 1'b0;
    bad_sum   <= 1'b0;

    if (rx_rst) begin
      active <= 1'b0;
    end else if (frame_start) begin
      active          <= 1'b1;
      ended           <= 1'b0;
      overflow        <= 1'b0;
      started         <= 1'b0;
      data_pending    <= 1'b0;
      summary_pointer <= '0;
      summary_token   <= 5'b00001;
      lane            <= '0;
      word_address    <= committed_pointer + 10'(SUMMARY_WORDS);
    end else if (active) begin
      if (byte_valid) begin
        assembler[8*lane +: 8] <= byte_data;
        lane <= lane + 1'b1;
        if (lane == 3'd7) data_pending <= 1'b1;
      end

      if (data_pending) begin
        data_pending <= 1'b0;
        if (write_data_word) begin
          word_address <= word_address + 1'b1;
          started      <= 1'b1;
        end else begin
          overflow <= 1'b1;
        end
      end

      if (write_summary_word) begin
        summary_pointer <= summary_pointer + 1'b1;
        summary_token   <= summary_token << 1;
      end

      if (frame_end) begin
        ended          <= 1'b1;
        end_fcs_bad    <= fcs_bad;
        end_length_bad <= length_bad;
        if (lane != 3'd0) data_pending <= 1'b1;
      end

      if (abort) begin
        active  <= 1'b0;
        bad_fcs <= end_fcs_bad;
        dropped <= !end_fcs_bad;
      end

      if (finish) begin
        active    <= 1'b0;
        committed <= 1'b1;
        bad_sum   <= frame_summary.frame_class == CLS_BAD_SUM ||
                     frame_summary.frame_class == CLS_MALFORMED;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_full_rst) begin
      committed_pointer <= '0;
      frame_count       <= '0;
      frame_gray        <= '0;
    end else if (finish && !rx_rst) begin
      committed_pointer <= word_address;
      frame_count       <= frame_next;
      frame_gray        <= 8'(to_gray(16'(frame_next)));
    end
  end

  // ENGINE SIDE
  // The committed frame count crosses in gray code. The next summary is
  // fetched in read cycles that the mover leaves free.
  logic [7:0] frame_gray_at_eng, taken_frames, taken_next, taken_gray;
  logic       available;
  logic [9:0] next_base;
  logic [2:0] fetch_index, capture_index;
  logic       fetch, capture;
  logic [4:0][63:0] summary_words;
  logic [8:0] record_words;

  sync_bits #(.WIDTH(8)) frame_sync (
    .clk(eng_clk), .d(frame_gray), .q(frame_gray_at_eng));

  // Both counts are compared in gray code, which saves a cycle of latency.
  assign available  = !hold_empty && frame_gray_at_eng != taken_gray;
  assign taken_next = taken_frames + 1'b1;
  assign fetch      = !eng_rst && !fifo_read_enable && !summary_valid &&
                      fetch_index < 3'(SUMMARY_WORDS) && available;

  assign read_enable  = fifo_read_enable || fetch;
  assign read_address = fifo_read_enable ? fifo_read_address : next_base[8:0] + 9'(fetch_index);
  assign summary      = summary_words;
  assign record_words = 9'(SUMMARY_WORDS) + 9'((12'(summary.frame_length) + 12'd7) >> 3);

  always_ff @(posedge eng_clk) begin
    capture       <= fetch;
    capture_index <= fetch_index;

    if (capture) summary_words[capture_index] <= read_data;

    if (eng_rst) begin
      summary_valid <= 1'b0;
      taken_frames  <= '0;
      taken_gray    <= '0;
      next_base     <= '0;
      fetch_index   <= '0;
    end else begin
      if (fetch) fetch_index <= fetch_index + 1'b1;
      if (capture && capture_index == 3'(SUMMARY_WORDS - 1)) summary_valid <= 1'b1;

      if (summary_valid && summary_ready) begin
        summary_valid <= 1'b0;
        fetch_index   <= '0;
        taken_frames  <= taken_next;
        taken_gray    <= 8'(to_gray(16'(taken_next)));
        next_base     <= next_base + 10'(record_words);
      end
    end
  end

endmodule
