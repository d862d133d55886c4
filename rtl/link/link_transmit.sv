// Link state, training handshake and forward word generation with the frame CRC.
module link_transmit
  import link_pkg::*;
#(
  parameter int ACK_TIMEOUT = 1200,              // host_clk cycles, 8 us
  parameter int TRAIN_LIMIT = 65535              // host_clk cycles before a full realignment
) (
  input  logic                 clk,              // host_clk
  input  logic                 host_rst,
  input  logic                 link_rst,         // link state reset only

  // replay buffer
  input  logic [REPLAY_AW:0]   commit_pointer,
  input  logic [REPLAY_AW:0]   ack_pointer,
  input  logic [15:0]          ack_seq,
  output logic [REPLAY_AW-1:0] read_address,
  input  logic [71:0]          read_data,
  output logic                 ack_valid,
  output logic [15:0]          ack_value,
  output logic                 consume_active,
  output logic [REPLAY_AW:0]   consume_pointer,

  // return lanes and their link layer
  input  logic                 rx_aligned,
  input  logic                 rx_search_word,   // host training, not locked
  input  logic                 rx_locked_word,   // host training, locked
  input  logic                 rx_normal_word,
  input  logic                 rx_error,
  input  logic                 host_ack_valid,
  input  logic [15:0]          host_ack,
  input  logic [15:0]          return_expect,
  input  logic [15:0]          return_limit,
  input  logic                 left_reset,
  output logic                 align_request,
  output logic                 align_full,
  output logic                 receive_enable,   // locked or up: return words are decoded

  output logic [71:0]          tx_word,
  output logic                 link_up,
  output logic [15:0]          retrain_gray      // retrain count, Gray coded
);

  typedef enum logic [1:0] { ST_ALIGN, ST_LOCKED, ST_UP } state_e;

  localparam int LOCKED_SENT_MIN     = 32;       // locked training words sent before going up
  localparam int LOCKED_RECEIVED_MIN = 8;        // locked return words seen before going up

  state_e      state;
  logic        resume;
  logic        retrain;
  logic        timeout;
  logic        bad_ack;
  logic        seen_normal;
  logic [5:0]  locked_sent;
  logic [3:0]  locked_received;
  logic [16:0] train_timer;
  logic [10:0] ack_timer;
  logic [15:0] sent_high;

  // STATE
  // left_reset comes from the left side's synchronizer across the device, so
  // it takes one more flop here.
  logic train_expired;
  logic left_reset_held;

  always_ff @(posedge clk) left_reset_held <= left_reset;

  always_ff @(posedge clk) train_expired <= train_timer == 17'(TRAIN_LIMIT - 1);

  assign resume = state == ST_LOCKED && rx_aligned &&
      ((locked_sent == 6'(LOCKED_SENT_MIN) && locked_received == 4'(LOCKED_RECEIVED_MIN)) ||
       (rx_normal_word && locked_received != 4'd0));

  assign retrain = state == ST_UP &&
      (rx_error || !rx_aligned || timeout || bad_ack || left_reset_held || rx_search_word ||
       (rx_locked_word && seen_normal));

  assign receive_enable = state != ST_ALIGN;

  // the return lanes drop their alignment two cycles after a request
  logic align_requested;

  always_ff @(posedge clk) align_requested <= align_request;

  always_ff @(posedge clk) begin
    if (host_rst) begin
      state           <= ST_ALIGN;
      align_request   <= 1'b1;
      align_full      <= 1'b0;
      train_timer     <= '0;
      locked_sent     <= '0;
      locked_received <= '0;
      seen_normal     <= 1'b0;
    end else begin
      align_request <= 1'b0;
      train_timer   <= state == ST_UP ? '0 : train_timer + 1'b1;

      case (state)
        ST_ALIGN: begin
          locked_sent     <= '0;
          locked_received <= '0;
          if (rx_aligned && !align_request && !align_requested) state <= ST_LOCKED;
        end
        ST_LOCKED: begin
          if (locked_sent != 6'(LOCKED_SENT_MIN)) locked_sent <= locked_sent + 1'b1;
          if (rx_locked_word && locked_received != 4'(LOCKED_RECEIVED_MIN))
            locked_received <= locked_received + 1'b1;
          if (!rx_aligned) begin
            state         <= ST_ALIGN;
            align_request <= 1'b1;
            align_full    <= 1'b0;
          end else if (resume) begin
            state       <= ST_UP;
            seen_normal <= rx_normal_word;
          end
        end
        ST_UP: begin
          if (rx_normal_word) seen_normal <= 1'b1;
          if (retrain) begin
            state         <= ST_ALIGN;
            align_request <= 1'b1;
            align_full    <= 1'b0;
          end
        end
        default: state <= ST_ALIGN;
      endcase

      // a training episode that does not finish starts again with a full sweep
      if (state != ST_UP && train_expired) begin
        state         <= ST_ALIGN;
        align_request <= 1'b1;
        align_full    <= 1'b1;
        train_timer   <= '0;
      end
    end
  end

  // RETRAIN COUNT
  // Kept with the link state, so a host_clk reset counts as one more retrain.
  logic        up_latched;
  logic [15:0] retrain_count;

  always_ff @(posedge clk) begin
    if (link_rst) begin
      up_latched    <= 1'b0;
      retrain_count <= '0;
      retrain_gray  <= '0;
    end else begin
      if (up_latched && !link_up) begin
        up_latched    <= 1'b0;
        retrain_count <= retrain_count + 1'b1;
      end else if (link_up) begin
        up_latched <= 1'b1;
      end
      retrain_gray <= retrain_count ^ (retrain_count >> 1);
    end
  end

  always_ff @(posedge clk) link_up <= state == ST_UP && !host_rst;

  // ACKNOWLEDGMENTS
  // The host may acknowledge any frame up to the newest one sent before or
  // after a retrain.
  logic [15:0] ack_advance;
  logic [15:0] ack_span;

  // Checked over two cycles and applied in the third. Acknowledgments are at
  // least four cycles apart, so each check sees the previous one applied.
  logic        ack_check;
  logic [15:0] ack_candidate;

  always_ff @(posedge clk) begin
    ack_check     <= state == ST_UP && host_ack_valid;
    ack_candidate <= host_ack;
    ack_advance   <= host_ack - ack_seq;
    ack_span      <= sent_high - ack_seq;

    bad_ack   <= state == ST_UP && ack_check && ack_advance > ack_span;
    ack_valid <= state == ST_UP && ack_check && ack_advance <= ack_span;
    ack_value <= ack_candidate;
  end

  // The timer runs while a frame is outstanding and restarts on progress.
  // Both conditions are registered, which moves the timeout by a cycle.
  logic ack_moves;
  logic outstanding;

  always_ff @(posedge clk) begin
    ack_moves   <= state == ST_UP && ack_check && ack_advance != '0 && ack_advance <= ack_span;
    outstanding <= sent_high != ack_seq;
    if (host_rst || state != ST_UP || !outstanding || ack_moves)
      ack_timer <= '0;
    else if (!timeout)
      ack_timer <= ack_timer + 1'b1;
  end

  assign timeout = ack_timer == 11'(ACK_TIMEOUT);

  // PREFETCH
  // Words of committed frames are read ahead into a small FIFO, so a frame
  // leaves without a gap once its first words are there.
  localparam int PREFETCH_LOG2 = 3;

  logic                   read_enable;
  logic                   prefetch_rst;
  logic                   prefetch_push;
  logic                   prefetch_pop;
  logic                   prefetch_valid;
  logic [71:0]            prefetch_word;
  logic [PREFETCH_LOG2:0] prefetch_level;
  logic [1:0]             read_pipe;
  logic [REPLAY_AW:0]     read_pointer;
  logic [15:0]            send_seq;
  logic                   skip;

  // never full, because reads are issued only for free places
  /* verilator lint_off PINCONNECTEMPTY */
  sync_fifo #(.WIDTH(72), .DEPTH_LOG2(PREFETCH_LOG2)) prefetch (
    .clk(clk), .rst(prefetch_rst),
    .wr_valid(prefetch_push), .wr_ready(), .wr_data(read_data),
    .rd_valid(prefetch_valid), .rd_ready(prefetch_pop), .rd_data(prefetch_word),
    .level(prefetch_level)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign prefetch_rst  = host_rst || state != ST_UP || skip;
  assign prefetch_push = read_pipe[1];
  // The room is registered. It may miss the read of the cycle before, so it
  // asks for three places more than a read needs.
  logic read_room;

  always_ff @(posedge clk)
    read_room <= prefetch_level + (PREFETCH_LOG2 + 1)'(read_pipe[0]) + (PREFETCH_LOG2 + 1)'(read_pipe[1])
                 <= (PREFETCH_LOG2 + 1)'((1 << PREFETCH_LOG2) - 3);

  assign read_enable   = state == ST_UP && !skip && read_pointer != commit_pointer && read_room;
  assign read_address  = read_pointer[REPLAY_AW-1:0];
  assign consume_active = state == ST_UP;

  always_ff @(posedge clk) begin
    if (prefetch_rst) read_pipe <= '0;
    else              read_pipe <= {read_pipe[0], read_enable};
  end

  // FORMATTER
  typedef enum logic [1:0] { FMT_IDLE, FMT_BODY, FMT_TAIL } format_e;

  format_e     format;
  logic [7:0]  body_left;
  logic [71:0] ack_word;
  logic [71:0] head_word;
  logic [7:0]  head_length;
  logic [63:0] train_pattern;
  logic [3:0]  train_index;
  logic [3:0]  train_nibble;
  logic        word_is_head;
  logic [31:0] crc;

  assign head_length = prefetch_word[15:8];
  assign ack_word    = {FWD_ACK, return_expect, return_limit, 32'h0};
  assign head_word   = {prefetch_word[71:48], return_expect, return_limit, prefetch_word[15:0]};
  // Both conditions are registered. A waiting head leaves the FIFO only by
  // its own pop, and a skip repeated in the next cycle loads the same
  // position again.
  logic head_waiting;
  logic skip_due;

  always_ff @(posedge clk) begin
    head_waiting <= !prefetch_rst && prefetch_valid &&
        (prefetch_level >= (PREFETCH_LOG2 + 1)'(3) || 8'(prefetch_level) > head_length);
    skip_due     <= seq16_before(send_seq, ack_seq);
  end

  // The host may have acknowledged frames that a resend has not reached yet.
  assign skip = state == ST_UP && format == FMT_IDLE && skip_due;

  // A waiting head is still there, and a body word always is (below).
  assign prefetch_pop = state == ST_UP &&
      ((format == FMT_IDLE && head_waiting && !skip_due) || format == FMT_BODY);

  // The training word is prepared a cycle ahead, for the next index.
  logic [3:0]  train_next;
  logic [71:0] train_word;

  assign train_pattern = state == ST_LOCKED ? FWD_TRAIN_LOCKED : FWD_TRAIN_SEARCH;
  assign train_next    = train_index + 1'b1;
  assign train_nibble  = train_pattern[4*train_next +: 4];

  always_ff @(posedge clk) train_word <= {18{train_nibble}};

  // The formatter picks each word two cycles before it leaves. The word's
  // share of the CRC is found in the middle stage, as two halves to keep the
  // XOR trees shallow, so the running CRC only adds its own share and the
  // halves in the last one. An ACK word takes the same path, and its CRC
  // field is filled in the last stage.
  typedef enum logic [1:0] { KIND_ACK, KIND_HEAD, KIND_BODY, KIND_TAIL } kind_e;

  kind_e       pick_kind, middle_kind;
  logic [71:0] pick_word, middle_word;
  logic [31:0] middle_crc_high, middle_crc_low, middle_crc;

  always_ff @(posedge clk) begin
    if (host_rst || state != ST_UP) begin
      format    <= FMT_IDLE;
      pick_kind <= KIND_ACK;
      pick_word <= ack_word;
    end else begin
      case (format)
        FMT_IDLE:
          if (prefetch_pop) begin
            pick_kind <= KIND_HEAD;
            pick_word <= head_word;
            body_left <= head_length;
            format    <= FMT_BODY;
          end else begin
            pick_kind <= KIND_ACK;
            pick_word <= ack_word;
          end
        FMT_BODY: begin
          pick_kind <= KIND_BODY;
          pick_word <= prefetch_word;
          body_left <= body_left - 1'b1;
          if (body_left == 8'd1) format <= FMT_TAIL;
        end
        FMT_TAIL: begin
          pick_kind <= KIND_TAIL;
          format    <= FMT_IDLE;
        end
        default: format <= FMT_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    middle_kind <= (host_rst || state != ST_UP) ? KIND_ACK : pick_kind;
    middle_word <= pick_word;
    middle_crc_high <= crc72('0, {pick_word[71:36], 36'd0});
    middle_crc_low  <= crc72('0, {36'd0, pick_word[35:0]});
  end

  assign middle_crc = middle_crc_high ^ middle_crc_low;

  // A copy of the up state steers the output, a cycle late, because the
  // state itself fans out to the whole transmitter.
  logic sending;

  always_ff @(posedge clk) sending <= !host_rst && state == ST_UP;

  // The running CRC returns to its preset in every cycle that is not inside
  // a frame, and a head always follows such a cycle, so a head and a body
  // word advance it alike and no select of the preset lies in its XOR
  // trees. The preset is the flops' synchronous set.
  always_ff @(posedge clk) begin
    if (host_rst || !sending || !(middle_kind == KIND_HEAD || middle_kind == KIND_BODY))
      crc <= CRC_PRESET;
    else
      crc <= crc72(crc, '0) ^ middle_crc;
  end

  always_ff @(posedge clk) begin
    word_is_head <= 1'b0;
    if (host_rst) begin
      train_index <= '0;
      tx_word     <= train_word;
    end else begin
      train_index <= train_index + 1'b1;
      if (!sending) begin
        tx_word <= train_word;
      end else begin
        case (middle_kind)
          KIND_HEAD: begin
            tx_word      <= middle_word;
            word_is_head <= 1'b1;
          end
          KIND_BODY: tx_word <= middle_word;
          KIND_TAIL: tx_word <= {FWD_TAIL, 32'h0, ~crc};
          default:   tx_word <= {middle_word[71:32], ~(crc72(CRC_PRESET, '0) ^ middle_crc)};
        endcase
      end
    end
  end

  // SEND POSITION
  always_ff @(posedge clk) begin
    if (state != ST_UP || skip) begin
      read_pointer    <= ack_pointer;
      consume_pointer <= ack_pointer;
      send_seq        <= ack_seq;
    end else begin
      if (read_enable)  read_pointer    <= read_pointer + 1'b1;
      if (prefetch_pop) consume_pointer <= consume_pointer + 1'b1;
      if (word_is_head) send_seq <= tx_word[63:48] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (link_rst)
      sent_high <= '0;
    else if (word_is_head && !seq16_before(tx_word[63:48], sent_high))
      sent_high <= tx_word[63:48] + 1'b1;
  end

`ifndef SYNTHESIS
  // A head finds the CRC at its preset.
  always_ff @(posedge clk)
    if (!host_rst && sending && middle_kind == KIND_HEAD && crc != CRC_PRESET)
      $error("link_transmit: a head found the running CRC away from its preset");

  // A frame leaves without gaps, because its first words are prefetched
  // before the head goes out and reads never wait inside a committed frame.
  always_ff @(posedge clk)
    if (!host_rst && state == ST_UP && format == FMT_BODY && !prefetch_valid)
      $error("link_transmit: prefetch ran dry inside a frame");
`endif

endmodule
