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
  (* ram_style = "block", no_rw_check *) logic [71:0] buffer [REPLAY_WORDS];
  logic [71:0] read_stage;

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
    if (write_enable_q) buffer[write_address_q] <= write_data_q;
  end

  always_ff @(posedge clk) begin
    if (link_rst) begin
      commit_pointer <= '0;
    end else begin
      commit_pointer <= committed_end;
    end
  end

  // The block RAM is read every cycle, and the data a read enable asked
  // for is taken two cycles later. A conditional read adds a hold
  // multiplexer behind the slow block RAM output.
  always_ff @(posedge clk) begin
    read_stage <= buffer[read_address];
    read_data  <= read_stage;
  end

  // FRAME TABLE
  // End address of each frame by sequence number, so an acknowledgment moves
  // the ack pointer without walking the buffer. Its read is registered, so
  // it is placed in a block RAM. The end taken by an acknowledgment belongs
  // to a frame already sent, and fewer than FRAME_TABLE frames are open, so
  // that read never meets the write of its own address and no collision
  // logic is needed.
  (* ram_style = "block", no_rw_check *) logic [REPLAY_AW:0] frame_end [FRAME_TABLE];

  // FRAMER
  logic [REPLAY_AW:0] write_pointer;
  logic [REPLAY_AW-1:0] frame_start;
  logic               frame_open;
  logic [5:0]         body_count;
  logic [2:0]         idle_count;
  logic [REPLAY_AW:0] room;
  logic [REPLAY_AW:0] level;                     // words held
  logic               table_room;
  logic               take_body, take_first, close;

  // A resend can still be reading frames that the host has meanwhile
  // acknowledged, so words are freed only behind both pointers. The room is
  // found over two registered steps and is up to two cycles old, in which
  // the framer may have written four words, so five are held in reserve.
  logic [REPLAY_AW:0] release_pointer;
  logic [REPLAY_AW:0] ack_lead;                  // ack pointer ahead of the resend
  logic               room_body;                 // room for one more word
  logic               room_first;                // room for a head and a word

  assign ack_lead = ack_pointer - consume_pointer;
  assign room     = (REPLAY_AW + 1)'(REPLAY_WORDS) - level;

  always_ff @(posedge clk) begin
    release_pointer <= (consume_active && ack_lead != '0 && !ack_lead[REPLAY_AW]) ?
                       consume_pointer : ack_pointer;
    level      <= write_pointer - release_pointer;
    room_body  <= room >= (REPLAY_AW + 1)'(5);
    room_first <= room >= (REPLAY_AW + 1)'(6);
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
  logic idle_long;                               // idle_count reached CLOSE_IDLE - 1
  logic [REPLAY_AW:0] write_next;                // write_pointer + 1

  assign close = frame_open && table_room &&
      (body_full || !room_body || (!in_valid && idle_long));

  assign take_first = !frame_open && in_valid && room_first;
  assign take_body  = frame_open && !close && in_valid && !body_full && room_body;
  assign in_ready   = take_first || take_body;

  // An abort word is written with its data cleared.
  always_comb begin
    write_enable  = 1'b0;
    write_address = write_pointer[REPLAY_AW-1:0];
    write_data    = {FWD_BODY, in_word[66:64], in_word[66] ? 64'h0 : in_word[63:0]};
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
    if (link_rst) begin
      write_pointer <= '0;
      write_next    <= (REPLAY_AW + 1)'(1);
      frame_open    <= 1'b0;
      body_count    <= '0;
      body_full     <= 1'b0;
      idle_count    <= '0;
      idle_long     <= 1'b0;
      committed_end <= '0;
      next_seq      <= '0;
    end else begin
      if (close) begin
        frame_open    <= 1'b0;
        body_full     <= 1'b0;
        committed_end <= write_pointer;
        next_seq      <= next_seq + 1'b1;
      end else if (take_first) begin
        frame_open    <= 1'b1;
        frame_start   <= write_pointer[REPLAY_AW-1:0];
        write_pointer <= write_pointer + (REPLAY_AW + 1)'(2);
        write_next    <= write_pointer + (REPLAY_AW + 1)'(3);
        body_count    <= 6'd1;
      end else if (take_body) begin
        write_pointer <= write_next;
        write_next    <= write_next + 1'b1;
        body_count    <= body_count + 1'b1;
        body_full     <= body_count == 6'(FRAME_BODY_MAX - 1);
      end

      if (in_valid || !frame_open) begin
        idle_count <= '0;
        idle_long  <= 1'b0;
      end else if (!idle_long) begin
        idle_count <= idle_count + 1'b1;
        idle_long  <= idle_count == 3'(CLOSE_IDLE - 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close) frame_end[next_seq[TABLE_AW-1:0]] <= write_pointer;
  end

  // ACKNOWLEDGMENT
  // The frame end is read in one cycle and applied in the next.
  // Acknowledgments come at least four cycles apart, so each check in the
  // transmitter sees the previous one applied.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]        acked_last;                // the table takes the low bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic               ack_apply;
  logic [15:0]        ack_seq_next;
  logic [REPLAY_AW:0] ack_end;

  assign acked_last = ack_seq_in - 1'b1;

  always_ff @(posedge clk) begin
    ack_apply    <= ack_valid && ack_seq_in != ack_seq;
    ack_seq_next <= ack_seq_in;
    ack_end      <= frame_end[acked_last[TABLE_AW-1:0]];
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
  // The frame table has no collision logic, so a frame end that an
  // acknowledgment uses must not be written in the cycle it is read.
  always_ff @(posedge clk)
    if (!link_rst && close && ack_valid && ack_seq_in != ack_seq &&
        next_seq[TABLE_AW-1:0] == acked_last[TABLE_AW-1:0])
      $fatal(1, "link_replay: a frame end is read for an acknowledgment while it is written");
`endif

endmodule
