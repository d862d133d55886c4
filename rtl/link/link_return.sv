// Return-direction link layer with frame check, sequence, receive queue, credits and control frames.
module link_return
  import toe_pkg::*;
  import link_pkg::*;
(
  input  logic                 clk,              // host_clk
  input  logic                 host_rst,
  input  logic                 link_rst,         // link state reset, host_clk side
  input  logic                 link_rst_unpack,  // copy of link_rst for the unpacker
  input  logic                 receive_enable,
  input  logic                 lane_word_valid,
  input  logic [47:0]          lane_word,

  output logic                 rx_search_word,
  output logic                 rx_locked_word,
  output logic                 rx_normal_word,
  output logic                 rx_error,
  output logic                 host_ack_valid,
  output logic [15:0]          host_ack,
  output logic [15:0]          return_expect,
  output logic [15:0]          return_limit,

  input  logic                 eng_clk,
  input  logic                 eng_rst,
  input  logic                 link_rst_eng,     // link state reset, eng_clk side
  output logic                 credit_valid,
  input  logic                 credit_ready,
  output credit_t              credit,
  output logic                 control_valid,
  input  logic                 control_ready,
  output logic [2:0]           control_port,
  output logic [STREAM_W-1:0]  control_word
);

  localparam int QUEUE_LOG2 = 7;
  localparam int QUEUE      = 1 << QUEUE_LOG2;

  // CLASSIFICATION
  // Words come every fourth cycle, so each is decoded in a register stage
  // first. The CRC is linear, so the word's share of it is found here and
  // the running value's share in the next stage.
  logic        word_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] word;                 // the code byte is decoded in the stage before
  /* verilator lint_on UNUSEDSIGNAL */
  logic        is_search, is_locked, is_training;
  logic        is_ack, is_head, is_data, is_tail;
  logic        ack_good;
  logic [31:0] word_crc;
  logic        take;

  logic [31:0] crc;                  // running frame CRC
  logic        early_valid;
  logic [47:0] early_word;
  logic [15:0] early_check;
  logic [31:0] early_crc;
  logic        tail_match;

  // The word's CRC share is found in two steps, from each half of the word.
  logic        raw_valid;
  logic [47:0] raw_word;
  logic [31:0] raw_crc_low, raw_crc_high, raw_check_low, raw_check_high;

  always_ff @(posedge clk) begin
    raw_valid      <= lane_word_valid;
    raw_word       <= lane_word;
    raw_crc_low    <= crc48('0, {24'h0, lane_word[23:0]});
    raw_crc_high   <= crc48('0, {lane_word[47:24], 24'h0});
    raw_check_low  <= ~crc48(CRC_PRESET, 48'h0) ^ crc48('0, {24'h0, lane_word[23:16], 16'h0});
    raw_check_high <= crc48('0, {lane_word[47:24], 24'h0});
  end

  always_ff @(posedge clk) begin
    early_valid <= raw_valid;
    early_word  <= raw_word;
    early_check <= 16'(raw_check_low ^ raw_check_high);
    early_crc   <= raw_crc_low ^ raw_crc_high;

    word_valid <= early_valid;
    word       <= early_word;
    is_search  <= early_word == {3{RET_TRAIN_SEARCH}};
    is_locked  <= early_word == {3{RET_TRAIN_LOCKED}};
    is_ack     <= early_word[47:40] == RET_ACK;
    is_head    <= early_word[47:40] == RET_HEAD;
    is_data    <= early_word[47:40] == RET_DATA;
    is_tail    <= early_word[47:40] == RET_TAIL;
    ack_good   <= early_word[15:0] == early_check;
    word_crc   <= early_crc;
    // the running CRC is final three cycles before a tail is decoded
    tail_match <= early_word[31:0] == ~crc;
  end

  // The training state is taken a cycle late, so a word may be decoded
  // one cycle into a training episode. Its errors are then ignored, and a
  // frame it completes was received whole.
  logic receive_enable_q;

  always_ff @(posedge clk) receive_enable_q <= receive_enable;

  assign is_training = is_search || is_locked;
  assign take        = word_valid && receive_enable_q;

  // RECEIVE QUEUE
  // Entries are [41] first word of a frame, [40] control frame, [39:0] data.
  // A frame is written at the tentative pointer and published at a good tail.
  logic [QUEUE_LOG2:0] queue_write;      // tentative
  logic [QUEUE_LOG2:0] queue_commit;
  logic [QUEUE_LOG2:0] queue_read;
  logic [QUEUE_LOG2:0] queue_free;
  logic                queue_push;
  logic [41:0]         queue_entry;

  // Registered: return words come every fourth cycle, so it is current at
  // every head.
  always_ff @(posedge clk) queue_free <= (QUEUE_LOG2 + 1)'(QUEUE) - (queue_commit - queue_read);

  // The write lands a cycle after its word, well before the tail publishes it.
  logic                  push_q;
  logic [QUEUE_LOG2-1:0] push_address;
  logic [41:0]           push_entry;

  always_ff @(posedge clk) begin
    push_q       <= queue_push;
    push_address <= queue_write[QUEUE_LOG2-1:0];
    push_entry   <= queue_entry;
  end

  // The queue is two EBRs with their output registers, read every cycle at
  // the next read pointer (below).
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0]           queue_data;     // 30 bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [QUEUE_LOG2-1:0] queue_read_next;

  mem_ram #(.OUTPUT_REGISTER(1'b1)) queue (
    .write_clk(clk), .write_enable(push_q),
    .write_address(9'(push_address)), .write_data(72'(push_entry)),
    .read_clk(clk), .read_enable(1'b1),
    .read_address(9'(queue_read_next)), .read_data(queue_data)
  );

  // FRAME RECEPTION
  logic        in_frame;
  logic [4:0]  data_left;
  logic        data_done;             // data_left is zero
  logic [15:0] frame_ack;
  logic        frame_control;
  logic        frame_first;
  logic        frame_keep;           // expected sequence number and room
  logic        frame_malformed;
  logic [31:0] crc_next;
  logic        frame_in_order;
  logic        frame_behind;
  logic [2:0]  head_type;
  logic [4:0]  head_count;
  logic        head_shape_good;
  logic [6:0]  control_bytes;
  logic [7:0]  control_span;          // five bytes a data word after the first
  logic        control_shape_good;

  assign head_type       = word[7:5];
  assign head_count      = word[4:0];
  assign head_shape_good = (head_type == RET_TYPE_CREDIT && !head_count[0] && head_count != '0 &&
                            head_count <= 5'(RET_FRAME_DATA_MAX - 1)) ||
                           (head_type == RET_TYPE_CONTROL && head_count >= 5'd2 &&
                            head_count <= 5'(RET_FRAME_DATA_MAX));

  always_ff @(posedge clk)
    if (take && is_head) control_span <= {1'b0, head_count - 1'b1, 2'b0} + {3'b0, head_count - 1'b1};

  // found in the early stage of the first data word, four cycles after the head
  assign control_bytes = early_word[36:30];

  always_ff @(posedge clk)
    control_shape_good <= control_bytes != '0 && control_bytes <= 7'(CONTROL_BYTES_MAX) &&
                          {1'b0, control_bytes} <= control_span &&
                          {1'b0, control_bytes} > control_span - 8'd5;

  assign crc_next     = crc48(is_head ? CRC_PRESET : crc, '0) ^ word_crc;

  assign queue_entry = {frame_first, frame_control, word[39:0]};
  assign queue_push  = take && !host_rst && in_frame && is_data && !data_done && frame_keep;

  // A malformed frame with a good CRC is taken in sequence and dropped.
  logic tail_good;
  logic accept;

  assign tail_good = take && !host_rst && is_tail && in_frame && data_done && tail_match;
  assign accept    = tail_good && frame_in_order && (frame_keep || frame_malformed);

  // Each register below is changed by one or two of these events, all found
  // from registered flags.
  logic active, head_start, data_take, word_ok;

  assign active     = take && !host_rst;
  assign head_start = active && is_head && !in_frame;
  assign data_take  = active && is_data && in_frame && !data_done;
  assign word_ok    = (is_training) ||
                      (is_ack && !in_frame && ack_good) ||
                      head_start || data_take ||
                      (is_tail && tail_good && (accept || frame_behind));

  always_ff @(posedge clk) begin
    rx_search_word <= active && is_search;
    rx_locked_word <= active && is_locked;
    rx_normal_word <= active && (is_ack || is_head || is_data || is_tail);
    rx_error       <= active && !word_ok;
    host_ack_valid <= active && ((is_ack && !in_frame && ack_good) || tail_good);
    host_ack       <= is_ack ? word[39:24] : frame_ack;

    // only a head opens a frame, and only a good data word keeps it open
    if (host_rst || !receive_enable_q) in_frame <= 1'b0;
    else if (active) in_frame <= head_start || data_take;
  end

  always_ff @(posedge clk) begin
    if (head_start) begin
      frame_ack       <= word[23:8];
      frame_control   <= head_type == RET_TYPE_CONTROL;
      data_left       <= head_count;
      data_done       <= head_count == '0;
      frame_first     <= 1'b1;
      frame_malformed <= !head_shape_good;
      frame_keep      <= word[39:24] == return_expect && head_shape_good &&
                         (QUEUE_LOG2 + 1)'(head_count) <= queue_free;
      // the expected number only moves at a tail, so the order is known here
      frame_in_order  <= word[39:24] == return_expect;
      frame_behind    <= seq16_before(word[39:24], return_expect);
      queue_write     <= queue_commit;
    end else if (data_take) begin
      data_left   <= data_left - 1'b1;
      data_done   <= data_left == 5'd1;
      frame_first <= 1'b0;
      if (queue_push) queue_write <= queue_write + 1'b1;
      if (frame_control && frame_first && !control_shape_good) begin
        frame_malformed <= 1'b1;
        frame_keep      <= 1'b0;
      end
    end

    if (head_start || data_take) crc <= crc_next;
  end

  // a gap, or the expected frame without room, starts a retrain (above)
  always_ff @(posedge clk) begin
    if (link_rst) queue_commit <= '0;
    else if (accept && frame_keep) queue_commit <= queue_write;
  end

  // SEQUENCE AND LIMIT
  // The limit lets the host send frames below it. It grants one frame of
  // the largest size for each such size of free queue space, so it never
  // moves back.
  logic [2:0]  frames_free;
  logic [15:0] expect_delay;
  logic [15:0] expect_behind;

  always_ff @(posedge clk) begin
    frames_free <= '0;
    for (int k = 1; k <= QUEUE / RET_FRAME_DATA_MAX; k++)
      if (queue_free >= (QUEUE_LOG2 + 1)'(k * RET_FRAME_DATA_MAX)) frames_free <= 3'(k);
  end

  always_ff @(posedge clk) begin
    if (link_rst) begin
      return_expect <= '0;
      expect_delay  <= '0;
      expect_behind <= '0;
      return_limit  <= '0;
    end else begin
      if (accept) return_expect <= return_expect + 1'b1;
      // the free frame count is two cycles behind the sequence number
      expect_delay  <= return_expect;
      expect_behind <= expect_delay;
      return_limit  <= expect_behind + 16'(frames_free);
    end
  end

  // UNPACKER
  typedef enum logic [1:0] { UNPACK_START, UNPACK_CREDIT, UNPACK_CONTROL } unpack_e;

  unpack_e      unpack;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [41:0]  entry;                // the frame-start bit is not needed once taken
  /* verilator lint_on UNUSEDSIGNAL */
  logic         entry_valid;
  logic         entry_take;
  logic         entry_take_now;
  logic [39:0]  credit_high;
  logic [2:0]   port;
  logic [6:0]   bytes_left;
  logic         bytes_done;          // bytes_left is zero
  logic         bytes_short;         // bytes_left is below five
  logic         bytes_final;         // bytes_left is five or less
  logic [95:0]  accumulator;          // a load comes with at most seven bytes held
  logic [3:0]   held;                 // bytes in the accumulator
  logic         held_empty;           // held is zero
  logic         held_one_word;        // held is eight or less
  logic         first_out;
  logic [2:0]   load_bytes;
  logic         emit;
  logic         emit_last;

  logic         credit_push, credit_push_ready;
  logic         control_push, control_push_ready;
  logic [74:0]  control_entry;

  assign load_bytes  = bytes_short ? bytes_left[2:0] : 3'd5;
  assign emit        = unpack == UNPACK_CONTROL && (held[3] || (bytes_done && !held_empty));
  assign emit_last   = bytes_done && held_one_word;

  // Credits and control words wait in a register before their crossing, so
  // the crossing's ready never reaches the unpacker. The unpacker moves only
  // when that register is empty, which halves its rate.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [79:0] credit_value;         // three padding bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic        credit_held, control_held;
  logic [76:0] credit_out;
  logic [74:0] control_out;

  // The unpacker decides in one cycle from flops and acts in the next, so
  // it moves every other cycle. That is twice the rate of return words.
  logic step;                         // set in the acting cycle
  logic credit_push_due, control_push_due, entry_take_due;

  logic start_control_due, start_credit_due, load_due;

  always_ff @(posedge clk) begin
    step              <= !link_rst_unpack && !step;
    credit_push_due   <= unpack == UNPACK_CREDIT && entry_valid && !credit_held;
    control_push_due  <= emit && !control_held;
    entry_take_due    <= entry_take_now;
    start_control_due <= unpack == UNPACK_START && entry_valid && entry[40];
    start_credit_due  <= unpack == UNPACK_START && entry_valid && !entry[40];
    load_due          <= unpack == UNPACK_CONTROL && !emit && entry_take_now;
  end

  // HEAD ENTRY
  // The RAM is addressed with the value that queue_read takes at the coming
  // edge (below), and its output register shows the entry at queue_read from
  // the second cycle after a load. Loads are never in consecutive cycles, so
  // every load sees its own entry. The first read of a published entry is
  // at the edge of its tail, and words never come in consecutive cycles, so
  // that read is at least one edge after the entry's write. The
  // queue is found not empty a cycle late, which only delays the fill of an
  // empty head by a cycle. The byte count's compares are taken with the
  // entry, so the start of a control frame does not wait on them.
  logic queue_waiting;
  logic queue_load;
  logic entry_bytes_zero;
  logic entry_bytes_short;
  logic entry_bytes_final;

  always_ff @(posedge clk) queue_waiting <= !link_rst_unpack && queue_read != queue_commit;

  assign queue_load = !link_rst_unpack && (!entry_valid || entry_take) && queue_waiting;

  always_ff @(posedge clk) begin
    if (queue_load) begin
      entry             <= queue_data[41:0];
      entry_bytes_zero  <= queue_data[36:30] == '0;
      entry_bytes_short <= queue_data[36:30] < 7'd5;
      entry_bytes_final <= queue_data[36:30] < 7'd6;
    end
    if (link_rst_unpack) begin
      entry_valid <= 1'b0;
      queue_read  <= '0;
    end else if (queue_load) begin
      entry_valid <= 1'b1;
      queue_read  <= queue_read + 1'b1;
    end else if (entry_take) begin
      entry_valid <= 1'b0;
    end
  end

  // READ ADDRESS
  // The next read pointer is found from copies of the head's control flops.
  // They drive nothing else, so they are placed beside the RAM and keep the
  // unpacker's spread out of the address path. Each copy has the next-state
  // logic of its original, so the two always agree. The reset stays out of
  // the address too. From the second cycle of a reset copy_read is zero and
  // copy_waiting low, so the address is zero well before the first entry.
  // The address after a load is kept in its own register, so the load only
  // selects between two registers and no carry chain follows it.
  logic                  copy_step, copy_take_due, copy_valid, copy_waiting;
  logic [QUEUE_LOG2:0]   copy_read;
  logic [QUEUE_LOG2-1:0] copy_read_after;        // copy_read + 1
  logic                  copy_load;

  assign copy_load       = (!copy_valid || (copy_step && copy_take_due)) && copy_waiting;
  assign queue_read_next = copy_load ? copy_read_after : copy_read[QUEUE_LOG2-1:0];

  (* keep *) always_ff @(posedge clk) begin
    copy_step     <= !link_rst_unpack && !copy_step;
    copy_take_due <= entry_take_now;
    copy_waiting  <= !link_rst_unpack && copy_read != queue_commit;
    if (link_rst_unpack) begin
      copy_valid      <= 1'b0;
      copy_read       <= '0;
      copy_read_after <= QUEUE_LOG2'(1);
    end else if (copy_load) begin   // the same as queue_load outside a reset
      copy_valid      <= 1'b1;
      copy_read       <= copy_read + 1'b1;
      copy_read_after <= copy_read_after + 1'b1;
    end else if (copy_step && copy_take_due) begin
      copy_valid <= 1'b0;
    end
  end

  assign credit_value  = {credit_high, entry[39:0]};
  assign credit_push   = step && credit_push_due;
  assign control_push  = step && control_push_due;
  assign entry_take    = step && entry_take_due;
  assign control_entry = {port, 3'b0, emit_last ? held[2:0] : 3'd0, emit_last, first_out, accumulator[63:0]};

  always_ff @(posedge clk) begin
    if (link_rst_unpack) begin
      credit_held  <= 1'b0;
      control_held <= 1'b0;
    end else begin
      if (credit_push) begin
        credit_held <= 1'b1;
        credit_out  <= credit_value[76:0];
      end else if (credit_push_ready) begin
        credit_held <= 1'b0;
      end
      if (control_push) begin
        control_held <= 1'b1;
        control_out  <= control_entry;
      end else if (control_push_ready) begin
        control_held <= 1'b0;
      end
    end
  end

  always_comb begin
    entry_take_now = 1'b0;
    case (unpack)
      UNPACK_START:   entry_take_now = entry_valid;
      UNPACK_CREDIT:  entry_take_now = entry_valid && !credit_held;
      UNPACK_CONTROL: entry_take_now = entry_valid && !bytes_done && !held[3];   // no word to emit then
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (link_rst_unpack) begin
      unpack        <= UNPACK_START;
      held          <= '0;
      held_empty    <= 1'b1;
      held_one_word <= 1'b1;
    end else begin
      if (step && start_control_due) begin
        port          <= entry[39:37];
        bytes_left    <= entry[36:30];
        bytes_done    <= entry_bytes_zero;
        bytes_short   <= entry_bytes_short;
        bytes_final   <= entry_bytes_final;
        held          <= '0;
        held_empty    <= 1'b1;
        held_one_word <= 1'b1;
        accumulator   <= '0;
        first_out     <= 1'b1;
        unpack        <= UNPACK_CONTROL;
      end

      if (step && start_credit_due) begin
        credit_high <= entry[39:0];
        unpack      <= UNPACK_CREDIT;
      end

      // frames were checked to hold whole credits
      if (step && credit_push_due) unpack <= UNPACK_START;

      if (control_push) begin
        accumulator   <= accumulator >> 64;
        held          <= held[3] ? {1'b0, held[2:0]} : '0;
        held_empty    <= !held[3] || held[2:0] == '0;
        held_one_word <= 1'b1;
        first_out     <= 1'b0;
        if (emit_last) unpack <= UNPACK_START;
      end

      if (step && load_due) begin
        accumulator   <= accumulator | ({56'h0, entry[39:0]} << (8 * held[2:0]));
        held          <= held + 4'(load_bytes);
        held_empty    <= 1'b0;
        held_one_word <= held + 4'(load_bytes) <= 4'd8;
        bytes_left    <= bytes_left - 7'(load_bytes);
        bytes_done    <= bytes_final;
        bytes_short   <= bytes_left < 7'd10;
        bytes_final   <= bytes_left <= 7'd10;
      end
    end
  end

  // CROSSINGS TO ENG_CLK
  // An eng_clk reset alone closes both ports to the engine side and keeps
  // what waits in the crossings, which is offered again after the reset.
  logic [76:0] credit_bits;
  logic        credit_crossed_valid;

  // Both crossings sit beside their readers, half the die from the
  // unpacker, so their ready comes from a flop.
  async_fifo #(.WIDTH(77), .DEPTH_LOG2(4), .REGISTERED_READY(1'b1)) credit_crossing (
    .wr_clk(clk), .wr_rst(link_rst),
    .wr_valid(credit_held), .wr_ready(credit_push_ready), .wr_data(credit_out),
    .rd_clk(eng_clk), .rd_rst(link_rst_eng),
    .rd_valid(credit_crossed_valid), .rd_ready(credit_ready && !eng_rst), .rd_data(credit_bits)
  );

  assign credit_valid = credit_crossed_valid && !eng_rst;

  assign credit = credit_t'(credit_bits);

  logic [74:0] control_bits, control_crossed;
  logic        control_crossed_valid, control_crossed_ready;

  async_fifo #(.WIDTH(75), .DEPTH_LOG2(4), .REGISTERED_READY(1'b1)) control_crossing (
    .wr_clk(clk), .wr_rst(link_rst),
    .wr_valid(control_held), .wr_ready(control_push_ready), .wr_data(control_out),
    .rd_clk(eng_clk), .rd_rst(link_rst_eng),
    .rd_valid(control_crossed_valid), .rd_ready(control_crossed_ready), .rd_data(control_crossed)
  );

  // CONTROL WORD OFFER
  // The ports that take control words sit across the die, and their ready
  // comes through their reset copies and the port choice. It therefore goes
  // into one flop and nothing else. A word is offered every other cycle, and
  // the cycle after an offer learns from that flop whether it was taken. At
  // 45 M words/s this is still above the rate of the return lanes.
  logic control_full;                 // control_bits holds a word
  logic control_offer;                // control_valid is up in this cycle
  logic control_check;                // the cycle after an offer
  logic control_ready_seen;
  logic control_taken;

  assign control_taken         = control_check && control_ready_seen;
  assign control_crossed_ready = !control_full || control_taken;

  always_ff @(posedge eng_clk) begin
    control_ready_seen <= control_ready && !eng_rst;
    if (control_crossed_ready && control_crossed_valid) control_bits <= control_crossed;
  end

  always_ff @(posedge eng_clk) begin
    if (link_rst_eng) begin
      control_full  <= 1'b0;
      control_offer <= 1'b0;
      control_check <= 1'b0;
    end else begin
      control_full  <= (control_full && !control_taken) || control_crossed_valid;
      control_offer <= ((control_full && !control_taken) || control_crossed_valid) && !control_offer;
      control_check <= control_offer;
    end
  end

  assign control_valid = control_offer && !link_rst_eng && !eng_rst;

  assign control_port = control_bits[74:72];
  assign control_word = control_bits[71:0];

`ifndef SYNTHESIS
  // CHECKS
  logic loaded;
  logic taken;
  logic unpack_reset_seen;

  always_ff @(posedge clk) begin
    loaded <= queue_load;
    taken  <= take;
    if (link_rst_unpack) unpack_reset_seen <= 1'b1;
    if (unpack_reset_seen && !link_rst_unpack &&
        (copy_read != queue_read || copy_valid != entry_valid || copy_step != step ||
         copy_read_after != copy_read[QUEUE_LOG2-1:0] + 1'b1 ||
         copy_waiting != queue_waiting || copy_take_due != entry_take_due))
      $error("link_return: read address copies differ from the head's flops");
    if (take && taken)
      $error("link_return: words taken in consecutive cycles");
    if (!link_rst && step && load_due && held[3])
      $error("link_return: control bytes loaded with eight or more held");
    if (!link_rst && loaded && queue_load)
      $error("link_return: head entry loaded in consecutive cycles");
  end
`endif

endmodule
