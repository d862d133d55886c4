// Framer and replay buffer, which hold link frames until the host acknowledges them.
module link_replay
  import link_pkg::*;
#(
  parameter int CLOSE_IDLE = 4                  // idle cycles before an open frame is closed
) (
  input  logic                 clk,              // host_clk
  input  logic                 link_rst,         // link state reset only

  // from the intake: [63:0] data, [64] first, [65] last, [66] abort
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [66:0]          in_word,

  // read port, data two cycles after the address
  input  logic [REPLAY_AW-1:0] read_address,
  output logic [71:0]          read_data,

  // acknowledgment, already checked against the frames sent
  input  logic                 ack_valid,
  input  logic [15:0]          ack_seq_in,

  // oldest word the transmitter may still read
  input  logic                 consume_active,
  input  logic [REPLAY_AW:0]   consume_pointer,

  output logic [REPLAY_AW:0]   commit_pointer,   // end of the newest complete frame
  output logic [REPLAY_AW:0]   ack_pointer,      // start of the oldest unacknowledged frame
  output logic [15:0]          ack_seq
);

  localparam int TABLE_AW = $clog2(FRAME_TABLE);

  // REPLAY BUFFER
  // A word is read only after its frame is committed, a cycle after its last
  // write, so a read never meets a write of its address and no collision
  // logic is needed.
  logic                 write_enable;
  logic [REPLAY_AW-1:0] write_address;
  logic [71:0]          write_data;

  // The write is registered and lands a cycle after the framer decides it,
  // so the commit is published to the transmitter a cycle late as well.
  logic                 write_enable_q;
  logic [REPLAY_AW-1:0] write_address_q;
  logic [71:0]          write_data_q;
  logic [REPLAY_AW:0]   committed_end;
  logic [15:0]          next_seq;

  always_ff @(posedge clk) begin
    write_enable_q  <= write_enable;
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  always_ff @(posedge clk) begin
    if (link_rst) begin
      commit_pointer <= '0;
    end else begin
      commit_pointer <= committed_end;
    end
  end

  // The buffer is read every cycle, and the data a read address asked for
  // is taken two cycles later. Each half of the address range is a 512 x 72
  // RAM with the EBR output register, since the data of an unregistered EBR
  // leaves 4.3 ns after the clock. The halves are chosen behind the output
  // registers by copies of the address bit, one per quarter of the word.
  logic [71:0] half_data [2];
  logic [3:0]  half_early, half_late;            // read_address[REPLAY_AW-1], one and two cycles on

  for (genvar half = 0; half < 2; half++) begin : g_half
    mem_ram #(.OUTPUT_REGISTER(1'b1)) ram (
      .write_clk(clk), .write_enable(write_enable_q && write_address_q[REPLAY_AW-1] == 1'(half)),
      .write_address(write_address_q[REPLAY_AW-2:0]), .write_data(write_data_q),
      .read_clk(clk), .read_enable(1'b1),
      .read_address(read_address[REPLAY_AW-2:0]), .read_data(half_data[half])
    );
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_select
    (* keep *) always_ff @(posedge clk) begin
      half_early[quarter] <= read_address[REPLAY_AW-1];
      half_late[quarter]  <= half_early[quarter];
    end

    assign read_data[18*quarter +: 18] = half_late[quarter] ? half_data[1][18*quarter +: 18]
                                                            : half_data[0][18*quarter +: 18];
  end

  // FRAME TABLE
  // End address of each frame by sequence number, so an acknowledgment moves
  // the ack pointer without walking the buffer. The end of frame s is kept
  // in slot s + 1, so an acknowledgment, the number of the next frame the
  // host expects, addresses the table without a subtraction. The table is
  // distributed RAM, because a block RAM read without its output register
  // leaves too late for the ack pointer. The end taken by an acknowledgment
  // belongs to a frame already sent, and fewer than FRAME_TABLE frames are
  // open, so that read never meets the write of its own slot and no
  // collision logic is needed.
  (* ram_style = "distributed" *) logic [REPLAY_AW:0] frame_end [FRAME_TABLE];

  // INPUT STAGE
  // A two-word queue between the intake and the framer, so each carries only
  // a flop-to-flop path across the distance between them. A free entry
  // follows the input word in every cycle, and the loads of the entries are
  // found a cycle ahead from the queue's own state and the framer's
  // registered ready, one copy a quarter of the word, so the framer's
  // decisions never return to the queue in the cycle they are made. The
  // framer reads the word at the read entry.
  logic        stage_valid;                      // the queue holds a word
  logic        full;                             // the queue holds two words
  logic        stage_valid_next, full_next;
  logic        write_entry, read_entry;            // entry the next word goes to, entry read
  logic        write_entry_next, read_entry_next;
  logic [66:0] entry_word [2];
  logic [66:0] stage_word;                       // word at the read entry
  logic        ready, ready_next;                // the framer takes the stage word
  logic [3:0]  entry_load [2];                    // entry k is free and written next, per quarter
  logic [3:0]  read_copy;                        // read_entry, per quarter
  logic        push, take;

  assign in_ready = !full;
  assign push     = in_valid && !full;
  assign take     = stage_valid && ready;

  always_comb begin
    write_entry_next  = write_entry ^ push;
    read_entry_next   = read_entry ^ take;
    stage_valid_next = push || (stage_valid && !take) || full;
    full_next        = full && !take || stage_valid && !take && push;
    if (link_rst) begin
      write_entry_next  = 1'b0;
      read_entry_next   = 1'b0;
      stage_valid_next = 1'b0;
      full_next        = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    stage_valid <= stage_valid_next;
    full        <= full_next;
    write_entry  <= write_entry_next;
    read_entry   <= read_entry_next;
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_stage
    localparam int LOW   = 17 * quarter;
    localparam int WIDTH = quarter == 3 ? 16 : 17;

    (* keep *) always_ff @(posedge clk) begin
      entry_load[0][quarter] <= !full_next && !write_entry_next;
      entry_load[1][quarter] <= !full_next && write_entry_next;
      read_copy[quarter]    <= read_entry_next;
    end

    always_ff @(posedge clk) begin
      if (entry_load[0][quarter]) entry_word[0][LOW +: WIDTH] <= in_word[LOW +: WIDTH];
      if (entry_load[1][quarter]) entry_word[1][LOW +: WIDTH] <= in_word[LOW +: WIDTH];
    end

    assign stage_word[LOW +: WIDTH] = read_copy[quarter] ? entry_word[1][LOW +: WIDTH] : entry_word[0][LOW +: WIDTH];
  end

  // FRAMER
  logic [REPLAY_AW:0] write_pointer;
  logic [REPLAY_AW-1:0] frame_start;
  logic               frame_open;
  logic [5:0]         body_count;
  logic [2:0]         idle_count;
  logic               table_room;
  logic               take_body, take_first, close;

  // A resend can still be reading frames that the host has meanwhile
  // acknowledged, so words are freed only behind both pointers. The room is
  // found over two registered steps and is up to two cycles old, in which
  // the framer may have written four words, so five are held in reserve.
  logic [REPLAY_AW:0] ack_lead;                  // ack pointer ahead of the resend
  logic               release_consume;           // the resend is behind the ack pointer
  logic [REPLAY_AW:0] release_body;              // release pointer + REPLAY_WORDS - 4
  logic [REPLAY_AW:0] release_first;             // release pointer + REPLAY_WORDS - 5
  logic [REPLAY_AW:0] body_margin, first_margin;
  logic               room_body;                 // room for one more word
  logic               room_first;                // room for a head and a word
  logic               room_body_next, room_first_next;

  assign ack_lead        = ack_pointer - consume_pointer;
  assign release_consume = consume_active && ack_lead != '0 && !ack_lead[REPLAY_AW];

  // The words held never exceed REPLAY_WORDS, so each margin below is
  // negative exactly while its room flag holds. The offsets are added to the
  // release pointer as it is registered, so each flag is one subtraction
  // from registers, and the flags are taken a cycle before the framer uses
  // them, so the registered ready can see their next values.
  assign body_margin  = write_pointer - release_body;
  assign first_margin = write_pointer - release_first;

  always_ff @(posedge clk) begin
    release_body    <= (release_consume ? consume_pointer : ack_pointer) + (REPLAY_AW + 1)'(REPLAY_WORDS - 4);
    release_first   <= (release_consume ? consume_pointer : ack_pointer) + (REPLAY_AW + 1)'(REPLAY_WORDS - 5);
    room_body_next  <= body_margin[REPLAY_AW];
    room_first_next <= first_margin[REPLAY_AW];
    room_body       <= room_body_next;
    room_first      <= room_first_next;
    // at most FRAME_TABLE frames are outstanding, so seven bits of the
    // difference are enough
    table_room <= 7'(next_seq[6:0] - ack_seq[6:0]) < 7'(FRAME_TABLE - 1);
  end

  // A frame closes when full, when its input has paused, or when the buffer
  // has no room left for it to grow, since an open frame can never be
  // acknowledged.
  // Counter states kept as flags, so the decisions below are a few inputs
  // each.
  logic body_full;                               // body_count is FRAME_BODY_MAX
  logic body_last;                               // body_count is FRAME_BODY_MAX - 1
  logic idle_long;                               // idle_count reached CLOSE_IDLE - 1
  logic [REPLAY_AW:0] write_next;                // write_pointer + 1
  logic frame_open_next, body_full_next;

  assign close = frame_open && table_room &&
      (body_full || !room_body || (!stage_valid && idle_long));

  // A frame that closes has no room for the stage word or is full, so the
  // ready does not need the close.
  assign take_first = !frame_open && take;
  assign take_body  = frame_open && take;

  always_comb begin
    frame_open_next = frame_open;
    body_full_next  = body_full;
    if (link_rst || close) begin
      frame_open_next = 1'b0;
      body_full_next  = 1'b0;
    end else if (take_first) begin
      frame_open_next = 1'b1;
    end else if (take_body) begin
      body_full_next  = body_last;
    end
  end

  assign ready_next = frame_open_next ? !body_full_next && room_body_next : room_first_next;

  always_ff @(posedge clk) ready <= ready_next;

  // An abort word is written with its data cleared.
  always_comb begin
    write_enable  = 1'b0;
    write_address = write_pointer[REPLAY_AW-1:0];
    write_data    = {FWD_BODY, stage_word[66:64], stage_word[66] ? 64'h0 : stage_word[63:0]};
    if (close) begin
      write_enable  = 1'b1;
      write_address = frame_start;
      write_data    = {FWD_HEAD, next_seq, 32'h0, 8'(body_count), 8'h0};
    end else if (take_first) begin
      write_enable  = 1'b1;
      write_address = write_next[REPLAY_AW-1:0];
    end else if (take_body) begin
      write_enable  = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    frame_open <= frame_open_next;
    body_full  <= body_full_next;
    if (link_rst) begin
      write_pointer <= '0;
      write_next    <= (REPLAY_AW + 1)'(1);
      body_count    <= '0;
      body_last     <= 1'b0;
      idle_count    <= '0;
      idle_long     <= 1'b0;
      committed_end <= '0;
      next_seq      <= '0;
    end else begin
      if (close) begin
        committed_end <= write_pointer;
        next_seq      <= next_seq + 1'b1;
      end else if (take_first) begin
        frame_start   <= write_pointer[REPLAY_AW-1:0];
        write_pointer <= write_pointer + (REPLAY_AW + 1)'(2);
        write_next    <= write_pointer + (REPLAY_AW + 1)'(3);
        body_count    <= 6'd1;
        body_last     <= FRAME_BODY_MAX == 2;
      end else if (take_body) begin
        write_pointer <= write_next;
        write_next    <= write_next + 1'b1;
        body_count    <= body_count + 1'b1;
        body_last     <= body_count == 6'(FRAME_BODY_MAX - 2);
      end

      if (stage_valid || !frame_open) begin
        idle_count <= '0;
        idle_long  <= 1'b0;
      end else if (!idle_long) begin
        idle_count <= idle_count + 1'b1;
        idle_long  <= idle_count == 3'(CLOSE_IDLE - 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close) frame_end[next_seq[TABLE_AW-1:0] + 1'b1] <= write_pointer;
  end

  // ACKNOWLEDGMENT
  // The frame end is read in one cycle and applied in the next.
  // Acknowledgments come at least four cycles apart, so each check in the
  // transmitter sees the previous one applied.
  logic               ack_apply;
  logic [15:0]        ack_seq_next;
  logic [REPLAY_AW:0] ack_end;

  always_ff @(posedge clk) begin
    ack_apply    <= ack_valid && ack_seq_in != ack_seq;
    ack_seq_next <= ack_seq_in;
    ack_end      <= frame_end[ack_seq_in[TABLE_AW-1:0]];
  end

  always_ff @(posedge clk) begin
    if (link_rst) begin
      ack_pointer <= '0;
      ack_seq     <= '0;
    end else if (ack_apply) begin
      ack_pointer <= ack_end;
      ack_seq     <= ack_seq_next;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // The ready and the entry loads are registered a cycle ahead and must
  // agree with the state they were found from. The entries hold the words
  // in order: with one word the read entry differs from the write entry,
  // with none or two they are the same.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (link_rst) reset_seen <= 1'b1;
    if (reset_seen && !link_rst &&
        (ready != (frame_open ? !body_full && room_body : room_first) ||
         entry_load[0] != {4{!full && !write_entry}} || entry_load[1] != {4{!full && write_entry}} ||
         read_copy != {4{read_entry}}))
      $fatal(1, "link_replay: the registered ready or an entry load differs from the framer and queue state");
    if (reset_seen && !link_rst &&
        (full && !stage_valid || (write_entry != read_entry) != (stage_valid && !full)))
      $fatal(1, "link_replay: the input queue's flags and entries disagree");
  end

  // Each room flag must be that of the words held behind the release
  // pointer, compared directly a cycle before.
  logic [REPLAY_AW:0] release_pointer;
  logic [REPLAY_AW:0] level;
  logic               body_expected, first_expected;

  assign level = write_pointer - release_pointer;

  always_ff @(posedge clk) begin
    release_pointer <= release_consume ? consume_pointer : ack_pointer;
    body_expected   <= level <= (REPLAY_AW + 1)'(REPLAY_WORDS - 5);
    first_expected  <= level <= (REPLAY_AW + 1)'(REPLAY_WORDS - 6);
    if (reset_seen && !link_rst &&
        (room_body_next != body_expected || room_first_next != first_expected))
      $fatal(1, "link_replay: a room flag differs from the words held");
  end

  // The frame table has no collision logic, so a frame end that an
  // acknowledgment uses must not be written in the cycle it is read.
  always_ff @(posedge clk)
    if (!link_rst && close && ack_valid && ack_seq_in != ack_seq &&
        next_seq[TABLE_AW-1:0] + 1'b1 == ack_seq_in[TABLE_AW-1:0])
      $fatal(1, "link_replay: a frame end is read for an acknowledgment while it is written");
`endif

endmodule
