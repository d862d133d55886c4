// Host control frames carried from eng_clk to tx_clk and offered only when whole.
module control_queue import port_pkg::*; (
  input  logic        eng_clk,
  input  logic        eng_rst,
  input  logic        eng_hold,
  input  logic        control_valid,
  output logic        control_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0] control_word,    // [64] first, [65] last, [68:66] valid bytes
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        tx_clk,
  input  logic        tx_hold,
  output logic        frame_ready,     // a whole frame is queued
  output logic [67:0] word,            // [64] last, [67:65] valid bytes
  input  logic        pop,
  input  logic        taken            // the transmitter started a queued frame
);

  localparam int DEPTH_LOG2 = 4;       // 16 words, more than the 13 of a 98-byte frame

  // ENGINE SIDE
  // A frame longer than the queue would never become whole, so its 16th
  // word is marked last and the rest is discarded.
  //
  // The host link keeps its place in a frame through a hold, so after one it
  // may go on with the rest of a frame whose first words the hold cleared.
  // Words are therefore dropped after a hold up to the next first word.
  logic [3:0] word_count;
  logic       discarding, seeking, fifo_ready, accept, store, last, written, queue_valid;
  logic [4:0] frames, frames_next, frames_gray, frames_gray_at_tx, frames_at_tx, frames_taken;

  assign last          = control_word[65] || word_count == 4'd15;
  // eng_hold follows eng_rst a cycle late, so both close the port.
  assign control_ready = !eng_rst && !eng_hold && (discarding || fifo_ready);
  assign accept        = control_valid && control_ready;
  assign store         = accept && !discarding && (!seeking || control_word[64]);

  // Registers beside the queue reset as its pointers do, asynchronously.
  always_ff @(posedge eng_clk or posedge eng_hold) begin
    if (eng_hold) begin
      written    <= 1'b0;
      word_count <= '0;
      discarding <= 1'b0;
      seeking    <= 1'b1;
    end else begin
      written <= store && last;
      if (accept && discarding) begin
        if (control_word[65]) discarding <= 1'b0;
      end else if (store) begin
        word_count <= last ? 4'd0 : word_count + 1'b1;
        discarding <= last && !control_word[65];
        seeking    <= 1'b0;
      end
    end
  end

  // The frame count is published a cycle after the last word, so the word
  // is visible at tx_clk no later than the count.
  assign frames_next = frames + 1'b1;

  always_ff @(posedge eng_clk or posedge eng_hold) begin
    if (eng_hold) begin
      frames      <= '0;
      frames_gray <= '0;
    end else if (written) begin
      frames      <= frames_next;
      frames_gray <= 5'(to_gray(16'(frames_next)));
    end
  end

  async_fifo #(.WIDTH(68), .DEPTH_LOG2(DEPTH_LOG2)) queue (
    .wr_clk(eng_clk), .wr_rst(eng_hold),
    .wr_valid(store), .wr_ready(fifo_ready),
    .wr_data({control_word[68:66], last, control_word[63:0]}),
    .rd_clk(tx_clk), .rd_rst(tx_hold),
    .rd_valid(queue_valid), .rd_ready(pop), .rd_data(word));

  // TRANSMIT SIDE
  sync_bits #(.WIDTH(5)) frame_sync (.clk(tx_clk), .d(frames_gray), .q(frames_gray_at_tx));

  always_ff @(posedge tx_clk)
    frames_at_tx <= 5'(from_gray(16'(frames_gray_at_tx)));

  always_ff @(posedge tx_clk or posedge tx_hold)
    if (tx_hold)    frames_taken <= '0;
    else if (taken) frames_taken <= frames_taken + 1'b1;

  assign frame_ready = !tx_hold && queue_valid && frames_at_tx != frames_taken;

endmodule
