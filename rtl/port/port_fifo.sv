// Frame store of one port: records written at rx_clk, summaries and bytes read at eng_clk.
module port_fifo import toe_pkg::*, port_pkg::*; (
  // RECEIVE SIDE
  input  logic        rx_clk,
  input  logic        rx_rst,          // working state only, committed frames kept
  input  logic        frame_start,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        frame_end,
  input  logic        fcs_bad,
  input  logic        length_bad,
  input  summary_t    frame_summary,
  input  logic [3:0]  early_ready,
  input  logic        class_valid,
  input  logic        class_tcp,
  output logic        busy,
  output logic        committed,       // event pulses for the counters
  output logic        dropped,
  output logic        bad_fcs,
  output logic        bad_sum,

  // ENGINE SIDE
  input  logic        eng_clk,
  input  logic        eng_rst,
  output logic        summary_valid,
  output summary_t    summary,
  input  logic        summary_ready,
  input  logic        fifo_read_enable,
  input  logic [8:0]  fifo_read_address,
  output logic [71:0] fifo_read_data,
  input  logic [9:0]  release_pointer,
  input  logic        frame_verdict,   // verdict of a taken frame, in take order
  output logic        summary_request  // words wanted, mover reads held off
);

  localparam int WORDS      = FIFO_WORDS;
  localparam int TAIL_DEPTH = 16;

  // The pointers of the store start from their configuration values and
  // are never reset. A reset of the receive domain or of eng_clk alone
  // therefore keeps every committed frame, and the release pointer of the
  // mover, which also survives an eng_clk reset, stays in step with the
  // write side. An eng_clk reset moves the reader back to the verdict
  // pointers, which are never reset either.
  /* verilator lint_off PROCASSINIT */
  logic [9:0] committed_pointer = '0;  // first word of the next record
  logic [7:0] frame_count = '0;
  logic [7:0] frame_gray = '0;
  logic [2:0] header_count = '0;       // records whose words 0 to 3 are written
  logic [2:0] header_gray = '0;
  logic [9:0] release_step = '0;
  logic [9:0] release_gray = '0;
  logic [7:0] taken_frames = '0;
  logic [7:0] taken_gray = '0;
  logic [7:0] newest_gray = 8'd1;      // gray code of taken_frames + 1
  logic [9:0] next_base = '0;
  logic [7:0] verdict_frames = '0;     // taken frames with a verdict
  logic [9:0] verdict_base = '0;
  /* verilator lint_on PROCASSINIT */

  // STORAGE
  // Two EBRs as 512 x 36 each. The control bits of every word are zero, so
  // only the data bits are stored. The EBRs are placed far from the port,
  // so every write is registered once and lands a cycle after it is made.
  logic [63:0] storage [WORDS];
  logic        write_enable;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic        staged_enable;
  logic [8:0]  staged_address;
  logic [63:0] staged_data;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [63:0] read_data;

  always_ff @(posedge rx_clk) begin
    staged_enable  <= write_enable;
    staged_address <= write_address;
    staged_data    <= write_data;
  end

  always_ff @(posedge rx_clk)
    if (staged_enable) storage[staged_address] <= staged_data;

  always_ff @(posedge eng_clk)
    if (read_enable) read_data <= storage[read_address];

  assign fifo_read_data = {8'd0, read_data};

  // SUMMARY TAIL QUEUE
  // The fields that are final only at the frame end (class, tag bit and word
  // 4) of the last sixteen records, in distributed RAM indexed by the frame
  // count. With words 0 to 3 read ahead while the frame arrives, the engine
  // side can offer a summary as soon as the frame count crosses.
  typedef struct packed {
    logic [2:0]   header_tag;        // header_gray of the committed attempt
    logic         vlan;
    frame_class_e frame_class;
    logic [52:0]  word4;
  } tail_t;

  tail_t      tail_queue [TAIL_DEPTH];
  tail_t      tail_write, tail_read;
  logic       tail_enable;

  always_ff @(posedge rx_clk)
    if (tail_enable) tail_queue[frame_count[3:0]] <= tail_write;

  assign tail_read = tail_queue[taken_frames[3:0]];

  // RELEASE POINTER CROSSING
  // The mover's pointer jumps a frame at a time, so a copy steps one word a
  // cycle towards it and only the copy crosses, in gray code.
  logic [9:0] release_next, release_gray_at_rx, release_at_rx;

  assign release_next = release_step + 1'b1;

  always_ff @(posedge eng_clk)
    if (release_step != release_pointer) begin
      release_step <= release_next;
      release_gray <= 10'(to_gray(16'(release_next)));
    end

  sync_bits #(.WIDTH(10)) release_sync (
    .clk(rx_clk), .d(release_gray), .q(release_gray_at_rx));

  always_ff @(posedge rx_clk)
    release_at_rx <= 10'(from_gray(16'(release_gray_at_rx)));

  // WRITE SIDE STATE
  // Summary words 0 to 3 are written as soon as their fields are complete,
  // word 3 with the class field at CLS_TCP. A CLS_TCP frame then writes word
  // 4 and commits. A frame of another class first has its words 1 to 3
  // written again, now cleared and with the class.
  typedef enum logic [3:0] {
    STEP_WORD0, STEP_WORD1, STEP_WORD2, STEP_WORD3, STEP_DECIDE, STEP_CLEAR1, STEP_CLEAR2,
    STEP_CLEAR3, STEP_WORD4
  } step_e;

  step_e       step;
  logic [7:0]  frame_next;
  logic [2:0]  header_next;
  logic        active, ended, overflow, started, data_pending;
  logic        summary_open;       // started and no overflow, a cycle late
  logic        end_fcs_bad, end_length_bad;
  logic [9:0]  word_address;       // next data word
  logic [2:0]  lane;
  logic [63:0] assembler;
  logic        space;
  logic        word_ready, write_data_word, write_summary_word;
  logic        tcp, finish, abort;
  logic        step_complete;
  logic [4:0]  word_select;        // the step's word, one-hot
  logic [8:0]  summary_address;    // store address of the step's word
  logic [4:0][63:0] frame_summary_words, store_words;

  assign frame_summary_words = frame_summary;
  assign frame_next          = frame_count + 1'b1;
  assign header_next         = header_count + 1'b1;
  assign busy                = active;

  assign tcp = class_valid && class_tcp;

  // WRITE PORT
  // Data words take the port first. A summary word is written once its
  // fields are complete and the first data word has shown that the record
  // fits. The address and the one-hot word choice are registers that follow
  // the step, and the class only enables the write, which keeps both off the
  // path to the store.
  always_comb
    case (step)
      STEP_WORD0:  step_complete = early_ready[0] || class_valid;
      STEP_WORD1:  step_complete = early_ready[1] || class_valid;
      STEP_WORD2:  step_complete = early_ready[2] || class_valid;
      STEP_WORD3:  step_complete = early_ready[3] || class_valid;
      STEP_DECIDE: step_complete = tcp && ended;
      STEP_CLEAR1, STEP_CLEAR2, STEP_CLEAR3: step_complete = 1'b1;
      default:     step_complete = class_valid && ended;
    endcase

  assign word_ready         = data_pending;
  assign write_data_word    = active && word_ready && !overflow && space;
  assign write_summary_word = active && summary_open && !word_ready && step_complete;

  // The class field of word 3 reads CLS_TCP until the class is known.
  always_comb begin
    store_words = frame_summary_words;
    if (!class_valid) store_words[3][62:60] = CLS_TCP;
  end

  always_comb begin
    write_enable  = write_data_word || write_summary_word;
    write_address = word_ready ? word_address[8:0] : summary_address;
    write_data    = word_ready ? assembler : '0;
    for (int k = 0; k < SUMMARY_WORDS; k++)
      if (!word_ready && word_select[k]) write_data = write_data | store_words[k];
  end

  // space is registered, which is safe because data words are written at
  // least two cycles apart and the release pointer only grows.
  always_ff @(posedge rx_clk)
    space <= word_address - release_at_rx < 10'(WORDS);

  // summary_open lags started, which is set long before the first summary
  // word is complete, and overflow, which only stops writes that would land
  // above the summary words in any case.
  always_ff @(posedge rx_clk)
    summary_open <= started && !overflow;

  // RECORD SEQUENCE
  // The frame count moves in the edge that stages word 4, when every data
  // word and words 0 to 3 are in the store. Word 4 lands an edge later, and
  // the reader takes it from the tail entry while the frame is the newest
  // one it sees (below), so an RXC that stops in that edge cannot leave a
  // committed frame without it. The last partial word is written in the
  // cycle after frame_end and word 4 after that, so a commit comes two edges
  // after the frame end, late enough for a receive reset due at the end of a
  // frame cut off by a stopped RXC to prevent it. finish is a flat AND of
  // flops, since it enables the pointers and the tail entry.
  assign abort  = active && ended && (end_fcs_bad || end_length_bad || overflow);
  assign finish = active && !rx_rst && summary_open && !data_pending && ended && class_valid &&
                  !overflow && !end_fcs_bad && !end_length_bad &&
                  (step == STEP_WORD4 || (step == STEP_DECIDE && tcp));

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
      step            <= STEP_WORD0;
      summary_address <= committed_pointer[8:0];
      word_select     <= 5'b00001;
      lane            <= '0;
      word_address    <= committed_pointer + 10'(SUMMARY_WORDS);
    end else if (active) begin
      data_pending <= (byte_valid && lane == 3'd7) || (frame_end && lane != 3'd0);
      if (byte_valid) begin
        assembler[8*lane +: 8] <= byte_data;
        lane <= lane + 1'b1;
      end

      if (word_ready) begin
        if (write_data_word) begin
          word_address <= word_address + 1'b1;
          started      <= 1'b1;
        end else begin
          overflow <= 1'b1;
        end
      end

      // Each write moves on to the next word, and a frame of another class
      // goes back from word 4 to word 1.
      if (write_summary_word) begin
        summary_address <= summary_address + 1'b1;
        word_select     <= word_select << 1;
      end
      if (step == STEP_DECIDE && class_valid && !tcp) begin
        summary_address <= summary_address - 9'd3;
        word_select     <= 5'b00010;
      end

      if (write_summary_word) begin
        case (step)
          STEP_WORD0:  step <= STEP_WORD1;
          STEP_WORD1:  step <= STEP_WORD2;
          STEP_WORD2:  step <= STEP_WORD3;
          STEP_WORD3:  step <= STEP_DECIDE;
          STEP_CLEAR1: step <= STEP_CLEAR2;
          STEP_CLEAR2: step <= STEP_CLEAR3;
          default:     step <= STEP_WORD4;
        endcase
      end
      if (step == STEP_DECIDE && class_valid && !tcp) step <= STEP_CLEAR1;

      if (frame_end) begin
        ended          <= 1'b1;
        end_fcs_bad    <= fcs_bad;
        end_length_bad <= length_bad;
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

  // The header count moves with the first write of word 3 of each attempt.
  logic header_write;

  assign header_write = active && !rx_rst && summary_open && !word_ready && step == STEP_WORD3 &&
                        (early_ready[3] || class_valid);

  always_ff @(posedge rx_clk)
    if (header_write) begin
      header_count <= header_next;
      header_gray  <= 3'(to_gray(16'(header_next)));
    end

  always_ff @(posedge rx_clk)
    if (finish) begin
      committed_pointer <= word_address;
      frame_count       <= frame_next;
      frame_gray        <= 8'(to_gray(16'(frame_next)));
    end

  assign tail_enable = finish;

  always_comb begin
    tail_write.header_tag  = header_gray;
    tail_write.vlan        = frame_summary.vlan;
    tail_write.frame_class = frame_summary.frame_class;
    tail_write.word4       = frame_summary_words[4][52:0];
  end

  // ENGINE SIDE
  // While the reader has taken every committed frame it reads words 0 to 3
  // of the frame being received, each time the header count moves. When
  // that frame commits with the header count of the read, the summary is
  // complete with its tail entry, and a read ahead still running then is
  // finished first. Otherwise all five words are read after the commit.
  // Reads use the cycles that the mover leaves free, and the mover leaves
  // them while summary_request is high (below).
  typedef enum logic [1:0] {READ_IDLE, READ_FETCH, READ_SHOW} read_state_e;

  read_state_e read_state;
  logic [7:0]  frame_gray_at_eng, taken_next;
  logic [2:0]  header_gray_at_eng, prefetch_tag;
  logic        available, port_free, early, early_done, ahead, finishing;
  logic        reading_ahead;      // last cycle idle with no frame waiting, or finishing
  logic [2:0]  fetch_index, capture_index;
  logic        fetch, capture, take, clear_tcp;
  logic [63:0] summary_word [4];
  logic [52:0] summary_word4;
  logic [8:0]  record_words;

  sync_bits #(.WIDTH(8)) frame_sync (
    .clk(eng_clk), .d(frame_gray), .q(frame_gray_at_eng));

  sync_bits #(.WIDTH(3)) header_sync (
    .clk(eng_clk), .d(header_gray), .q(header_gray_at_eng));

  // Both counts are compared in gray code, which saves a cycle of latency.
  assign available  = frame_gray_at_eng != taken_gray;
  assign taken_next = taken_frames + 1'b1;
  assign port_free  = !eng_rst && !fifo_read_enable;
  assign take       = read_state == READ_SHOW && summary_ready && !eng_rst;
  assign early_done = fetch_index == 3'd4 && !capture;
  assign ahead      = tail_read.header_tag == prefetch_tag;
  assign early      = read_state == READ_IDLE && available && early_done && ahead;
  assign finishing  = available && ahead && !early_done && reading_ahead;
  assign clear_tcp  = early && tail_read.frame_class != CLS_TCP;

  // A read ahead restarts whenever the header count moves, so a read whose
  // tag matches the committed attempt began after its words were written.
  always_comb begin
    fetch = 1'b0;
    case (read_state)
      READ_IDLE:  fetch = port_free && fetch_index < 3'd4 &&
                          (available ? finishing : header_gray_at_eng == prefetch_tag);
      READ_FETCH: fetch = port_free && fetch_index < 3'(SUMMARY_WORDS);
      default: ;
    endcase
  end

  // MOVER HOLD
  // summary_request is registered once more at the mover, so a request in
  // cycle c frees the read port in cycle c + 2. It stays high while more
  // words are due than the requests of the last two cycles will free, so
  // the mover is held about a cycle a word. The count is for the state of
  // the next cycle, except after a take.
  logic [2:0] words_due;
  logic [1:0] requested;
  logic       request_last;

  always_comb begin
    words_due = '0;
    case (read_state)
      READ_IDLE:
        if (early)
          words_due = '0;
        else if (available && !finishing)
          words_due = 3'(SUMMARY_WORDS);
        else if (!available && header_gray_at_eng != prefetch_tag)
          words_due = 3'd4;
        else
          words_due = 3'd4 - fetch_index - 3'(fetch);
      READ_FETCH: words_due = 3'(SUMMARY_WORDS) - fetch_index - 3'(fetch);
      default: ;
    endcase
  end

  assign requested = 2'(summary_request) + 2'(request_last);

  always_ff @(posedge eng_clk) begin
    summary_request <= !eng_rst && words_due > 3'(requested);
    request_last    <= summary_request;
  end

  assign read_enable  = fifo_read_enable || fetch;
  assign read_address = fifo_read_enable ? fifo_read_address : next_base[8:0] + 9'(fetch_index);

  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      read_state   <= READ_IDLE;
      fetch_index  <= '0;
      prefetch_tag <= header_gray_at_eng;
    end else begin
      if (fetch) fetch_index <= fetch_index + 1'b1;

      case (read_state)
        READ_IDLE: begin
          if (available && early) begin
            read_state <= READ_SHOW;
          end else if (available && !finishing) begin
            read_state  <= READ_FETCH;
            fetch_index <= '0;
          end else if (!available && header_gray_at_eng != prefetch_tag) begin
            fetch_index  <= '0;
            prefetch_tag <= header_gray_at_eng;
          end
        end
        READ_FETCH:
          if (capture && capture_index == 3'(SUMMARY_WORDS - 1)) read_state <= READ_SHOW;
        default:
          if (take) begin
            read_state   <= READ_IDLE;
            fetch_index  <= '0;
            prefetch_tag <= header_gray_at_eng;
          end
      endcase
    end
  end

  // Only the frame that commits while it is read ahead finishes that read.
  // An older frame may have lost its tail entry.
  always_ff @(posedge eng_clk)
    reading_ahead <= !eng_rst && read_state == READ_IDLE && (!available || finishing);

  // SUMMARY REGISTERS
  // A read ahead holds the TCP fields of words 1 to 3 as received, so they
  // are cleared here when the tail entry gives another class.
  always_ff @(posedge eng_clk) begin
    capture       <= fetch;
    capture_index <= fetch_index;
  end

  // Word 4 of the newest frame may not have reached the store, but its tail
  // entry is written with the frame count and is only overwritten by the
  // sixteenth frame after it. An older frame's word 4 landed before the next
  // frame committed. taken_frames does not change during a fetch, so the
  // flag, a cycle late, holds for the frame being fetched.
  logic newest;

  always_ff @(posedge eng_clk)
    newest <= frame_gray_at_eng == newest_gray;

  always_ff @(posedge eng_clk) begin
    if (capture && capture_index == 3'd0) summary_word[0] <= read_data;

    if (clear_tcp)                             summary_word[1] <= '0;
    else if (capture && capture_index == 3'd1) summary_word[1] <= read_data;

    if (clear_tcp)                             summary_word[2] <= '0;
    else if (capture && capture_index == 3'd2) summary_word[2] <= read_data;

    if (clear_tcp)                             summary_word[3][59:0] <= '0;
    else if (capture && capture_index == 3'd3) summary_word[3][59:0] <= read_data[59:0];

    if (early)
      summary_word[3][63:60] <= {tail_read.vlan, tail_read.frame_class};
    else if (capture && capture_index == 3'd3)
      summary_word[3][63:60] <= read_data[63:60];

    if (early || (capture && capture_index == 3'd4 && newest))
      summary_word4 <= tail_read.word4;
    else if (capture && capture_index == 3'd4)
      summary_word4 <= read_data[52:0];
  end

  assign summary       = {11'd0, summary_word4, summary_word[3], summary_word[2], summary_word[1],
                          summary_word[0]};
  assign summary_valid = read_state == READ_SHOW && !eng_rst;
  assign record_words  = 9'(SUMMARY_WORDS) + 9'((12'(summary.frame_length) + 12'd7) >> 3);

  // VERDICTED FRAMES
  // The engine gives each taken summary one verdict, in take order, and
  // frame_verdict pulses with it, also during a reset. The verdict pointers
  // step over the frame's record words, kept from its take in a queue
  // indexed by the frame count. An eng_clk reset loses the verdicts still
  // in the engine but not those the mover has queued, so the reader goes
  // back to the first frame without a verdict. The last pulse from before
  // the reset comes in its third cycle, and the copy takes a pulse in the
  // cycle it comes.
  //
  // A port is granted at most once a slot, and its pulse comes 18 cycles
  // after the take (21 in WAN), so at most two frames wait in the queue.
  localparam int VERDICT_AW = 2;

  logic [8:0] verdict_words [1 << VERDICT_AW];
  logic       verdict_seen;
  logic [7:0] verdict_next;
  logic [9:0] verdict_base_next;

  always_ff @(posedge eng_clk)
    verdict_seen <= frame_verdict;

  always_ff @(posedge eng_clk)
    if (take) verdict_words[taken_frames[VERDICT_AW-1:0]] <= record_words;

  assign verdict_next      = verdict_frames + 8'(verdict_seen);
  assign verdict_base_next = verdict_seen
                           ? verdict_base + 10'(verdict_words[verdict_frames[VERDICT_AW-1:0]])
                           : verdict_base;

  always_ff @(posedge eng_clk) begin
    verdict_frames <= verdict_next;
    verdict_base   <= verdict_base_next;
  end

  always_ff @(posedge eng_clk)
    if (eng_rst) begin
      taken_frames <= verdict_next;
      taken_gray   <= 8'(to_gray(16'(verdict_next)));
      newest_gray  <= 8'(to_gray(16'(verdict_next + 1'b1)));
      next_base    <= verdict_base_next;
    end else if (take) begin
      taken_frames <= taken_next;
      taken_gray   <= 8'(to_gray(16'(taken_next)));
      newest_gray  <= 8'(to_gray(16'(taken_next + 1'b1)));
      next_base    <= next_base + 10'(record_words);
    end

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge eng_clk) begin
    if (take && taken_frames - verdict_frames == 8'(1 << VERDICT_AW))
      $error("%m: verdict queue overflow");
    if (verdict_seen && !eng_rst && taken_frames == verdict_frames)
      $error("%m: verdict with no frame taken");
  end
`endif

endmodule
