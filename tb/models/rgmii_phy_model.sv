// RGMII PHY with internal delays: sends frames from a stimulus file and logs every transmitted frame.
`timescale 1ps / 1ps

module rgmii_phy_model #(
  parameter int PORT = 0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  localparam real    NOMINAL_HALF_PS = 4000.0;  // 125 MHz
  localparam longint QUARTER_PS      = 2000;    // data leads the delayed RXC edge
  localparam logic [3:0] IN_BAND     = 4'hD;    // link up, 1000 Mb/s, full duplex

  // SETTINGS
  // A positive ppm offset makes RXC faster than nominal. Edges are placed on
  // a real-valued grid and rounded to whole picoseconds, so the average
  // frequency is exact even when the offset is below the time resolution.
  real    half_ps = NOMINAL_HALF_PS;
  real    grid_start;
  longint edge_count;
  string  stimulus_path, log_path;
  int     log_file = 0;
  bit     running = 1'b0;
  bit     released = 1'b0;
  bit     finished = 1'b0;
  longint shift_ps = 0;                         // added to every stimulus time
  int     frames_sent = 0;
  int     frames_captured = 0;
  int     errors = 0;

  initial begin
    rxc    = 1'b0;
    rx_ctl = 1'b0;
    rxd    = IN_BAND;
  end

  task automatic start(input string stimulus, input string log, input real ppm, input longint phase_ps);
    stimulus_path = stimulus;
    log_path = log;
    half_ps = NOMINAL_HALF_PS / (1.0 + ppm * 1.0e-6);
    log_file = $fopen(log_path, "w");
    if (log_file == 0) $fatal(1, "rgmii_phy_model %0d: cannot open %s", PORT, log_path);
    $fwrite(log_file, "port %0d ppm %0.1f half_ps %0.4f\n", PORT, ppm, half_ps);
    grid_start = real'($time + phase_ps);
    edge_count = 0;
    running = 1'b1;
  endtask

  // The stimulus waits for the release, and its times move by the shift.
  task automatic release_stimulus(input longint shift);
    shift_ps = shift;
    released = 1'b1;
  endtask

  task automatic close_log();
    if (log_file != 0) begin
      $fwrite(log_file, "end sent %0d captured %0d errors %0d\n", frames_sent, frames_captured, errors);
      $fclose(log_file);
      log_file = 0;
    end
  endtask

  // RECEIVE CLOCK GRID
  function automatic longint edge_time(input longint index);
    return longint'(grid_start + real'(index) * half_ps + 0.5);
  endfunction

  // $time is unsigned, so the comparison is made on a signed copy.
  task automatic wait_until(input longint when);
    longint now;
    now = longint'($time);
    if (when > now) #(when - now);
  endtask

  // One byte over two RXC edges. The nibble for an edge is driven a quarter
  // period before it, as a PHY with an internal RX delay does.
  task automatic send_byte(input logic [7:0] value, input bit valid, input bit error);
    longint rise, fall;
    if (edge_count[0]) edge_count++;
    rise = edge_time(edge_count);
    fall = edge_time(edge_count + 1);
    wait_until(rise - QUARTER_PS);
    rxd    = valid ? value[3:0] : IN_BAND;
    rx_ctl = valid;
    wait_until(rise);
    rxc = 1'b1;
    wait_until(fall - QUARTER_PS);
    rxd    = valid ? value[7:4] : IN_BAND;
    rx_ctl = valid ^ error;
    wait_until(fall);
    rxc = 1'b0;
    edge_count += 2;
  endtask

  task automatic stop_clock(input longint duration_ps);
    longint restart;
    restart = $time + duration_ps;
    wait_until(restart);
    grid_start = real'($time) + half_ps;
    edge_count = 0;
  endtask

  function automatic int hex_value(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // STIMULUS
  // Lines: frame ID GAP NOT_BEFORE_NS ERROR_BYTE CUT_BYTES HEX, stop NS,
  // idle_until NS, end. ERROR_BYTE and CUT_BYTES are -1 when unused. RXC
  // runs idle from the start until the testbench releases the stimulus.
  always @(posedge running) begin
    int     stimulus_file, code, gap, error_byte, cut_bytes;
    string  line, keyword, identifier, hex;
    longint not_before, value;
    logic [7:0] frame_bytes [$];

    stimulus_file = $fopen(stimulus_path, "r");
    if (stimulus_file == 0) $fatal(1, "rgmii_phy_model %0d: cannot open %s", PORT, stimulus_path);
    while (!released) send_byte(8'h00, 1'b0, 1'b0);

    while (!$feof(stimulus_file)) begin
      code = $fgets(line, stimulus_file);
      if (code == 0) break;
      if (line.len() < 2 || line[0] == "#") continue;
      code = $sscanf(line, "%s", keyword);

      if (keyword == "frame") begin
        code = $sscanf(line, "%s %s %d %d %d %d %s", keyword, identifier, gap, not_before,
                       error_byte, cut_bytes, hex);
        if (code != 7) $fatal(1, "rgmii_phy_model %0d: bad line '%s'", PORT, line);
        frame_bytes.delete();
        for (int index = 0; index + 1 < hex.len(); index += 2)
          frame_bytes.push_back(8'(hex_value(hex[index]) * 16 + hex_value(hex[index + 1])));

        for (int index = 0; index < gap; index++) send_byte(8'h00, 1'b0, 1'b0);
        while ($time < not_before * 1000 + shift_ps) send_byte(8'h00, 1'b0, 1'b0);

        begin
          longint first_time, last_time;
          int     count;
          count = cut_bytes >= 0 ? cut_bytes : frame_bytes.size();
          first_time = edge_time(edge_count + (edge_count & 1));
          for (int index = 0; index < count; index++)
            send_byte(frame_bytes[index], 1'b1, index == error_byte);
          last_time = $time;
          frames_sent++;
          $fwrite(log_file, "rx %s %0d %0d %0d\n", identifier, first_time, last_time, count);
        end
      end else if (keyword == "stop") begin
        code = $sscanf(line, "%s %d", keyword, value);
        $fwrite(log_file, "stop %0d %0d\n", $time, value * 1000);
        stop_clock(value * 1000);
        $fwrite(log_file, "restart %0d\n", $time);
      end else if (keyword == "idle_until") begin
        code = $sscanf(line, "%s %d", keyword, value);
        while ($time < value * 1000 + shift_ps) send_byte(8'h00, 1'b0, 1'b0);
      end else if (keyword == "end") begin
        break;
      end else begin
        $fatal(1, "rgmii_phy_model %0d: unknown line '%s'", PORT, line);
      end
    end
    $fclose(stimulus_file);
    finished = 1'b1;

    // Idle with RXC running after the last item
    forever send_byte(8'h00, 1'b0, 1'b0);
  end

  // TRANSMIT CAPTURE
  // The PHY delays TXC by a quarter period, so each half is sampled 2 ns
  // after its edge: the low nibble and TX_EN in the high phase, the high
  // nibble and TX_EN xor TX_ER in the low phase.
  logic [7:0] tx_bytes [$];
  longint     tx_start;
  int         idle_bytes = 0;
  int         gap_before = 0;
  bit         tx_error;
  bit         in_frame = 1'b0;

  always @(posedge txc) begin
    logic [3:0] low, high;
    logic       enable, enable_error;

    #(QUARTER_PS);
    low = txd;
    enable = tx_ctl;
    @(negedge txc);
    #(QUARTER_PS);
    high = txd;
    enable_error = tx_ctl;

    if (running && log_file != 0) begin
      if (enable && !in_frame) begin
        in_frame = 1'b1;
        tx_bytes.delete();
        tx_start = $time - 3 * QUARTER_PS;
        tx_error = 1'b0;
        gap_before = idle_bytes;
      end
      if (in_frame && enable) begin
        tx_bytes.push_back({high, low});
        if (enable != enable_error) tx_error = 1'b1;
      end
      if (in_frame && !enable) begin
        string hex;
        in_frame = 1'b0;
        idle_bytes = 0;
        hex = "";
        foreach (tx_bytes[index]) hex = {hex, $sformatf("%02x", tx_bytes[index])};
        frames_captured++;
        $fwrite(log_file, "tx %0d %0d %0d %0d %s\n", tx_start, $time - 3 * QUARTER_PS, gap_before,
                tx_error, hex);
      end
      if (!enable) begin
        if (enable_error) begin
          errors++;
          $fwrite(log_file, "txer %0d\n", $time);
        end
        if (idle_bytes < 1_000_000) idle_bytes++;
      end
    end
  end

endmodule
