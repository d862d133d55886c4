// Shared SDRAM unit: ring-write and drain queues, SDR SDRAM controller and drain records.
module sdram_unit
  import toe_pkg::*;
  import mem_pkg::*;
#(
  parameter int READ_LATENCY = 5,        // READ in the pin register to data in read_capture
  parameter int INIT_CYCLES  = 12_500    // 100 us at 125 MHz before the first command
) (
  input  logic                eng_clk,
  input  logic                eng_rst,
  input  logic                base_rst,            // power-on reset, asynchronous

  input  logic [1:0]          write_valid,
  output logic [1:0]          write_ready,
  input  logic [STREAM_W-1:0] write_word [2],
  input  logic [1:0]          drain_valid,
  output logic [1:0]          drain_ready,
  input  drain_t              drain [2],
  output logic [1:0]          drain_idle,          // every drain of the group delivered

  input  logic                sdram_clk,
  input  logic                sdram_rst,
  input  logic                sdram_clk_pin,
  input  logic                sdram_clk_rd,

  input  logic                host_clk,
  input  logic                host_rst,
  output logic                drain_record_valid,
  input  logic                drain_record_ready,
  output logic [STREAM_W-1:0] drain_record_word,

  output logic                sdram_clk_o,
  output logic                sdram_cke,
  output logic                sdram_cs_n,
  output logic                sdram_ras_n,
  output logic                sdram_cas_n,
  output logic                sdram_we_n,
  output logic [1:0]          sdram_ba,
  output logic [12:0]         sdram_a,
  output logic [3:0]          sdram_dqm,
  inout  wire  [31:0]         sdram_dq,

  output logic [11:0]         write_level,         // eng_clk, words
  output logic [11:0]         read_level,          // host_clk, words
  output logic [15:0]         writes_done          // eng_clk, entries executed
);

  // SDRAM TIMING
  // Cycles of 8 ns. The figures are assumed for a grade-7 part and must be
  // checked against the data sheet of the fitted device.
  localparam int T_RCD            = 3;     // 20 ns, assumed
  localparam int T_RP             = 3;     // 20 ns, assumed
  localparam int T_RAS            = 6;     // 42 ns, assumed
  localparam int T_RC             = 8;     // 63 ns, assumed
  localparam int T_WR             = 2;     // 2 clocks, assumed
  localparam int T_RFC            = 9;     // 70 ns, assumed
  localparam int T_MRD            = 2;     // 2 clocks, assumed
  localparam int CAS_LATENCY      = 3;
  localparam int TURNAROUND       = CAS_LATENCY + 2;   // READ to WRITE, bus released
  localparam int REFRESH_INTERVAL = 975;   // 7.8 us
  localparam int REFRESH_REQUEST  = 800;   // leaves room for the longest access
  localparam int REINIT_CYCLES    = 16;    // wait after an sdram_clk reset alone
  localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_000;  // burst 1, sequential, CL 3

  // The longest access, from its choice to the refresh it holds up: opening
  // the row, 128 reads of a burst with its gap, and closing the banks.
  localparam int LONGEST_ACCESS = 2 + T_RAS + T_RP + 1 + T_RCD + 128 + 2 + T_RAS + T_RP + 1;

  if (T_RAS + T_RP < T_RC) begin : g_row_cycle_check
    $error("a row is reopened tRAS + tRP after its activation, which must cover tRC");
  end
  if (REFRESH_REQUEST + LONGEST_ACCESS > REFRESH_INTERVAL) begin : g_refresh_check
    $error("a refresh requested at REFRESH_REQUEST can come later than REFRESH_INTERVAL");
  end

  localparam int QUEUE_AW  = 9;
  localparam int QUEUE_W   = QUEUE_AW + 1;
  localparam int TABLE     = 4;
  localparam int BURST_MAX = 512;
  localparam int RING_WORD_W = RING_W - 3;

  // RESETS
  // The queues, their pointers and counters, the drain table and the rings
  // survive a reset of any one domain. Only the power-on reset clears them.
  // The queue resets also reach the asynchronous resets of the drain FIFO.
  /* verilator lint_off SYNCASYNCNET */
  logic eng_queue_rst, sdram_queue_rst, host_queue_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic eng_hold, sdram_hold, host_hold;

  // sdram_hold and host_hold gate most of the logic on their clocks, so each
  // is a copy of its own beside that logic, set at once and released a cycle
  // after its input. The host link copies host_rst once more in the same way,
  // so the host_clk sides of both units leave reset on one edge.
  reset_copy sdram_reset_copy (.clk(sdram_clk), .source(sdram_rst), .rst(sdram_hold));
  reset_copy host_reset_copy  (.clk(host_clk),  .source(host_rst),  .rst(host_hold));

  assign eng_hold = eng_rst || eng_queue_rst;

  // A queue reset is the side's own reset while the power-on reset is seen,
  // so it leaves reset on the same edge as the rest of the side.
  logic eng_power_on_sync, sdram_power_on_sync, host_power_on_sync;
  logic eng_power_on_seen, sdram_power_on_seen, host_power_on_seen;

  reset_sync eng_queue_reset   (.clk(eng_clk),   .arst(base_rst), .rst(eng_power_on_sync));
  reset_sync sdram_queue_reset (.clk(sdram_clk), .arst(base_rst), .rst(sdram_power_on_sync));
  reset_sync host_queue_reset  (.clk(host_clk),  .arst(base_rst), .rst(host_power_on_sync));

  always_ff @(posedge eng_clk)
    if (eng_power_on_sync) eng_power_on_seen <= 1'b1;
    else if (!eng_rst)     eng_power_on_seen <= 1'b0;

  always_ff @(posedge sdram_clk)
    if (sdram_power_on_sync) sdram_power_on_seen <= 1'b1;
    else if (!sdram_hold)    sdram_power_on_seen <= 1'b0;

  always_ff @(posedge host_clk)
    if (host_power_on_sync) host_power_on_seen <= 1'b1;
    else if (!host_hold)    host_power_on_seen <= 1'b0;

  assign eng_queue_rst   = eng_rst && (eng_power_on_sync || eng_power_on_seen);
  assign sdram_queue_rst = sdram_hold && (sdram_power_on_sync || sdram_power_on_seen);
  assign host_queue_rst  = host_hold && (host_power_on_sync || host_power_on_seen);

  // CROSSING CODES
  // Gray codes published by one domain and synchronized in another.
  logic [QUEUE_W-1:0] wq_published_gray;         // eng_clk
  logic [QUEUE_W-1:0] wq_released_gray;          // sdram_clk
  logic [QUEUE_W-1:0] rq_published_gray;         // sdram_clk
  logic [QUEUE_W-1:0] rq_released_gray;          // host_clk
  logic [15:0]        executed_gray;             // sdram_clk
  logic [7:0]         delivered_gray [2];        // host_clk

  // ==========================================================================
  // ENG_CLK SIDE
  // ==========================================================================

  // WRITE INTAKE
  // Entries are taken whole from one mover at a time and become visible to
  // the controller only after their last word.
  logic [QUEUE_W-1:0] wq_shadow;               // next word written
  logic [QUEUE_W-1:0] wq_published;            // end of the last whole entry
  logic [QUEUE_W-1:0] wq_released_eng;
  logic [15:0]        write_count;             // entries enqueued
  logic [7:0]         drains_queued;
  logic [7:0]         group_queued [2];

  logic               write_locked, write_owner, write_prefer;
  logic               write_source;
  logic               write_space;
  logic               write_push;
  logic [STREAM_W-1:0] write_in;
  logic [71:0]        write_stored;

  assign write_source = write_locked ? write_owner
                      : write_valid[write_prefer] ? write_prefer : !write_prefer;
  // The room is registered and leaves one word for a push in the last cycle.
  always_ff @(posedge eng_clk)
    write_space <= (wq_shadow - wq_released_eng) < QUEUE_W'((1 << QUEUE_AW) - 1);
  assign write_in     = write_word[write_source];
  assign write_push   = !eng_hold && write_space && write_valid[write_source];

  always_comb begin
    ring_write_t header;
    header              = ring_write_t'(write_in[63:0]);
    header.drains_ahead = drains_queued;
    write_stored        = write_in[64] ? {write_in[71:64], header} : write_in;
  end

  for (genvar m = 0; m < 2; m++) begin : g_write_ready
    assign write_ready[m] = !eng_hold && write_space && write_source == 1'(m);
  end


  always_ff @(posedge eng_clk) begin
    if (eng_queue_rst) begin
      wq_shadow         <= '0;
      wq_published      <= '0;
      write_count       <= '0;
      write_locked      <= 1'b0;
      write_owner       <= 1'b0;
      write_prefer      <= 1'b0;
    end else if (eng_rst) begin
      // a partly written entry is dropped and sent again by its mover
      wq_shadow    <= wq_published;
      write_locked <= 1'b0;
    end else if (write_push) begin
      wq_shadow <= wq_shadow + 1'b1;
      if (write_in[65]) begin
        wq_published      <= wq_shadow + 1'b1;
        write_count       <= write_count + 1'b1;
        write_locked      <= 1'b0;
        write_prefer      <= !write_source;
      end else begin
        write_locked <= 1'b1;
        write_owner  <= write_source;
      end
    end
  end

  gray_pointer #(.WIDTH(QUEUE_W)) wq_published_code (
    .clk(eng_clk), .rst(eng_queue_rst), .target(wq_published), .gray(wq_published_gray));

  gray_sync #(.WIDTH(QUEUE_W)) wq_released_sync (
    .clk(eng_clk), .rst(eng_queue_rst), .gray(wq_released_gray), .binary(wq_released_eng));

  // The level is taken at the pointer width and widened afterwards, since a
  // difference taken at 12 bits reads thousands once the pointer wraps.
  logic [QUEUE_W-1:0] write_waiting;

  assign write_waiting = wq_shadow - wq_released_eng;
  assign write_level   = 12'(write_waiting);

  // DRAIN INTAKE
  // The stamp counts every entry enqueued before the drain. An entry that ends
  // in the same cycle comes from the other group, so its order is free.
  logic   drain_source, drain_prefer;
  logic   drain_fifo_ready;
  logic   drain_push;
  drain_t drain_stamped;

  assign drain_source = drain_valid[drain_prefer] ? drain_prefer : !drain_prefer;
  assign drain_push   = !eng_hold && drain_valid[drain_source] && drain_fifo_ready;

  for (genvar m = 0; m < 2; m++) begin : g_drain_ready
    assign drain_ready[m] = !eng_hold && drain_fifo_ready && drain_source == 1'(m);
  end

  always_comb begin
    drain_stamped             = drain[drain_source];
    drain_stamped.write_stamp = write_count;
  end

  always_ff @(posedge eng_clk) begin
    if (eng_queue_rst) begin
      drains_queued   <= '0;
      group_queued[0] <= '0;
      group_queued[1] <= '0;
      drain_prefer    <= 1'b0;
    end else if (drain_push) begin
      drains_queued   <= drains_queued + 1'b1;
      group_queued[drain_stamped.cid[11]] <= group_queued[drain_stamped.cid[11]] + 1'b1;
      drain_prefer    <= !drain_source;
    end
  end

  logic   drain_fifo_valid, drain_fifo_take;
  drain_t drain_fifo_head;

  async_fifo #(.WIDTH($bits(drain_t)), .DEPTH_LOG2(4)) drain_crossing (
    .wr_clk(eng_clk), .wr_rst(eng_queue_rst),
    .wr_valid(!eng_hold && drain_valid[drain_source]), .wr_ready(drain_fifo_ready),
    .wr_data(drain_stamped),
    .rd_clk(sdram_clk), .rd_rst(sdram_queue_rst),
    .rd_valid(drain_fifo_valid), .rd_ready(drain_fifo_take), .rd_data(drain_fifo_head)
  );

  // DRAIN DELIVERY AND COUNTERS

  for (genvar g = 0; g < 2; g++) begin : g_delivered
    logic [7:0] delivered_eng;

    gray_sync #(.WIDTH(8)) delivered_sync (
      .clk(eng_clk), .rst(eng_queue_rst), .gray(delivered_gray[g]), .binary(delivered_eng));

    assign drain_idle[g] = !eng_hold && group_queued[g] == delivered_eng;
  end

  gray_sync #(.WIDTH(16)) executed_sync (
    .clk(eng_clk), .rst(eng_queue_rst), .gray(executed_gray), .binary(writes_done));

  // ==========================================================================
  // SDRAM_CLK SIDE
  // ==========================================================================

  // WRITE QUEUE READER
  // Words are fetched in queue order into a short staging FIFO. The block RAM
  // output is registered once before any logic, and the header at the head
  // of the FIFO is decoded while the previous entry is written.
  logic [QUEUE_W-1:0] wq_available;             // end of the whole entries seen here
  logic [QUEUE_W-1:0] wq_reader;                // next word fetched
  logic [QUEUE_W-1:0] wq_released;              // end of the executed entries
  logic [15:0]        executed;                 // entries executed
  logic               wq_fetch, wq_fetched, wq_staged;
  logic [71:0]        wq_stage_word;
  logic               stage_valid, stage_take, stage_room;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0]        stage_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]         stage_level;

  gray_sync #(.WIDTH(QUEUE_W)) wq_published_sync (
    .clk(sdram_clk), .rst(sdram_queue_rst), .gray(wq_published_gray), .binary(wq_available));

  // Fetch conditions are registered, allowing for a word fetched in the last
  // cycle.
  logic               wq_one, wq_two, wq_room;
  logic [QUEUE_W-1:0] wq_waiting;

  assign wq_waiting = wq_available - wq_reader;

  always_ff @(posedge sdram_clk) begin
    wq_one  <= wq_waiting != '0;
    wq_two  <= wq_waiting > QUEUE_W'(1);
    wq_room <= stage_level + 4'(wq_fetched) + 4'(wq_staged) < 4'd7;
  end

  assign wq_fetch = !sdram_hold && wq_room && (wq_fetched ? wq_two : wq_one);

  mem_ram write_queue (
    .write_clk(eng_clk), .write_enable(write_push),
    .write_address(wq_shadow[QUEUE_AW-1:0]), .write_data(write_stored),
    .read_clk(sdram_clk), .read_enable(wq_fetch),
    .read_address(wq_reader[QUEUE_AW-1:0]), .read_data(wq_stage_word)
  );

  always_ff @(posedge sdram_clk) begin
    if (sdram_hold) begin
      wq_reader  <= wq_released;
      wq_fetched <= 1'b0;
      wq_staged  <= 1'b0;
    end else begin
      wq_fetched <= wq_fetch;
      wq_staged  <= wq_fetched;
      if (wq_fetch) wq_reader <= wq_reader + 1'b1;
    end
  end

  // stage_filled is the FIFO not being empty, registered from its next level
  // so that no decision waits for the level subtraction.
  logic stage_filled;

  always_ff @(posedge sdram_clk)
    stage_filled <= !sdram_hold && stage_level + 4'(wq_staged) - 4'(stage_take) != 4'd0;

  sync_fifo #(.WIDTH(72), .DEPTH_LOG2(3)) stage (
    .clk(sdram_clk), .rst(sdram_hold),
    .wr_valid(wq_staged), .wr_ready(stage_room), .wr_data(wq_stage_word),
    .rd_valid(stage_valid), .rd_ready(stage_take), .rd_data(stage_word),
    .level(stage_level)
  );

  // HEAD ENTRY
  /* verilator lint_off UNUSEDSIGNAL */
  ring_write_t head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        head_valid;
  logic        head_checked;                    // checks below computed for this head
  logic [1:0]  head_age;
  logic [15:0] head_index;                      // position of the head in the write order
  logic [15:0] loaded_count;
  logic        head_load;
  logic        write_start;                     // the controller takes the head
  logic        write_data_take;

  assign head_load  = !head_valid && stage_filled && stage_word[64];
  assign stage_take = head_load || write_data_take;

  always_ff @(posedge sdram_clk) begin
    if (sdram_hold) begin
      head_valid   <= 1'b0;
      head_checked <= 1'b0;
      head_age     <= '0;
      loaded_count <= executed;
    end else begin
      head_age     <= !head_valid || write_start ? 2'd0 : head_age == 2'd3 ? 2'd3 : head_age + 1'b1;
      head_checked <= head_valid && !write_start && head_age == 2'd3;
      if (head_load) begin
        head_valid   <= 1'b1;
        head         <= ring_write_t'(stage_word[63:0]);
        head_index   <= loaded_count;
        loaded_count <= loaded_count + 1'b1;
      end else if (write_start) begin
        head_valid <= 1'b0;
      end
    end
  end

  // DRAIN TABLE
  // Drains leave the crossing FIFO into four entries that every write is
  // checked against. An entry keeps the range not yet committed to the read
  // queue and is freed when its last burst is committed.
  logic [TABLE-1:0] table_valid;
  logic [11:0]      table_cid       [TABLE];
  logic [31:0]      table_seq       [TABLE];
  logic [15:0]      table_remaining [TABLE];
  logic [15:0]      table_stamp     [TABLE];
  logic [1:0]       table_head, table_tail;
  logic [7:0]       drains_pulled;
  logic             burst_commit;               // last word of a burst written this cycle
  logic             commit_valid;               // committed one cycle later
  logic [1:0]       commit_slot;
  logic [9:0]       commit_bytes;
  logic             commit_final;               // the burst ends its drain
  logic [QUEUE_W-1:0] commit_pointer;

  // A drain passes one holding register, in the queue domain, between the
  // crossing FIFO and the table.
  logic   intake_valid;
  drain_t intake;
  logic   table_insert;

  logic [TABLE-1:0] insert_at, commit_at;

  assign drain_fifo_take = !sdram_hold && !intake_valid;
  assign insert_at       = {TABLE{intake_valid}} & ~table_valid & (TABLE'(1) << table_tail);
  assign commit_at       = {TABLE{commit_valid}} & (TABLE'(1) << commit_slot);
  assign table_insert    = insert_at != '0;

  always_ff @(posedge sdram_clk) begin
    if (sdram_queue_rst)      intake_valid <= 1'b0;
    else if (drain_fifo_take) intake_valid <= drain_fifo_valid;
    else if (table_insert)    intake_valid <= 1'b0;
    if (drain_fifo_take) intake <= drain_fifo_head;
  end

  always_ff @(posedge sdram_clk) begin
    if (sdram_queue_rst) begin
      table_valid   <= '0;
      table_head    <= '0;
      table_tail    <= '0;
      drains_pulled <= '0;
    end else begin
      if (table_insert) begin
        table_tail    <= table_tail + 1'b1;
        drains_pulled <= drains_pulled + 1'b1;
      end
      if (commit_valid && commit_final) table_head <= table_head + 1'b1;
      for (int i = 0; i < TABLE; i++) begin
        if (insert_at[i]) begin
          table_valid[i]     <= 1'b1;
          table_cid[i]       <= intake.cid;
          table_seq[i]       <= intake.seq;
          table_remaining[i] <= intake.length;
          table_stamp[i]     <= intake.write_stamp;
        end else if (commit_at[i]) begin
          table_seq[i]       <= table_seq[i] + 32'(commit_bytes);
          table_remaining[i] <= table_remaining[i] - 16'(commit_bytes);
          if (commit_final) table_valid[i] <= 1'b0;
        end
      end
    end
  end

  // WRITE ORDER CHECKS
  // A write waits until every drain queued before it has reached the table,
  // and while such a drain still covers one of its ring words. Drains queued
  // after the write are ignored, since they read what the write stores.
  // The checks run in three register stages on one snapshot of the table.
  // Their result is three cycles old, which is safe: once the drains queued
  // ahead of the write are in the table, they only shrink and leave.
  localparam int CHECK_STAGES = 3;

  logic [CHECK_STAGES-1:0] ahead_ok;
  logic [TABLE-1:0]        listed, queued_ahead; // stage 1: valid, queued ahead of the write
  logic [TABLE-1:0]        same_ring;            // stage 1: same connection
  logic [RING_WORD_W-1:0]  drain_word [TABLE];
  logic [RING_WORD_W:0]    drain_span [TABLE];   // 64-bit ring words still to read
  logic [TABLE-1:0]        near;                 // stage 2
  logic [RING_WORD_W-1:0]  forward [TABLE], backward [TABLE];
  logic [RING_WORD_W:0]    span_near [TABLE];
  logic [TABLE-1:0]        overlap;              // stage 3
  logic                    write_ok;
  logic                    write_held;           // head checked and waiting for a drain

  always_ff @(posedge sdram_clk) begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]             pulled_margin;
    logic [15:0]            stamp_margin;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [RING_WORD_W-1:0] head_word;

    pulled_margin = drains_pulled - head.drains_ahead;
    ahead_ok      <= {ahead_ok[CHECK_STAGES-2:0], !pulled_margin[7]};

    head_word = head.address[RING_W-3:1];
    for (int i = 0; i < TABLE; i++) begin
      stamp_margin  = head_index - table_stamp[i];
      listed[i]    <= table_valid[i];
      queued_ahead[i]    <= !stamp_margin[15];
      same_ring[i] <= table_cid[i][11] == head.address[23] &&
                      table_cid[i][CONN_W-1:0] == head.address[22 -: CONN_W];
      drain_word[i] <= table_seq[i][RING_W-1:3];
      drain_span[i] <= (RING_WORD_W + 1)'((17'(table_seq[i][2:0]) + 17'(table_remaining[i]) +
                                           17'd7) >> 3);

      near[i]      <= listed[i] && queued_ahead[i] && same_ring[i];
      forward[i]   <= head_word - drain_word[i];
      backward[i]  <= drain_word[i] - head_word;
      span_near[i] <= drain_span[i];

      overlap[i] <= near[i] && ((RING_WORD_W + 1)'(forward[i]) < span_near[i] ||
                                (RING_WORD_W + 1)'(backward[i]) < (RING_WORD_W + 1)'(head.words));
    end
  end

  // Registered as well. The controller stays out of IDLE for at least two
  // cycles after a start, so a start never sees the flag of the entry it took.
  always_ff @(posedge sdram_clk)
    write_ok <= !sdram_hold && head_valid && head_checked && !write_start &&
                ahead_ok[CHECK_STAGES-1] && overlap == '0;

  always_ff @(posedge sdram_clk)
    write_held <= !sdram_hold && head_valid && head_checked && !write_start &&
                  !(ahead_ok[CHECK_STAGES-1] && overlap == '0);

  // BURST PLANNING
  // The drain at plan_slot is cut into bursts that end on a 512-byte boundary
  // of the ring, so a burst stays in one row. Planning runs ahead of the
  // committed range, and an sdram_clk reset plans again from the table.
  typedef struct packed {
    logic [1:0]  slot;
    logic [11:0] cid;
    logic [31:0] seq;
    logic [9:0]  bytes;         // 1 to 512
    logic        last;          // last burst of the drain
    logic [6:0]  inputs;        // 64-bit ring words read
    logic [6:0]  outputs;       // record payload words
  } burst_t;

  logic [1:0]       plan_slot;
  logic             plan_loaded;
  logic [31:0]      plan_seq;
  logic [15:0]      plan_remaining;
  burst_t           burst;
  logic [15:0]      burst_stamp;
  logic             burst_valid;                // burst describes the current plan
  logic             read_start;
  logic [QUEUE_W-1:0] rq_claim;                 // read-queue words promised to bursts
  logic [QUEUE_W-1:0] rq_released_sdram;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]      plan_stamp_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             read_ok;
  logic             burst_fifo_ready;

  // Planning takes three register stages: the distance to the next 512-byte
  // boundary, the cut, and then the word counts.
  logic        edge_valid;
  logic [1:0]  edge_slot;
  logic [31:0] edge_seq;
  logic [15:0] edge_remaining;
  logic [9:0]  edge_distance;
  logic        cut_valid;
  logic [1:0]  cut_slot;
  logic [31:0] cut_seq;
  logic [9:0]  cut_bytes;
  logic        cut_last;

  // The plan moves on in the cycle after a burst starts. The controller is
  // out of IDLE then, so the old burst is not started twice.
  logic burst_taken;

  always_ff @(posedge sdram_clk) begin
    burst_taken <= !sdram_hold && read_start;
    if (sdram_hold) begin
      plan_slot   <= table_head;
      plan_loaded <= 1'b0;
      edge_valid  <= 1'b0;
      cut_valid   <= 1'b0;
      burst_valid <= 1'b0;
    end else if (burst_taken) begin
      plan_seq       <= plan_seq + 32'(burst.bytes);
      plan_remaining <= plan_remaining - 16'(burst.bytes);
      edge_valid     <= 1'b0;
      cut_valid      <= 1'b0;
      burst_valid    <= 1'b0;
      if (burst.last) begin
        plan_loaded <= 1'b0;
        plan_slot   <= plan_slot + 1'b1;
      end
    end else if (!plan_loaded) begin
      if (table_valid[plan_slot]) begin
        plan_loaded    <= 1'b1;
        plan_seq       <= table_seq[plan_slot];
        plan_remaining <= table_remaining[plan_slot];
      end
    end else begin
      edge_slot      <= plan_slot;
      edge_seq       <= plan_seq;
      edge_remaining <= plan_remaining;
      edge_distance  <= 10'(BURST_MAX) - 10'(plan_seq[8:0]);
      edge_valid     <= 1'b1;

      cut_slot  <= edge_slot;
      cut_seq   <= edge_seq;
      cut_bytes <= 16'(edge_distance) < edge_remaining ? edge_distance : 10'(edge_remaining);
      cut_last  <= 16'(edge_distance) >= edge_remaining;
      cut_valid <= edge_valid;

      burst.slot    <= cut_slot;
      burst_stamp   <= table_stamp[cut_slot];
      burst.cid     <= table_cid[cut_slot];
      burst.seq     <= cut_seq;
      burst.bytes   <= cut_bytes;
      burst.last    <= cut_last;
      burst.inputs  <= 7'((11'(cut_seq[2:0]) + 11'(cut_bytes) + 11'd7) >> 3);
      burst.outputs <= 7'((11'(cut_bytes) + 11'd7) >> 3);
      burst_valid   <= cut_valid;
    end
  end

  // The start conditions of a burst are registered. They are one cycle old,
  // which only delays a start: the stamp margin and the read-queue room only
  // grow until the burst starts, and a new burst waits a cycle to settle.
  logic burst_settled;
  logic burst_allowed;

  logic [QUEUE_W-1:0] burst_room;               // read-queue words free for bursts

  assign plan_stamp_margin = executed - burst_stamp;

  always_ff @(posedge sdram_clk) begin
    burst_room    <= QUEUE_W'(1 << QUEUE_AW) - (rq_claim - rq_released_sdram);
    burst_settled <= !sdram_hold && burst_valid && !read_start;
    burst_allowed <= !plan_stamp_margin[15] && burst_fifo_ready &&
                     burst_room >= QUEUE_W'(burst.outputs) + QUEUE_W'(2);
  end

  always_ff @(posedge sdram_clk)
    read_ok <= !sdram_hold && burst_valid && burst_settled && burst_allowed && !read_start;

  // REFRESH TIMER
  logic [9:0] refresh_count;
  logic       refresh_due;

  always_ff @(posedge sdram_clk) refresh_due <= refresh_count >= 10'(REFRESH_REQUEST);

  // CONTROLLER
  typedef enum logic [3:0] {
    INIT_WAIT,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    IDLE,
    OPEN,
    ACCESS,
    REFRESH_CLOSE,
    REFRESH
  } control_e;

  typedef enum logic [3:0] {
    CMD_MODE      = 4'b0000,
    CMD_REFRESH   = 4'b0001,
    CMD_PRECHARGE = 4'b0010,
    CMD_ACTIVE    = 4'b0011,
    CMD_WRITE     = 4'b0100,
    CMD_READ      = 4'b0101,
    CMD_NOP       = 4'b0111,
    CMD_INHIBIT   = 4'b1111
  } command_e;

  control_e    control;
  localparam int INIT_W = $clog2(INIT_CYCLES + 1);

  logic [INIT_W-1:0] init_wait;                 // cycles before the first command
  logic [3:0]  delay;                           // cycles before the next command
  logic        delay_zero;
  logic        in_idle;                         // control is IDLE
  logic        powered_up;                      // sdram_queue_rst: initialised once
  logic        init_second;

  logic [3:0]  bank_open;
  logic [12:0] bank_row   [4];
  logic [2:0]  since_active [4];
  logic [1:0]  since_write  [4];
  logic [2:0]  since_read;
  logic        close_ready;

  // current access
  logic        op_write;
  logic [1:0]  op_bank;
  logic [12:0] op_row;
  logic [8:0]  op_column;
  logic [7:0]  op_count;                        // SDRAM words
  logic [7:0]  op_index;
  logic        op_last;                         // op_index is the last word
  logic [5:0]  op_words;                        // write: queue data words
  logic [7:0]  op_first_enable, op_last_enable;
  logic        prefer_write;

  // command to the pin registers
  command_e    command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;
  logic [3:0]  command_mask;
  logic [31:0] command_data;
  logic        command_drive;
  logic        read_issue;
  logic        read_first, read_last;

  logic        op_hit;                          // the row of the access is open
  logic        op_closable;                     // its bank may be precharged, registered
  logic        op_open;                         // another row of its bank is open
  logic        write_hit, write_open, read_hit, read_open;
  logic        access_go;
  logic [3:0]  write_enable;

  // op_closable is computed from the bank of the access, so it is cleared for
  // the first cycle in OPEN, when op_bank has only just been loaded. The
  // counters behind it only grow, so it is never early.
  always_ff @(posedge sdram_clk)
    op_closable <= control == OPEN && since_active[op_bank] >= 3'(T_RAS) &&
                   since_write[op_bank] >= 2'(T_WR);

  // Row state of both candidate accesses, registered while they wait. The
  // banks change only outside IDLE, which lasts two cycles at least, so the
  // flags are current when an access starts.
  always_ff @(posedge sdram_clk) begin
    write_open <= bank_open[sdram_bank(head.address)];
    write_hit  <= bank_open[sdram_bank(head.address)] &&
                  bank_row[sdram_bank(head.address)] == sdram_row(head.address);
    read_open  <= bank_open[sdram_bank(burst_address(burst))];
    read_hit   <= bank_open[sdram_bank(burst_address(burst))] &&
                  bank_row[sdram_bank(burst_address(burst))] == sdram_row(burst_address(burst));
  end

  always_comb begin
    close_ready = 1'b1;
    for (int b = 0; b < 4; b++)
      if (bank_open[b] && (since_active[b] < 3'(T_RAS) || since_write[b] < 2'(T_WR)))
        close_ready = 1'b0;
  end

  // op_first_word and op_last_word mark the queue word in hand.
  logic       op_first_word, op_last_word;
  logic [5:0] op_words_left;

  always_comb begin
    logic [7:0] enable;
    enable = 8'hFF;
    if (op_first_word) enable = enable & op_first_enable;
    if (op_last_word)  enable = enable & op_last_enable;
    write_enable = op_index[0] ? enable[7:4] : enable[3:0];
  end

  // A write word is issued only when the staging FIFO holds it.
  assign access_go = control == ACCESS && delay_zero &&
                     (op_write ? since_read >= 3'(TURNAROUND) && stage_filled : 1'b1);
  assign write_data_take = access_go && op_write && op_index[0];
  assign read_issue      = access_go && !op_write;
  assign read_first      = op_index == '0;
  assign read_last       = op_last;

  // The next access is chosen one cycle ahead from the registered flags. An
  // access keeps the controller out of IDLE for four cycles at least, so the
  // choice made while it runs already sees that it has started.
  typedef enum logic [1:0] {
    CHOOSE_NONE,
    CHOOSE_WRITE,
    CHOOSE_READ,
    CHOOSE_REFRESH
  } choice_e;

  choice_e choice;

  // WRITE PRIORITY
  // Writes and bursts take turns until half the write queue waits. Writes then
  // go first, up to WRITE_RUN entries between bursts, because a full write
  // queue stalls the movers and fills the port FIFOs, while a late burst only
  // delays delivery. The next entry is checked only after the last word of the
  // one before has left the staging FIFO, so a burst must also wait out those
  // few cycles. It goes at once when the checked entry waits for a drain.
  localparam int WRITE_FIRST_LEVEL = 256;  // words
  localparam int WRITE_RUN         = 8;    // entries

  logic       write_first;
  logic       write_urgent;
  logic [3:0] writes_in_row;               // write entries since the last burst

  assign write_urgent = write_first && writes_in_row != 4'(WRITE_RUN);

  always_ff @(posedge sdram_clk) begin
    write_first <= !sdram_hold &&
                   QUEUE_W'(wq_available - wq_released) >= QUEUE_W'(WRITE_FIRST_LEVEL);
    if (sdram_hold || read_start)
      writes_in_row <= '0;
    else if (write_start && writes_in_row != 4'(WRITE_RUN))
      writes_in_row <= writes_in_row + 1'b1;
  end

  always_ff @(posedge sdram_clk) begin
    if (sdram_hold)
      choice <= CHOOSE_NONE;
    else if (refresh_due)
      choice <= CHOOSE_REFRESH;
    else if (write_ok && (prefer_write || !read_ok || write_urgent))
      choice <= CHOOSE_WRITE;
    else if (read_ok && (!write_urgent || write_held))
      choice <= CHOOSE_READ;
    else
      choice <= CHOOSE_NONE;
  end

  assign write_start = in_idle && delay_zero && choice == CHOOSE_WRITE;
  assign read_start  = in_idle && delay_zero && choice == CHOOSE_READ;

  always_comb begin
    command         = CMD_NOP;
    command_bank    = op_bank;
    command_address = '0;
    command_mask    = 4'h0;
    command_data    = op_index[0] ? stage_word[63:32] : stage_word[31:0];
    command_drive   = 1'b0;

    if (delay_zero) begin
      case (control)
        INIT_PRECHARGE, REFRESH_CLOSE:
          if (control == INIT_PRECHARGE || close_ready) begin
            command             = CMD_PRECHARGE;
            command_address[10] = 1'b1;
          end
        INIT_REFRESH, REFRESH:
          command = CMD_REFRESH;
        INIT_MODE: begin
          command         = CMD_MODE;
          command_bank    = 2'd0;
          command_address = MODE_WORD;
        end
        OPEN:
          if (!op_open) begin
            command         = CMD_ACTIVE;
            command_address = op_row;
          end else if (!op_hit && op_closable) begin
            command = CMD_PRECHARGE;
          end
        ACCESS:
          if (access_go) begin
            command         = op_write ? CMD_WRITE : CMD_READ;
            command_address = 13'(op_column + 9'(op_index));
            command_mask    = op_write ? ~write_enable : 4'h0;   // DQM stays low behind reads
            command_drive   = op_write;
          end
        default: ;
      endcase
    end
  end

  always_ff @(posedge sdram_clk) begin
    if (sdram_queue_rst) powered_up <= 1'b0;
    else if (control == INIT_MODE && delay_zero && !sdram_hold) powered_up <= 1'b1;
  end

  always_ff @(posedge sdram_clk) begin
    if (sdram_hold) begin
      control       <= INIT_WAIT;
      init_wait     <= powered_up && !sdram_queue_rst ? INIT_W'(REINIT_CYCLES)
                                                      : INIT_W'(INIT_CYCLES);
      delay         <= '0;
      delay_zero    <= 1'b1;
      in_idle       <= 1'b0;
      init_second   <= 1'b0;
      bank_open     <= '0;
      since_read    <= '1;
      refresh_count <= '0;
      prefer_write  <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        since_active[b] <= '1;
        since_write[b]  <= '1;
      end
    end else begin
      refresh_count <= refresh_count + 1'b1;
      if (delay != '0) delay <= delay - 1'b1;
      delay_zero <= delay <= 4'd1;
      if (since_read != '1) since_read <= since_read + 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (since_active[b] != '1) since_active[b] <= since_active[b] + 1'b1;
        if (since_write[b] != '1)  since_write[b]  <= since_write[b] + 1'b1;
      end

      case (control)
        INIT_WAIT:
          if (init_wait == '0) control <= INIT_PRECHARGE;
          else                 init_wait <= init_wait - 1'b1;

        INIT_PRECHARGE:
          if (delay_zero) begin
            delay   <= 4'(T_RP - 1);
            delay_zero <= T_RP == 1;
            control <= INIT_REFRESH;
          end

        INIT_REFRESH:
          if (delay_zero) begin
            delay       <= 4'(T_RFC - 1);
            delay_zero  <= T_RFC == 1;
            init_second <= 1'b1;
            if (init_second) control <= INIT_MODE;
          end

        INIT_MODE:
          if (delay_zero) begin
            delay   <= 4'(T_MRD - 1);
            delay_zero <= T_MRD == 1;
            control <= IDLE;
            in_idle <= 1'b1;
          end

        IDLE:
          if (delay_zero) begin
            if (choice == CHOOSE_REFRESH) begin
              control <= REFRESH_CLOSE;
              in_idle <= 1'b0;
            end else if (write_start || read_start) begin
              // the choice register selects the access, so the start only enables
              control         <= OPEN;
              in_idle         <= 1'b0;
              op_write        <= choice == CHOOSE_WRITE;
              op_bank         <= choice == CHOOSE_WRITE ? sdram_bank(head.address)
                                                        : sdram_bank(burst_address(burst));
              op_row          <= choice == CHOOSE_WRITE ? sdram_row(head.address)
                                                        : sdram_row(burst_address(burst));
              op_column       <= choice == CHOOSE_WRITE ? sdram_column(head.address)
                                                        : sdram_column(burst_address(burst));
              op_count        <= choice == CHOOSE_WRITE ? 8'({head.words, 1'b0})
                                                        : 8'({burst.inputs, 1'b0});
              op_hit          <= choice == CHOOSE_WRITE ? write_hit : read_hit;
              op_open         <= choice == CHOOSE_WRITE ? write_open : read_open;
              op_words        <= head.words;
              op_words_left   <= head.words;
              op_first_word   <= 1'b1;
              op_last_word    <= head.words == 6'd1;
              op_first_enable <= head.first_enable;
              op_last_enable  <= head.last_enable;
              op_index        <= '0;
              op_last         <= 1'b0;
              prefer_write    <= choice != CHOOSE_WRITE;
            end
          end

        OPEN:
          if (delay_zero) begin
            if (!op_open) begin
              bank_open[op_bank]    <= 1'b1;
              bank_row[op_bank]     <= op_row;
              since_active[op_bank] <= 3'd1;
              delay                 <= 4'(T_RCD - 1);
              delay_zero            <= T_RCD == 1;
              control               <= ACCESS;
            end else if (op_hit) begin
              control <= ACCESS;
            end else if (op_closable) begin
              bank_open[op_bank] <= 1'b0;
              op_open            <= 1'b0;
              delay              <= 4'(T_RP - 1);
              delay_zero         <= T_RP == 1;
            end
          end

        ACCESS:
          if (access_go) begin
            op_index <= op_index + 1'b1;
            op_last  <= op_index + 8'd2 == op_count;
            if (op_index[0]) begin
              op_words_left <= op_words_left - 1'b1;
              op_first_word <= 1'b0;
              op_last_word  <= op_words_left == 6'd2;
            end
            if (op_write) since_write[op_bank] <= 2'd1;
            else          since_read           <= 3'd1;
            if (op_last) begin
              control <= IDLE;
              in_idle <= 1'b1;
              // one idle cycle after a read leaves the read-queue port free for a final word
              if (!op_write) begin
                delay      <= 4'd1;
                delay_zero <= 1'b0;
              end
            end
          end

        REFRESH_CLOSE:
          if (close_ready && delay_zero) begin
            bank_open <= '0;
            delay     <= 4'(T_RP - 1);
            delay_zero <= T_RP == 1;
            control   <= REFRESH;
          end

        REFRESH:
          if (delay_zero) begin
            refresh_count <= '0;
            delay         <= 4'(T_RFC - 1);
            delay_zero    <= T_RFC == 1;
            control       <= IDLE;
            in_idle       <= 1'b1;
          end

        default: control <= INIT_WAIT;
      endcase

      if (control == INIT_REFRESH && delay_zero) refresh_count <= '0;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [23:0] burst_address(input burst_t value);
    logic [23:0] address;
    address    = ring_word_address(value.cid[11], value.cid[10:0], value.seq);
    address[0] = 1'b0;
    return address;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // WRITE COMPLETION
  // An entry is released once its last WRITE command is issued. After an
  // sdram_clk reset the entry in progress is written again from its start.
  always_ff @(posedge sdram_clk) begin
    if (sdram_queue_rst) begin
      wq_released <= '0;
      executed    <= '0;
    end else if (!sdram_hold && access_go && op_write && op_last) begin
      wq_released <= wq_released + QUEUE_W'(op_words) + QUEUE_W'(1);
      executed    <= executed + 1'b1;
    end
  end

  gray_pointer #(.WIDTH(QUEUE_W)) wq_released_code (
    .clk(sdram_clk), .rst(sdram_queue_rst), .target(wq_released), .gray(wq_released_gray));

  gray_pointer #(.WIDTH(16)) executed_code (
    .clk(sdram_clk), .rst(sdram_queue_rst), .target(executed), .gray(executed_gray));

  // PIN REGISTERS
  // Commands pass one fabric register and then the I/O register of their pin,
  // so the controller logic is never timed against the pins.
  command_e    pin_command;
  logic [1:0]  pin_bank;
  logic [12:0] pin_address;
  logic [3:0]  pin_mask;
  logic [31:0] pin_data;
  logic        pin_drive;

  always_ff @(posedge sdram_clk) begin
    if (sdram_hold) begin
      pin_command <= CMD_INHIBIT;
      pin_mask    <= 4'hF;
      pin_drive   <= 1'b0;
    end else begin
      pin_command <= command;
      pin_mask    <= command_mask;
      pin_drive   <= command_drive;
    end
    pin_bank    <= command_bank;
    pin_address <= command_address;
    pin_data    <= command_data;
  end

  (* syn_useioff *) logic        io_cke;
  (* syn_useioff *) logic [3:0]  io_command;
  (* syn_useioff *) logic [1:0]  io_bank;
  (* syn_useioff *) logic [12:0] io_address;
  (* syn_useioff *) logic [3:0]  io_mask;
  (* syn_useioff *) logic [31:0] io_data;

  always_ff @(posedge sdram_clk) begin
    io_cke     <= 1'b1;
    io_command <= pin_command;
    io_bank    <= pin_bank;
    io_address <= pin_address;
    io_mask    <= pin_mask;
    io_data    <= pin_data;
  end

  assign sdram_cke   = io_cke;
  assign sdram_cs_n  = io_command[3];
  assign sdram_ras_n = io_command[2];
  assign sdram_cas_n = io_command[1];
  assign sdram_we_n  = io_command[0];
  assign sdram_ba    = io_bank;
  assign sdram_a     = io_address;
  assign sdram_dqm   = io_mask;

  // DQ PINS
  // Each output-enable flop drives one pin and is kept apart from its twins,
  // so nextpnr can place it in the tristate register of that pin.
  logic [31:0] pad_in;
  logic [31:0] read_pad;
  logic [31:0] read_capture;

  for (genvar i = 0; i < 32; i++) begin : g_dq
    logic tristate;

    (* syn_useioff, keep *)
    always_ff @(posedge sdram_clk) tristate <= !pin_drive;

    // An I/O cell takes one clock, and the output side of this pad runs on
    // sdram_clk, so the capture register sits in the fabric next to the pad.
    always_ff @(posedge sdram_clk_rd) read_pad[i] <= pad_in[i];

`ifdef SYNTHESIS
    BB pad (.I(io_data[i]), .T(tristate), .O(pad_in[i]), .B(sdram_dq[i]));
`else
    assign sdram_dq[i] = tristate ? 1'bz : io_data[i];
    assign pad_in[i]   = sdram_dq[i];
`endif
  end

  // The capture clock lags sdram_clk by a fixed PLL phase, so this transfer is
  // an ordinary timed path between related clocks.
  always_ff @(posedge sdram_clk) read_capture <= read_pad;

`ifdef SYNTHESIS
  ODDRX1F clock_pad (.SCLK(sdram_clk_pin), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk_o));
`else
  assign sdram_clk_o = sdram_clk_pin;
`endif

  // READ RETURN
  // Each READ is followed through the pin registers and the SDRAM by a tag.
  // Two SDRAM words make one ring word, and ring words are shifted so that
  // record byte 0 is the byte at the burst sequence number.
  localparam int TAG_STAGES = READ_LATENCY + 2;

  typedef struct packed {
    logic valid;
    logic odd;
    logic first;
    logic second;
    logic last;
  } tag_t;

  tag_t        tags [TAG_STAGES];
  tag_t        tag_in;
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t        returned;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tag_in = '{valid: read_issue, odd: op_index[0], first: read_first,
                    second: op_index == 8'd1, last: read_last};

  always_ff @(posedge sdram_clk) begin
    if (sdram_hold) begin
      for (int s = 0; s < TAG_STAGES; s++) tags[s] <= '0;
    end else begin
      tags[0] <= tag_in;
      for (int s = 1; s < TAG_STAGES; s++) tags[s] <= tags[s-1];
    end
  end

  assign returned = tags[TAG_STAGES-1];

  // BURSTS IN FLIGHT
  // The burst at the head of this FIFO is the one whose data returns. Its
  // fields are copied into registers, which are stable from a few cycles
  // before its first word until its last word is written.
  logic        burst_out_valid;
  burst_t      burst_out;
  logic [2:0]  return_shift;
  logic [2:0]  return_tail;                     // bytes in the last payload word, 0 for 8
  logic        return_flush;                    // the last payload word follows the last read
  logic [1:0]  return_slot;
  logic [9:0]  return_bytes;
  logic        return_final;
  logic [127:0] return_header;

  /* verilator lint_off PINCONNECTEMPTY */
  sync_fifo #(.WIDTH($bits(burst_t)), .DEPTH_LOG2(2)) bursts_in_flight (
    .clk(sdram_clk), .rst(sdram_hold),
    .wr_valid(read_start), .wr_ready(burst_fifo_ready), .wr_data(burst),
    .rd_valid(burst_out_valid), .rd_ready(burst_commit), .rd_data(burst_out),
    .level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge sdram_clk) begin
    record_header_t header;
    header        = '0;
    header.kind   = REC_DRAIN;
    header.cid    = burst_out.cid;
    header.length = 11'(burst_out.bytes);
    header.seq    = burst_out.seq;
    header.info   = {15'd0, burst_out.last};

    return_shift  <= burst_out.seq[2:0];
    return_tail   <= burst_out.bytes[2:0];
    return_flush  <= burst_out.outputs == burst_out.inputs;
    return_slot   <= burst_out.slot;
    return_bytes  <= burst_out.bytes;
    return_final  <= burst_out.last;
    return_header <= header;
  end

  // READ QUEUE WRITE SIDE
  // Header word 0 is written with the first SDRAM word, header word 1 with the
  // second, then one payload word with every later pair, and a last payload
  // word after the last pair when the burst starts late in its first word.
  // Words pass a register before the block RAM.
  logic [QUEUE_W-1:0] rq_shadow;                // next word written
  logic [QUEUE_W-1:0] rq_published;             // end of the last whole record
  logic               rq_write;
  logic [71:0]        rq_word;
  logic               rq_write_q;
  logic [71:0]        rq_word_q;

  logic [31:0]  even_word;
  logic [63:0]  ring_in;
  logic [63:0]  held_word;
  logic         flush;
  logic [63:0]  shifted;
  logic [63:0]  tail_mask;                      // bytes kept in the last payload word
  logic         put_header0, put_header1, put_payload, put_last;
  tag_t         arriving;                       // the tag of the next returned word

  assign ring_in  = {read_capture, even_word};
  assign arriving = tags[TAG_STAGES-2];

  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] pair;
    /* verilator lint_on UNUSEDSIGNAL */
    pair    = {flush ? 64'd0 : ring_in, held_word} >> {return_shift, 3'b000};
    shifted = pair[63:0];
  end

  // The word written in a cycle is decided a cycle ahead from the tag about
  // to arrive.
  always_ff @(posedge sdram_clk) begin
    if (sdram_hold) begin
      flush        <= 1'b0;
      put_header0 <= 1'b0;
      put_header1 <= 1'b0;
      put_payload <= 1'b0;
      put_last    <= 1'b0;
      rq_write_q   <= 1'b0;
    end else begin
      flush        <= returned.valid && returned.odd && returned.last && return_flush;
      put_header0 <= arriving.valid && arriving.first;
      put_header1 <= arriving.valid && arriving.second;
      put_payload <= arriving.valid && arriving.odd && !arriving.second ||
                      returned.valid && returned.odd && returned.last && return_flush;
      put_last    <= arriving.valid && arriving.odd && arriving.last && !return_flush ||
                      returned.valid && returned.odd && returned.last && return_flush;
      rq_write_q   <= rq_write;
    end
    for (int lane = 0; lane < 8; lane++)
      tail_mask[8*lane +: 8] <= return_tail == 3'd0 || 3'(lane) < return_tail ? 8'hFF : 8'h00;
    rq_word_q <= rq_word;
    if (returned.valid && !returned.odd) even_word <= read_capture;
    if (returned.valid && returned.odd)  held_word <= ring_in;
  end

  always_comb begin
    rq_write = put_header0 || put_header1 || put_payload;
    if (put_header0)      rq_word = {8'b0000_0001, return_header[63:0]};
    else if (put_header1) rq_word = {8'b0000_0000, return_header[127:64]};
    else                   rq_word = {6'b0, put_last, 1'b0,
                                      put_last ? shifted & tail_mask : shifted};
  end

  assign burst_commit = !sdram_hold && rq_write_q && rq_word_q[65];

  // The commit is applied a cycle later in the queue domain, so an
  // sdram_clk reset in between cannot lose it.
  always_ff @(posedge sdram_clk) begin
    if (sdram_queue_rst) commit_valid <= 1'b0;
    else                 commit_valid <= burst_commit;
    commit_slot    <= return_slot;
    commit_bytes   <= return_bytes;
    commit_final   <= return_final;
    commit_pointer <= rq_shadow + 1'b1;
  end

  always_ff @(posedge sdram_clk) begin
    if (sdram_queue_rst)   rq_published <= '0;
    else if (commit_valid) rq_published <= commit_pointer;
  end

  gray_pointer #(.WIDTH(QUEUE_W)) rq_published_code (
    .clk(sdram_clk), .rst(sdram_queue_rst), .target(rq_published), .gray(rq_published_gray));

  always_ff @(posedge sdram_clk) begin
    if (sdram_hold) begin
      rq_shadow <= commit_valid ? commit_pointer : rq_published;
      rq_claim  <= commit_valid ? commit_pointer : rq_published;
    end else begin
      if (rq_write_q) rq_shadow <= rq_shadow + 1'b1;
      if (read_start) rq_claim <= rq_claim + QUEUE_W'(burst.outputs) + QUEUE_W'(2);
    end
  end

  gray_sync #(.WIDTH(QUEUE_W)) rq_released_sync (
    .clk(sdram_clk), .rst(sdram_queue_rst), .gray(rq_released_gray), .binary(rq_released_sdram));

  // ==========================================================================
  // HOST_CLK SIDE
  // ==========================================================================

  // READ QUEUE READ SIDE
  // A record leaves the queue only when its last word is taken. One word is
  // in flight at a time and is presented straight from the output register
  // of the block RAM. A word then takes two cycles, which is far above the
  // rate of the drains and needs no FIFO on the fast clock.
  //
  // The intake keeps the words it has taken, and its place in the record,
  // through a host_clk reset. The reader therefore resumes at the first word
  // not yet taken and keeps out_position, and only the power-on reset
  // returns it to the start of the queue. A link state clear empties the
  // intake instead, and the intake drops the rest of the cut record.
  logic [QUEUE_W-1:0] rq_available;
  logic [QUEUE_W-1:0] rq_reader;
  logic [QUEUE_W-1:0] rq_released;
  logic               rq_waiting;               // rq_reader behind rq_available, registered
  logic               rq_fetch, rq_fetched;
  logic [QUEUE_W-1:0] rq_fetch_address;
  logic               out_valid;
  logic [71:0]        out_word;
  logic [QUEUE_W-1:0] out_address;
  logic               out_take;
  logic [1:0]         out_position;             // word of the record: 0, 1, or 2 for payload
  logic               out_group;
  logic               out_final;                // the record is the last burst of its drain
  logic [7:0]         delivered [2];
  logic               take_last;                // last word of a record taken
  logic               take_final;
  logic               take_group;
  logic [QUEUE_W-1:0] take_end;

  gray_sync #(.WIDTH(QUEUE_W)) rq_published_sync (
    .clk(host_clk), .rst(host_queue_rst), .gray(rq_published_gray), .binary(rq_available));

  // rq_waiting is one cycle old. It can only be stale after a fetch, and the
  // next fetch waits for the word of that one anyway.
  always_ff @(posedge host_clk) rq_waiting <= rq_available != rq_reader;

  assign rq_fetch = !host_hold && rq_waiting && !rq_fetched && (!out_valid || out_take);

  mem_ram read_queue (
    .write_clk(sdram_clk), .write_enable(rq_write_q && !sdram_hold),
    .write_address(rq_shadow[QUEUE_AW-1:0]), .write_data(rq_word_q),
    .read_clk(host_clk), .read_enable(rq_fetch),
    .read_address(rq_reader[QUEUE_AW-1:0]), .read_data(out_word)
  );

  always_ff @(posedge host_clk) begin
    if (host_hold) begin
      // The word in flight, fetched or on offer, was not taken.
      if (host_queue_rst)               rq_reader <= '0;
      else if (rq_fetched || out_valid) rq_reader <= rq_fetched ? rq_fetch_address : out_address;
      if (host_queue_rst)               out_position <= '0;
      rq_fetched <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      rq_fetched <= rq_fetch;
      if (rq_fetch) rq_reader <= rq_reader + 1'b1;
      if (rq_fetched)    out_valid <= 1'b1;
      else if (out_take) out_valid <= 1'b0;
      if (out_take) begin
        out_position <= out_word[65] ? 2'd0 : out_position == 2'd2 ? 2'd2 : out_position + 1'b1;
        if (out_position == 2'd0) out_group <= out_word[19];
        if (out_position == 2'd1) out_final <= out_word[48];
      end
    end
    rq_fetch_address <= rq_reader;
    if (rq_fetched) out_address <= rq_fetch_address;
  end

  assign drain_record_valid = out_valid && !host_hold;
  assign drain_record_word  = out_word;
  assign out_take           = drain_record_valid && drain_record_ready;

  // A taken last word releases its record one cycle later, in the queue
  // domain, so a host_clk reset in between cannot lose the release.
  always_ff @(posedge host_clk) begin
    if (host_queue_rst) take_last <= 1'b0;
    else                take_last <= out_take && out_word[65];
    take_final <= out_position == 2'd2 && out_final;
    take_group <= out_group;
    take_end   <= out_address + 1'b1;
  end

  always_ff @(posedge host_clk) begin
    if (host_queue_rst) begin
      rq_released  <= '0;
      delivered[0] <= '0;
      delivered[1] <= '0;
    end else if (take_last) begin
      rq_released <= take_end;
      if (take_final) delivered[take_group] <= delivered[take_group] + 1'b1;
    end
  end

  gray_pointer #(.WIDTH(QUEUE_W)) rq_released_code (
    .clk(host_clk), .rst(host_queue_rst), .target(rq_released), .gray(rq_released_gray));

  for (genvar g = 0; g < 2; g++) begin : g_delivered_code
    gray_pointer #(.WIDTH(8)) delivered_code (
      .clk(host_clk), .rst(host_queue_rst), .target(delivered[g]), .gray(delivered_gray[g]));
  end

  logic [QUEUE_W-1:0] read_waiting;

  assign read_waiting = rq_available - rq_released;

  always_ff @(posedge host_clk)
    if (host_queue_rst) read_level <= '0;
    else                read_level <= 12'(read_waiting);

`ifndef SYNTHESIS
  // CHECKS
  always_ff @(posedge sdram_clk) begin
    if (!sdram_hold && wq_staged && !stage_room)
      $error("sdram_unit: staging FIFO overflow");
    if (!sdram_hold && stage_filled != stage_valid)
      $error("sdram_unit: staging FIFO level flag wrong");
    if (!sdram_hold && write_data_take && stage_word[64])
      $error("sdram_unit: entry data expected, header found");
    if (!sdram_hold && head_valid && 32'(head.words) > WRITE_WORDS_MAX)
      $error("sdram_unit: entry longer than a ring block");
    if (!sdram_hold && read_issue && !burst_out_valid)
      $error("sdram_unit: read without a burst in flight");
    if (!sdram_hold && returned.valid && returned.first &&
        (return_slot != burst_out.slot || return_bytes != burst_out.bytes))
      $error("sdram_unit: burst fields not ready for the first returned word");
  end

  // BURST WAIT
  // A burst that may start waits at most for the access in progress, WRITE_RUN
  // write entries and one refresh. The run stops at once when it waits longer,
  // because an $error alone leaves the exit status of the simulation clean.
  localparam int ENTRY_LONGEST   = 1 + T_RAS + 1 + T_RP + 1 + T_RCD + 2 * WRITE_WORDS_MAX + 8;
  localparam int REFRESH_LONGEST = T_RAS + 1 + T_RP + T_RFC + 1;
  localparam int BURST_WAIT_MAX  = LONGEST_ACCESS + WRITE_RUN * ENTRY_LONGEST + REFRESH_LONGEST;

  int burst_wait;
  int burst_wait_most;

  always_ff @(posedge sdram_clk) begin
    if (sdram_hold || !read_ok || read_start) burst_wait <= 0;
    else                                      burst_wait <= burst_wait + 1;

    if (sdram_queue_rst)                   burst_wait_most <= 0;
    else if (burst_wait > burst_wait_most) burst_wait_most <= burst_wait;

    if (!sdram_hold && burst_wait > BURST_WAIT_MAX)
      $fatal(1, "sdram_unit: a burst waited more than %0d sdram_clk cycles to start",
             BURST_WAIT_MAX);
  end

  final $display("sdram_unit: longest burst wait %0d of %0d sdram_clk cycles", burst_wait_most,
                 BURST_WAIT_MAX);

`endif

endmodule
