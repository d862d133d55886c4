// Unit testbench of the ACK builder: every byte on the transmit side against frames from tb/ack/make_cases.py.
`timescale 1ps / 1ps

module tb_ack_transmit;
  import toe_pkg::*;

  localparam time HALF_PS    = 4000;       // tx_clk, 125 MHz
  localparam int  GAP_MIN    = 12;         // inter-frame gap in bytes
  localparam int  TAKE_LIMIT = 2000;       // cycles a request may wait for its frame to start
  localparam int  FRAME_MAX  = 8 + 98;     // preamble, SFD and the longest frame

  // DEVICE UNDER TEST
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         request_valid = 1'b0;
  ack_request_t request = '0;
  logic         request_taken, wants;
  logic         urgent_waiting = 1'b0;
  logic [47:0]  local_mac = '0;
  logic         control_ready = 1'b0;
  logic [67:0]  control_word = '0;
  logic         control_pop, control_taken;
  logic         ack_started, tx_en;
  logic [7:0]   tx_data;

  always #(HALF_PS) clk = !clk;

  ack_transmit dut (
    .clk, .rst,
    .request_valid, .request, .request_taken, .wants,
    .urgent_waiting, .local_mac,
    .control_ready, .control_hold(1'b0), .control_word, .control_pop, .control_taken,
    .ack_started, .tx_en, .tx_data);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("%t ERROR: %s", $time, message);
  endtask

  // CASES
  string        case_name [$];
  int           case_wait [$];
  bit           case_urgent_waiting [$];
  ack_request_t case_request [$];
  logic [47:0]  case_local_mac [$];
  string        case_frame [$];

  string        control_name [$];
  int           control_wait [$];
  string        control_data [$];
  string        control_expected [$];

  task automatic read_cases(input string path);
    int    file, count;
    string text, name, frame, data;
    logic [63:0] value [26];
    ack_request_t entry;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      if (text.len() < 2 || text[0] == "#") continue;
      if (text.substr(0, 7) == "control ") begin
        count = $sscanf(text, "control %s %h %s %s", name, value[0], data, frame);
        if (count != 4) begin
          $display("FAIL: unreadable control line: %s", text);
          $finish;
        end
        control_name.push_back(name);
        control_wait.push_back(int'(value[0]));
        control_data.push_back(data);
        control_expected.push_back(frame);
        continue;
      end
      count = $sscanf(text, "%s %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %s",
                      name, value[0], value[1], value[2], value[3], value[4], value[5], value[6],
                      value[7], value[8], value[9], value[10], value[11], value[12], value[13],
                      value[14], value[15], value[16], value[17], value[18], value[19], value[20],
                      value[21], value[22], value[23], value[24], frame);
      if (count != 27) begin
        $display("FAIL: unreadable case line: %s", text);
        $finish;
      end
      entry            = '0;
      entry.urgent     = value[2][0];
      entry.port       = value[3][1:0];
      entry.conn       = value[4][10:0];
      entry.peer_mac   = value[6][47:0];
      entry.vlan       = value[7][0];
      entry.vlan_tci   = value[8][15:0];
      entry.local_ip   = value[9][31:0];
      entry.peer_ip    = value[10][31:0];
      entry.local_port = value[11][15:0];
      entry.peer_port  = value[12][15:0];
      entry.seq        = value[13][31:0];
      entry.ack        = value[14][31:0];
      entry.window     = value[15][15:0];
      entry.blocks     = value[16][2:0];
      for (int block = 0; block < SACK_MAX; block++) begin
        entry.sack[block].left  = value[17 + 2*block][31:0];
        entry.sack[block].right = value[18 + 2*block][31:0];
      end
      case_name.push_back(name);
      case_wait.push_back(int'(value[0]));
      case_urgent_waiting.push_back(value[1][0]);
      case_request.push_back(entry);
      case_local_mac.push_back(value[5][47:0]);
      case_frame.push_back(frame);
    end
    $fclose(file);
  endtask

  // FRAME CHECK
  // Each source sends in its own order. The start pulses tell which source a
  // frame came from.
  string expected_name [$];
  string expected_frame [$];
  string expected_control_name [$];
  string expected_control_frame [$];
  bit    started_control [$];
  logic [7:0] frame_bytes [$];
  bit  in_frame = 1'b0;
  int  gap = GAP_MIN;
  int  frames_seen = 0, acks_seen = 0, controls_seen = 0, bytes_compared = 0, frames_bad = 0;

  function automatic logic [7:0] hex_byte(input string text, input int index);
    return 8'(text.substr(2*index, 2*index + 1).atohex());
  endfunction

  task automatic compare(input string name, input string frame);
    int mismatches = 0;
    if (frame_bytes.size() != frame.len() / 2)
      fail($sformatf("%s: %0d bytes sent, %0d expected", name, frame_bytes.size(), frame.len() / 2));
    for (int index = 0; index < frame_bytes.size() && index < frame.len() / 2; index++) begin
      bytes_compared++;
      if (frame_bytes[index] !== hex_byte(frame, index)) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: byte %0d (frame offset %0d) is %02h, expected %02h", name, index, index - 8,
                         frame_bytes[index], hex_byte(frame, index)));
      end
    end
    if (mismatches != 0 || frame_bytes.size() != frame.len() / 2) frames_bad++;
  endtask

  task automatic check_frame();
    bit control;
    if (started_control.size() == 0) begin
      fail($sformatf("a frame of %0d bytes without ack_started or control_taken", frame_bytes.size()));
      return;
    end
    control = started_control.pop_front();
    if (control && expected_control_frame.size() == 0) begin
      fail("a control frame with none queued");
    end else if (control) begin
      controls_seen++;
      compare(expected_control_name.pop_front(), expected_control_frame.pop_front());
    end else if (expected_frame.size() == 0) begin
      fail($sformatf("an ACK frame of %0d bytes with no request outstanding", frame_bytes.size()));
    end else begin
      acks_seen++;
      compare(expected_name.pop_front(), expected_frame.pop_front());
    end
  endtask

  always @(posedge clk) begin
    if (!rst && ack_started === 1'b1 && control_taken === 1'b1) fail("an ACK and a control frame started together");
    if (!rst && ack_started === 1'b1) started_control.push_back(1'b0);
    if (!rst && control_taken === 1'b1) started_control.push_back(1'b1);
    if (rst) begin
      in_frame = 1'b0;
    end else if (tx_en === 1'b1) begin
      if (!in_frame && gap < GAP_MIN) fail($sformatf("gap of %0d bytes before frame %0d", gap, frames_seen));
      if (!in_frame) frame_bytes.delete();
      in_frame = 1'b1;
      frame_bytes.push_back(tx_data);
      if (frame_bytes.size() > FRAME_MAX + 16) begin
        fail("frame does not end");
        in_frame = 1'b0;
      end
    end else begin
      if (tx_en !== 1'b0) fail("tx_en unknown");
      if (in_frame) begin
        frames_seen++;
        check_frame();
        gap = 0;
      end
      in_frame = 1'b0;
      gap++;
    end
  end

  // SOURCE ORDER
  // An urgent request goes ahead of a whole control frame, and a control
  // frame ahead of a non-urgent request. The start is checked against the
  // inputs of the cycle two edges before its pulse, when both have waited
  // long enough there to be seen through the input registers.
  localparam int SEEN_CYCLES = 3;

  int ack_waited = 0, control_waited = 0;
  int ack_waited_before [2] = '{0, 0};
  int control_waited_before [2] = '{0, 0};
  bit urgent_before [2] = '{1'b0, 1'b0};
  int order_checks = 0;

  always @(posedge clk) begin
    if (!rst && (ack_started === 1'b1 || control_taken === 1'b1) &&
        ack_waited_before[1] >= SEEN_CYCLES && control_waited_before[1] >= SEEN_CYCLES) begin
      order_checks++;
      if (urgent_before[1] && control_taken === 1'b1)
        fail("a control frame started ahead of an urgent ACK");
      if (!urgent_before[1] && ack_started === 1'b1)
        fail("a non-urgent ACK started ahead of a whole control frame");
    end

    ack_waited     = request_taken === 1'b1 ? 0 : request_valid ? ack_waited + 1 : 0;
    control_waited = control_taken === 1'b1 ? 0 : control_ready ? control_waited + 1 : 0;
    ack_waited_before[1]     = ack_waited_before[0];
    control_waited_before[1] = control_waited_before[0];
    urgent_before[1]         = urgent_before[0];
    ack_waited_before[0]     = ack_waited;
    control_waited_before[0] = control_waited;
    urgent_before[0]         = request.urgent;
  end

  // STIMULUS
  // Inputs change a picosecond after the edge. A request stays until the edge
  // after request_taken, as the crossing register holds it.
  int requests_taken = 0;

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_idle();
    int cycles = 0;
    while ((acks_seen != requests_taken || in_frame || gap < GAP_MIN) && cycles < 2000) begin
      step();
      cycles++;
    end
    if (cycles == 2000) fail("the builder does not go idle");
  endtask

  task automatic offer(input int index);
    int waited;
    repeat (case_wait[index]) step();

    // local_mac is quasi-static and changes only while the port is idle
    if (case_local_mac[index] != local_mac) begin
      wait_idle();
      local_mac = case_local_mac[index];
      repeat (4) step();
    end

    request        = case_request[index];
    urgent_waiting = case_urgent_waiting[index];
    request_valid  = 1'b1;
    expected_name.push_back(case_name[index]);
    expected_frame.push_back(case_frame[index]);

    waited = 0;
    do begin
      step();
      waited++;
    end while (!request_taken && waited < TAKE_LIMIT);
    if (!request_taken) begin
      fail($sformatf("%s: request not taken in %0d cycles", case_name[index], TAKE_LIMIT));
      $display("FAIL: %0d errors", errors);
      $finish;
    end
    requests_taken++;
    step();
    request_valid  = 1'b0;
    urgent_waiting = 1'b0;
    request        = '0;
  endtask

  // CONTROL SOURCE
  // A frame is offered whole, as the control queue does. control_word shows
  // the oldest word, byte k in bits 8k+7:8k, and pop and taken act at the
  // edge that sees them.
  logic [67:0] control_words [$];
  int          control_whole = 0;

  task automatic show_control();
    control_ready = control_whole > 0;
    control_word  = control_words.size() != 0 ? control_words[0] : '0;
  endtask

  task automatic offer_control(input int index);
    string data;
    int    length;
    logic [67:0] word;
    repeat (control_wait[index]) step();
    data   = control_data[index];
    length = data.len() / 2;
    for (int first = 0; first < length; first += 8) begin
      word = '0;
      for (int k = 0; k < 8 && first + k < length; k++) word[8*k +: 8] = hex_byte(data, first + k);
      word[64] = first + 8 >= length;
      if (first + 8 >= length) word[67:65] = 3'(length - first);
      control_words.push_back(word);
    end
    control_whole++;
    expected_control_name.push_back(control_name[index]);
    expected_control_frame.push_back(control_expected[index]);
    show_control();
  endtask

  always @(posedge clk) begin
    automatic bit pop   = control_pop === 1'b1;
    automatic bit taken = control_taken === 1'b1;
    #1;
    if (pop && control_words.size() == 0) fail("control word popped from an empty queue");
    else if (pop)                          void'(control_words.pop_front());
    if (taken && control_whole == 0) fail("control frame taken with none whole");
    else if (taken)                   control_whole--;
    show_control();
  end

  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) path = "tests/cases/ack/ack_frames.txt";
    read_cases(path);
    if (case_name.size() == 0) begin
      $display("FAIL: no cases in %s", path);
      $finish;
    end

    repeat (8) step();
    rst = 1'b0;
    repeat (8) step();

    fork
      for (int index = 0; index < case_name.size(); index++) offer(index);
      for (int index = 0; index < control_name.size(); index++) offer_control(index);
    join
    wait_idle();
    for (int cycles = 0; cycles < 4000 && expected_control_frame.size() != 0; cycles++) step();
    repeat (200) step();

    // RESULTS
    if (expected_frame.size() != 0) fail($sformatf("%0d frames never sent", expected_frame.size()));
    if (expected_control_frame.size() != 0) fail($sformatf("%0d control frames never sent", expected_control_frame.size()));
    if (control_words.size() != 0) fail($sformatf("%0d control words never popped", control_words.size()));
    if (order_checks == 0) fail("no start found both sources waiting");
    $display("%0d ACK requests and %0d control frames, %0d frames sent, %0d bytes compared, %0d frames wrong",
             case_name.size(), control_name.size(), frames_seen, bytes_compared, frames_bad);
    $display("%0d starts with both sources waiting", order_checks);
    if (errors == 0) $display("PASS: every byte of every ACK and control frame matched");
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
