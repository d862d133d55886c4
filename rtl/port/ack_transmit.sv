// ACK builder, host control frames and transmit MAC of one port.
module ack_transmit import toe_pkg::*, port_pkg::*; (
  input  logic         clk,              // tx_clk
  input  logic         rst,

  input  logic         request_valid,
  input  ack_request_t request,          // held until request_taken
  output logic         request_taken,
  output logic         wants,            // idle, a request may be handed over
  input  logic         urgent_waiting,
  input  logic [47:0]  local_mac,

  input  logic         control_ready,    // a whole control frame is queued
  input  logic         control_hold,     // the control queue's read side is in reset
  input  logic [67:0]  control_word,     // [63:0] bytes, [64] last, [67:65] valid bytes
  output logic         control_pop,
  output logic         control_taken,

  output logic         ack_started,
  output logic         tx_en,
  output logic [7:0]   tx_data
);

  localparam int MIN_BODY  = 60;         // frame without FCS, padded up to this
  localparam int HEAD_LAST = 30;         // head token bit of offset 26, the first word byte

  // FRAME LAYOUT
  // Offsets count from the destination MAC with the 802.1Q tag taken out,
  // so the IPv4 header starts at 14 whether or not a tag is sent. From
  // offset 26 every byte comes from one of 32 words, two bytes a word.
  // The lengths and both sum constants depend only on the block count and
  // the tag, so they are tables: IPv4 total length, TCP data offset, option
  // length, the TCP pseudo-header part (total length - 20 + 6), the IPv4
  // header part (0x4500 + 0x4000 + 0x4006 + total length) and the last body
  // byte.
  typedef struct packed {
    logic [15:0] total_length;
    logic [3:0]  data_offset;
    logic [7:0]  option_length;
    logic [16:0] tcp_constant;
    logic [16:0] ip_constant;
    logic [6:0]  body_last;        // last byte before padding
  } layout_t;

  function automatic layout_t layout_of(input logic [2:0] blocks, input logic with_tag);
    case (blocks)
      3'd0:    return '{16'd40, 4'd5,  8'd2,  17'd26, 17'h0C52E, with_tag ? 7'd57 : 7'd53};
      3'd1:    return '{16'd52, 4'd8,  8'd10, 17'd38, 17'h0C53A, with_tag ? 7'd69 : 7'd65};
      3'd2:    return '{16'd60, 4'd10, 8'd18, 17'd46, 17'h0C542, with_tag ? 7'd77 : 7'd73};
      3'd3:    return '{16'd68, 4'd12, 8'd26, 17'd54, 17'h0C54A, with_tag ? 7'd85 : 7'd81};
      default: return '{16'd76, 4'd14, 8'd34, 17'd62, 17'h0C552, with_tag ? 7'd93 : 7'd89};
    endcase
  endfunction

  // STATE
  typedef enum logic [2:0] {IDLE, PREAMBLE, BODY, PAD, FCS, GAP} state_e;
  typedef enum logic [1:0] {SLOT_IDLE, SLOT_PLAIN, SLOT_DATA, SLOT_FCS} slot_e;

  state_e      state;
  logic        from_control;
  logic [6:0]  position;            // body byte, or step within the other states
  logic [6:0]  body_last;
  logic        vlan;
  logic [15:0] total_length;
  logic [3:0]  data_offset;
  logic [7:0]  option_length;

  logic        start_ack, start_control;
  logic [2:0]  request_blocks, frame_blocks;

  // The one-block rule: another urgent request waiting when this ACK starts
  // cuts its SACK blocks to the first.
  assign request_blocks = request.blocks > 3'(SACK_MAX) ? 3'(SACK_MAX) : request.blocks;
  assign frame_blocks   = urgent_waiting && request_blocks > 3'd1 ? 3'd1 : request_blocks;

  // Urgent ACKs go first, then host control frames, then other ACKs. The
  // inputs are registered, since the start enables the whole request copy.
  // A frame takes far longer than the register delay, so a request taken at
  // one start is never seen again at the next. A new request waits a second
  // cycle, because urgent_waiting falls at the hand-off and crosses through
  // its own synchronizer, which may be a cycle slower than the request.
  logic        request_seen, request_early, urgent_seen, control_seen;

  // The block count and layout of the next ACK, registered together
  logic [2:0] start_blocks;
  layout_t    start_layout;

  always_ff @(posedge clk) begin
    start_blocks <= frame_blocks;
    start_layout <= layout_of(frame_blocks, request.vlan);
  end

  always_ff @(posedge clk) begin
    request_early <= request_valid && !request_taken;
    request_seen  <= request_valid && !request_taken && request_early;
    urgent_seen  <= request.urgent;
    control_seen <= control_ready && !control_taken;
  end

  assign start_ack     = state == IDLE && request_seen && (urgent_seen || !control_seen);
  assign start_control = state == IDLE && control_seen && !start_ack && !control_hold;

  always_ff @(posedge clk)
    wants <= !rst && (state == IDLE || state == GAP) && !request_valid;

  // FRAME WORDS
  // The request is copied when its frame starts, so the crossing register
  // can take the next one while this frame is sent.
  /* verilator lint_off UNUSEDSIGNAL */
  ack_request_t      current;        // port, conn, urgent, vlan and blocks are not sent
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0][15:0] words;
  logic [15:0]       tcp_checksum, ip_checksum;

  assign words[0]  = current.local_ip[31:16];
  assign words[1]  = current.local_ip[15:0];
  assign words[2]  = current.peer_ip[31:16];
  assign words[3]  = current.peer_ip[15:0];
  assign words[4]  = current.local_port;
  assign words[5]  = current.peer_port;
  assign words[6]  = current.seq[31:16];
  assign words[7]  = current.seq[15:0];
  assign words[8]  = current.ack[31:16];
  assign words[9]  = current.ack[15:0];
  assign words[10] = {data_offset, 4'h0, 8'h10};
  assign words[11] = current.window;
  assign words[12] = tcp_checksum;
  assign words[13] = 16'h0000;
  assign words[14] = 16'h0101;
  assign words[15] = {8'h05, option_length};

  for (genvar block = 0; block < SACK_MAX; block++) begin : g_block
    assign words[16 + 4*block] = current.sack[block].left[31:16];
    assign words[17 + 4*block] = current.sack[block].left[15:0];
    assign words[18 + 4*block] = current.sack[block].right[31:16];
    assign words[19 + 4*block] = current.sack[block].right[15:0];
  end

  // FIRST PASS
  // From the start of the preamble a one-hot token walks the summed words
  // one a cycle, skipping the checksum and urgent words. Two zero words then
  // fold the carries back in, so both checksums are ready well before their
  // bytes leave. The token is then set again to fetch the words as sent.
  logic        pass_active, take_tcp, before_last, last_selected, fetch_advance;
  logic        select_first, select_clear;
  logic [1:0]  fold;
  logic [31:0] select, next_select;
  logic [2:0]  pass_blocks;
  logic        in_words;            // offset 26 onward, bytes from the words
  logic [15:0] word_selected, word;
  logic [15:0] ip_word;             // the word during the address words, else zero
  logic [16:0] tcp_sum, ip_sum;     // bit 16 is the deferred end-around carry
  logic [HEAD_LAST:0] head_select;  // token of the head bytes

  // The last summed word is known a cycle ahead, so the token's clear is
  // driven from a flop.
  assign before_last = pass_blocks == 0 ? select[10] : select[5'd14 + 5'({pass_blocks, 2'b00})];

  // The word for offsets 26 + 2k and 27 + 2k is loaded at the two bytes
  // before, so the token is set at offset 24 and moves on every even offset.
  // With four blocks and no tag, the second fold step is the last cycle
  // before that first fetch, so the pass must not grow.
  assign fetch_advance = state == BODY && in_words && !position[0];

  // Written as a clear and a shift, which map onto the reset and enable of
  // the flops.
  assign select_first = start_ack || !pass_active && state == BODY && head_select[HEAD_LAST-1];
  assign select_clear = select_first || pass_active && last_selected;

  always_comb begin
    next_select     = select << 1;
    next_select[12] = select[11] && !pass_active;
    next_select[14] = select[13] || select[11] && pass_active;
  end

  always_comb begin
    word_selected = '0;
    for (int index = 0; index < 32; index++)
      if (select[index]) word_selected = word_selected | words[index];
  end

  always_ff @(posedge clk) begin
    if (|fold) word <= '0;
    else       word <= word_selected;

    // The IPv4 sum takes a copy of the word that the flops clear outside the
    // address words, which saves a gate in front of its adder.
    if (pass_active && |select[3:0]) ip_word <= word_selected;
    else                             ip_word <= '0;

    take_tcp      <= pass_active || |fold;
    fold          <= {fold[0], pass_active && last_selected};
    last_selected <= pass_active && before_last;

    if (start_ack) begin
      pass_active <= 1'b1;
      pass_blocks <= start_blocks;
      tcp_sum     <= start_layout.tcp_constant;
      ip_sum      <= start_layout.ip_constant;
    end else if (pass_active && last_selected) begin
      pass_active <= 1'b0;
    end

    if (select_clear)                      select <= {31'd0, select_first};
    else if (pass_active || fetch_advance) select <= next_select;

    if (take_tcp) begin
      tcp_sum <= 17'(tcp_sum[15:0]) + 17'(word) + 17'(tcp_sum[16]);
      ip_sum  <= 17'(ip_sum[15:0]) + 17'(ip_word) + 17'(ip_sum[16]);
    end

    if (rst) begin
      pass_active   <= 1'b0;
      take_tcp      <= 1'b0;
      fold          <= '0;
      last_selected <= 1'b0;
    end
  end

  assign tcp_checksum = ~tcp_sum[15:0];
  assign ip_checksum  = ~ip_sum[15:0];

  // HEAD BYTES
  // The bytes before the IPv4 addresses are fetched a cycle early by a
  // second one-hot token, which steps every body byte. Its bits 12 to 15 are
  // the tag and are stepped over when none is sent, so bit k + 4 stands for
  // offset k from 12 on. The IPv4 checksum is complete a few cycles after the
  // pass starts.
  logic [8*HEAD_LAST-1:0] head_bytes;     // byte 0 in the top bits
  logic [7:0]             head_selected, head_byte;

  assign head_bytes = {current.peer_mac, local_mac, 8'h81, 8'h00, current.vlan_tci,
                       8'h08, 8'h00, 8'h45, 8'h00, total_length, 16'h0000,
                       8'h40, 8'h00, 8'h40, 8'h06, ip_checksum};

  always_ff @(posedge clk) begin
    if (state == PREAMBLE && position != 7'd7) begin
      head_select <= (HEAD_LAST+1)'(1);
    end else begin
      head_select     <= head_select << 1;
      head_select[12] <= head_select[11] && vlan;
      head_select[16] <= head_select[15] || head_select[11] && !vlan;
    end
  end

  always_comb begin
    head_selected = '0;
    for (int index = 0; index < HEAD_LAST; index++)
      if (head_select[index])
        head_selected = head_selected | head_bytes[8*(HEAD_LAST-1-index) +: 8];
  end

  always_ff @(posedge clk) head_byte <= head_selected;

  // BODY BYTES
  logic [7:0]  ack_byte, control_byte;
  logic [63:0] control_bytes;
  logic [7:0]  control_select;      // one-hot byte of control_bytes, zero for an ACK
  logic        control_last;
  logic [2:0]  control_count;       // valid bytes of the last word, 0 for 8
  logic        body_end;

  assign ack_byte = !in_words ? head_byte : position[0] ? word[7:0] : word[15:8];

  // The byte of a control frame is chosen by a ring that turns every body
  // byte. It is cleared in the preamble of an ACK, so the two byte sources
  // can simply be ORed.
  always_ff @(posedge clk) begin
    if (state == PREAMBLE) control_select <= {7'd0, from_control};
    else if (state == BODY) control_select <= {control_select[6:0], control_select[7]};
  end

  always_comb begin
    control_byte = '0;
    for (int index = 0; index < 8; index++)
      if (control_select[index]) control_byte = control_byte | control_bytes[8*index +: 8];
  end

  assign body_end = from_control ? control_last && position[2:0] == control_count - 3'd1
                                 : position == body_last;

  // SEQUENCE
  slot_e       slot;
  logic [7:0]  slot_byte;
  logic [31:0] crc;

  always_ff @(posedge clk) begin
    request_taken <= 1'b0;
    control_pop   <= 1'b0;
    control_taken <= 1'b0;
    ack_started   <= 1'b0;

    if (rst) begin
      state     <= IDLE;
      slot      <= SLOT_IDLE;
      slot_byte <= 8'h00;
    end else begin
      case (state)
        IDLE: begin
          slot <= SLOT_IDLE;
          if (start_ack || start_control) begin
            state     <= PREAMBLE;
            position  <= 7'd1;
            slot      <= SLOT_PLAIN;
            slot_byte <= 8'h55;
          end
          if (start_ack) begin
            current       <= request;
            request_taken <= 1'b1;
            from_control  <= 1'b0;
            ack_started   <= 1'b1;
            vlan          <= request.vlan;
            total_length  <= start_layout.total_length;
            data_offset   <= start_layout.data_offset;
            option_length <= start_layout.option_length;
            body_last     <= start_layout.body_last;
          end
          if (start_control) begin
            from_control  <= 1'b1;
            vlan          <= 1'b0;
            control_taken <= 1'b1;
            control_pop   <= 1'b1;
            control_bytes <= control_word[63:0];
            control_last  <= control_word[64];
            control_count <= control_word[67:65];
          end
        end

        PREAMBLE: begin
          slot_byte     <= position == 7'd7 ? 8'hD5 : 8'h55;
          position      <= position == 7'd7 ? 7'd0 : position + 1'b1;
          in_words      <= 1'b0;
          if (position == 7'd7) state <= BODY;
        end

        // A crossing hold empties the control queue under a control frame,
        // so the frame is cut here and the peer discards it.
        BODY: begin
          slot           <= SLOT_DATA;
          slot_byte      <= control_byte | (from_control ? 8'h00 : ack_byte);
          position       <= position + 1'b1;
          if (head_select[HEAD_LAST]) in_words <= 1'b1;
          if (from_control && position[2:0] == 3'd7 && !control_last) begin
            control_pop   <= 1'b1;
            control_bytes <= control_word[63:0];
            control_last  <= control_word[64];
            control_count <= control_word[67:65];
          end
          if (from_control && control_hold) begin
            state    <= GAP;
            slot     <= SLOT_IDLE;
            position <= 7'd0;
          end else if (body_end && position < 7'(MIN_BODY - 1)) begin
            state <= PAD;
          end else if (body_end) begin
            state    <= FCS;
            position <= 7'd0;
          end
        end

        PAD: begin
          slot      <= SLOT_DATA;
          slot_byte <= 8'h00;
          position  <= position == 7'(MIN_BODY - 1) ? 7'd0 : position + 1'b1;
          if (position == 7'(MIN_BODY - 1)) state <= FCS;
        end

        FCS: begin
          slot      <= SLOT_FCS;
          position  <= position == 7'd3 ? 7'd0 : position + 1'b1;
          if (position == 7'd3) state <= GAP;
        end

        GAP: begin
          slot     <= SLOT_IDLE;
          position <= position + 1'b1;
          if (position == 7'd11) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // FCS AND OUTPUT
  // The FCS leaves from the low byte while the register shifts right a byte
  // a step.
  always_ff @(posedge clk) begin
    if (slot == SLOT_PLAIN)     crc <= CRC_PRESET;
    else if (slot == SLOT_DATA) crc <= crc32_byte(crc, slot_byte);
    else if (slot == SLOT_FCS)  crc <= crc >> 8;

    tx_en   <= !rst && slot != SLOT_IDLE;
    tx_data <= slot == SLOT_FCS ? ~crc[7:0] : slot_byte;
  end

endmodule
