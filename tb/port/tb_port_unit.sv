// Port unit alone: a request held in the crossing register through tx_clk and eng_clk resets.
`timescale 1ps / 1ps

module tb_port_unit;
  import toe_pkg::*;

  localparam int  PORT          = 2;
  localparam int  TX_TRIALS     = 24;
  localparam int  ENG_TRIALS    = 6;
  localparam int  WAIT_LIMIT    = 4_000;   // eng_clk cycles a step may wait
  localparam int  ERRORS_SHOWN  = 10;
  localparam logic [47:0] LOCAL_MAC = 48'h02_11_22_33_44_55;

  // CLOCKS
  logic eng_clk = 1'b0;
  logic tx_clk  = 1'b0;
  logic rx_clk  = 1'b0;

  always #5_555 eng_clk = !eng_clk;
  always #4_000 tx_clk  = !tx_clk;
  initial begin
    #1_300;
    forever #4_000 rx_clk = !rx_clk;
  end

  // DEVICE
  logic         eng_rst = 1'b1;
  logic         tx_rst  = 1'b1;
  logic         ack_valid = 1'b0, ack_urgent = 1'b0, ack_full;
  ack_word_t    ack_word = '0;
  logic         ack_displaced, removal_held;
  logic [10:0]  ack_displaced_conn;
  logic         control_ready, port_up;
  logic         rgmii_txc, rgmii_tx_ctl;
  logic [3:0]   rgmii_txd;
  logic         summary_valid;
  summary_t     summary;
  logic [71:0]  fifo_read_data;
  logic [8:0]   rx_frames, rx_dropped, rx_bad_fcs, rx_bad_sum, tx_acks;

  port_unit #(.PORT(PORT)) dut (
    .rgmii_rxc(rx_clk), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .tx_clk, .tx_rst, .eng_clk, .eng_rst,
    .rx_soft_reset(1'b0), .local_mac(LOCAL_MAC),
    .summary_valid, .summary, .summary_ready(1'b0),
    .fifo_read_enable(1'b0), .fifo_read_address('0), .fifo_read_data, .release_pointer('0),
    .frame_verdict(1'b0), .summary_request(),
    .ack_valid, .ack_word, .ack_urgent, .ack_full,
    .ack_displaced, .ack_displaced_conn, .removal_conn(11'h7FF), .removal_held,
    .control_valid(1'b0), .control_ready, .control_word('0),
    .port_up, .rx_frames, .rx_dropped, .rx_bad_fcs, .rx_bad_sum, .tx_acks);

  // RANDOM NUMBERS
  `include "tb_random.svh"

  function automatic int below(int limit);
    return int'(random_word() % limit);
  endfunction

  // RESULTS
  int eng_cycle = 0;
  int errors = 0;

  always @(posedge eng_clk) eng_cycle++;

  task automatic fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("ERROR cycle %0d: %s", eng_cycle, message);
  endtask

  // FRAMES AT THE PINS
  // TXD carries the low nibble while TXC is high and the high nibble while it
  // is low, so each half is taken a quarter period after its edge.
  typedef struct {
    byte unsigned data [$];
    longint       start;
    longint       finish;
  } frame_t;

  frame_t frames [$];
  bit     on_wire = 1'b0;

  initial begin
    logic [3:0] low, high;
    logic       enable;
    frame_t     current;
    forever begin
      @(posedge rgmii_txc);
      #2_000;
      low    = rgmii_txd;
      enable = rgmii_tx_ctl;
      @(negedge rgmii_txc);
      #2_000;
      high = rgmii_txd;
      if (enable) begin
        if (!on_wire) begin
          current.data.delete();
          current.start = $time;
        end
        on_wire = 1'b1;
        current.data.push_back({high, low});
      end else if (on_wire) begin
        on_wire = 1'b0;
        current.finish = $time;
        frames.push_back(current);
      end
    end
  end

  // FRAME FIELDS
  // A frame counts only when it is whole: preamble and SFD, a body of at
  // least 60 bytes and a good FCS.
  function automatic bit [31:0] crc32(byte unsigned data [$], int first, int last);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int index = first; index <= last; index++) begin
      crc ^= 32'(data[index]);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bit whole(frame_t frame);
    int        body;
    bit [31:0] fcs;
    if (frame.data.size() < 8 + 64) return 1'b0;
    for (int index = 0; index < 7; index++) if (frame.data[index] != 8'h55) return 1'b0;
    if (frame.data[7] != 8'hD5) return 1'b0;
    body = 8;
    fcs  = {frame.data[frame.data.size() - 1], frame.data[frame.data.size() - 2],
            frame.data[frame.data.size() - 3], frame.data[frame.data.size() - 4]};
    return fcs == crc32(frame.data, body, frame.data.size() - 5);
  endfunction

  function automatic bit [31:0] word_at(frame_t frame, int index);
    return {frame.data[index], frame.data[index + 1], frame.data[index + 2], frame.data[index + 3]};
  endfunction

  // Offsets after the SFD, with the 802.1Q tag when there is one.
  function automatic int ip_offset(frame_t frame);
    return 8 + ({frame.data[8 + 12], frame.data[8 + 13]} == 16'h8100 ? 18 : 14);
  endfunction

  function automatic bit [31:0] ack_of(frame_t frame);
    return word_at(frame, ip_offset(frame) + 20 + 8);
  endfunction

  function automatic bit [31:0] seq_of(frame_t frame);
    return word_at(frame, ip_offset(frame) + 20 + 4);
  endfunction

  function automatic bit [47:0] mac_at(frame_t frame, int index);
    return {frame.data[index], frame.data[index + 1], frame.data[index + 2], frame.data[index + 3],
            frame.data[index + 4], frame.data[index + 5]};
  endfunction

  // REQUESTS
  // The head word carries conn in bits 254:244 and peer_mac to blocks in
  // bits 243:0, and the SACK word follows in the next cycle.
  function automatic ack_request_t random_request(logic [10:0] conn, bit urgent);
    ack_request_t request;
    logic [543:0] bits;
    for (int i = 0; i < 17; i++) bits[32*i +: 32] = random_word();
    request          = ack_request_t'(bits[$bits(ack_request_t)-1:0]);
    request.port     = 2'(PORT % 4);
    request.conn     = conn;
    request.urgent   = urgent;
    request.peer_mac = {8'h02, random_word(), 8'h00};
    request.blocks   = 3'(below(5));
    return request;
  endfunction

  function automatic ack_word_t head_word(ack_request_t request);
    ack_word_t word;
    word          = '0;
    word[254:244] = request.conn;
    word[243:0]   = {request.peer_mac, request.vlan, request.vlan_tci, request.local_ip, request.peer_ip,
                     request.local_port, request.peer_port, request.seq, request.ack, request.window,
                     request.blocks};
    return word;
  endfunction

  int last_request = -100;

  // The engine sends at most one request a slot, and a non-urgent one only
  // while ack_full is low.
  task automatic send(ack_request_t request);
    while (eng_cycle - last_request < 12) @(posedge eng_clk);
    if (!request.urgent && ack_full) fail("a non-urgent request was due with ack_full high");
    #1;
    ack_valid  = 1'b1;
    ack_urgent = request.urgent;
    ack_word   = head_word(request);
    last_request = eng_cycle;
    @(posedge eng_clk);
    #1;
    ack_valid  = 1'b0;
    ack_urgent = 1'b0;
    ack_word   = ack_word_t'(request.sack);
    @(posedge eng_clk);
    #1;
    ack_word   = '0;
  endtask

  task automatic wait_eng(int cycles);
    repeat (cycles) @(posedge eng_clk);
  endtask

  task automatic wait_ready(string name);
    int start = eng_cycle;
    while ((ack_full || on_wire) && eng_cycle - start < WAIT_LIMIT) @(posedge eng_clk);
    if (ack_full || on_wire) fail($sformatf("%s: the port did not come back idle with ack_full low", name));
    wait_eng(40);
  endtask

  // Count whole frames of one request from a given frame on.
  function automatic int count_whole(ack_request_t request, int from);
    int count = 0;
    for (int index = from; index < frames.size(); index++)
      if (whole(frames[index]) && ack_of(frames[index]) == request.ack && seq_of(frames[index]) == request.seq)
        count++;
    return count;
  endfunction

  function automatic int position(ack_request_t request, int from);
    for (int index = from; index < frames.size(); index++)
      if (whole(frames[index]) && ack_of(frames[index]) == request.ack && seq_of(frames[index]) == request.seq)
        return index;
    return -1;
  endfunction

  // ONE TRIAL
  // A is urgent and on the wire. B, urgent, arrives while A is sent and moves
  // into the crossing register, where it waits for A's frame to end. C, not
  // urgent, stays in the table because the transmit side is busy. A reset
  // then comes while A is still on the wire.
  int  held_at_reset = 0;
  int  tx_trials_run = 0;
  int  eng_trials_run = 0;
  int  frames_after [$];

  task automatic trial(bit engine, int index);
    ack_request_t a, b, c;
    int           start, first_after, delay, length, position_b, position_c;
    string        name;

    if (engine) name = $sformatf("eng_clk reset trial %0d", index);
    else        name = $sformatf("tx_clk reset trial %0d", index);
    wait_ready(name);
    a = random_request(11'(3 * index), 1'b1);
    b = random_request(11'(3 * index + 1), 1'b1);
    c = random_request(11'(3 * index + 2), 1'b0);
    a.blocks = 3'd4;
    a.vlan   = 1'b1;

    send(a);
    start = eng_cycle;
    while (!on_wire && eng_cycle - start < WAIT_LIMIT) @(posedge eng_clk);
    if (!on_wire) begin
      fail($sformatf("%s: the frame of A never started", name));
      return;
    end
    wait_eng(4 + below(4));
    send(b);
    send(c);

    // Reset late in A's frame, B at least 16 cycles after its head word.
    delay  = 16 + below(10);
    length = 1 + below(40);
    wait_eng(delay);
    if (!on_wire) begin
      fail($sformatf("%s: A's frame ended before the reset, so nothing is held", name));
      return;
    end
    // Scenario check, not a rule of the port: B is in the crossing register.
    if (dut.request_valid) held_at_reset++;
    else fail($sformatf("%s: B is not in the crossing register at the reset", name));

    first_after = frames.size() + 1;    // A's frame, cut, ends at the reset
    if (engine) begin
      #(1_000 + below(10_000));
      eng_rst = 1'b1;
      wait_eng(length);
      @(posedge eng_clk);
      #1 eng_rst = 1'b0;
    end else begin
      #(1_000 + below(8_000));
      tx_rst = 1'b1;
      repeat (length) @(posedge tx_clk);
      #1 tx_rst = 1'b0;
    end
    wait_eng(WAIT_LIMIT);

    frames_after.push_back(frames.size() - first_after);
    if (engine) begin
      // Pending requests are lost with an eng_clk reset.
      if (count_whole(b, 0) != 0 || count_whole(c, 0) != 0)
        fail($sformatf("%s: B went out %0d times and C %0d times after an eng_clk reset", name,
                       count_whole(b, 0), count_whole(c, 0)));
      eng_trials_run++;
    end else begin
      // A is cut and never sent again.
      if (count_whole(a, 0) != 0)
        fail($sformatf("%s: the frame of A, cut by the reset, was sent whole %0d times", name, count_whole(a, 0)));
      if (frames.size() < first_after)
        fail($sformatf("%s: A's frame did not end at the reset", name));
      else if (whole(frames[first_after - 1]))
        fail($sformatf("%s: the frame on the wire at the reset ended whole", name));

      // B is the first ACK after the reset, exactly once, and C follows.
      position_b = position(b, first_after);
      position_c = position(c, first_after);
      if (count_whole(b, 0) != 1)
        fail($sformatf("%s: B, held in the crossing register, went out whole %0d times", name, count_whole(b, 0)));
      else if (position_b != first_after)
        fail($sformatf("%s: B is frame %0d after the reset, not the first", name, position_b - first_after));
      if (count_whole(c, 0) != 1)
        fail($sformatf("%s: C, in the table, went out whole %0d times", name, count_whole(c, 0)));
      else if (position_c != first_after + 1)
        fail($sformatf("%s: C is frame %0d after the reset, not the second", name, position_c - first_after));
      if (frames.size() != first_after + 2)
        fail($sformatf("%s: %0d frames after the reset, expected B and C only", name, frames.size() - first_after));
      for (int k = first_after; k < frames.size(); k++) begin
        if (mac_at(frames[k], 8 + 6) != LOCAL_MAC)
          fail($sformatf("%s: frame %0d after the reset has source MAC %012h", name, k - first_after,
                         mac_at(frames[k], 8 + 6)));
        if (k == position_b && mac_at(frames[k], 8) != b.peer_mac)
          fail($sformatf("%s: B went to %012h, not %012h", name, mac_at(frames[k], 8), b.peer_mac));
      end
      tx_trials_run++;
    end
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    wait_eng(10);
    #1 eng_rst = 1'b0;
    @(posedge tx_clk);
    #1 tx_rst = 1'b0;

    for (int index = 0; index < TX_TRIALS; index++) trial(1'b0, index);
    for (int index = 0; index < ENG_TRIALS; index++) trial(1'b1, TX_TRIALS + index);
    wait_ready("end");

    $display("TRIALS: %0d tx_clk resets and %0d eng_clk resets with a request in the crossing register (%0d seen held), frames after each reset: %p",
             tx_trials_run, eng_trials_run, held_at_reset, frames_after);
    if (errors == 0 && tx_trials_run == TX_TRIALS && eng_trials_run == ENG_TRIALS)
      $display("PASS seed %0d, %0d frames on the wire", seed, frames.size());
    else
      $display("FAIL seed %0d, %0d errors, %0d of %0d tx_clk and %0d of %0d eng_clk trials", seed, errors,
               tx_trials_run, TX_TRIALS, eng_trials_run, ENG_TRIALS);
    $finish;
  end

  initial begin
    #50_000_000_000;
    $display("FAIL time-out");
    $finish;
  end

endmodule
