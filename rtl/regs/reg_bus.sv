// Register bus with a quad SPI slave sampled by eng_clk, configuration, counters and events.
module reg_bus
  import toe_pkg::*;
(
  input  logic                clk,               // eng_clk
  input  logic                rst,
  input  logic                base_rst,          // power-on reset alone, released on eng_clk

  // QSPI pins, the tristate buffers are at the top
  input  logic                qspi_sck,
  input  logic                qspi_cs_n,
  input  logic [3:0]          qspi_io_in,
  output logic [3:0]          qspi_io_out,
  output logic [3:0]          qspi_io_oe,

  // events to each group
  output logic [1:0]          event_valid,
  input  logic [1:0]          event_ready,
  output event_t              event_out [2],

  // debug read results, held in each group
  input  logic [1:0]          read_valid,
  output logic                result_select,
  output logic [$clog2(4 + 2 * NIV)-1:0] result_index,  // context words, then interval words
  input  logic [31:0]         result_word [2],

  // configuration
  output logic [47:0]         local_mac [PORTS],
  output logic [4:0]          soft_reset,        // tx, sdram, eng, host, host_l
  output logic [PORTS-1:0]    rx_soft_reset,

  // status and counters
  input  logic [PORTS-1:0]    port_up,
  input  logic [8:0]          rx_frames [PORTS],      // low bits of the port counters
  input  logic [8:0]          rx_dropped [PORTS],
  input  logic [8:0]          rx_bad_fcs [PORTS],
  input  logic [8:0]          rx_bad_sum [PORTS],
  input  logic [8:0]          tx_acks [PORTS],
  input  logic [15:0]         ecc_corrected [2],
  input  logic [15:0]         ecc_failed [2],
  input  logic [15:0]         hash_failed [2],
  input  logic                link_up,
  input  logic [15:0]         retrain_count,
  input  logic [11:0]         write_level,
  input  logic [11:0]         read_level
);

  // REGISTER ADDRESSES
  // Word addresses of 32-bit registers.
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_STATUS     = 16'h0001;
  localparam logic [15:0] ADDR_RESET      = 16'h0002;
  localparam logic [15:0] ADDR_SNAPSHOT   = 16'h0003;
  localparam logic [15:0] ADDR_EVENT_GO   = 16'h0004;
  localparam logic [15:0] ADDR_READ_STATE = 16'h0005;
  localparam logic [15:0] ADDR_MAC        = 16'h0010;   // two words a port
  localparam logic [15:0] ADDR_EVENT      = 16'h0020;   // nine staging words
  localparam logic [15:0] ADDR_COUNTER    = 16'h0040;   // eight words a port
  localparam logic [15:0] ADDR_ECC        = 16'h0080;   // one word a group
  localparam logic [15:0] ADDR_SDRAM      = 16'h0082;
  localparam logic [15:0] ADDR_HASH       = 16'h0084;   // one word a group
  localparam logic [15:0] ADDR_CONTEXT    = 16'h0100;   // four words
  localparam logic [15:0] ADDR_INTERVAL   = 16'h0104;   // two words an entry

  localparam logic [7:0]  COMMAND_WRITE   = 8'h02;
  localparam logic [7:0]  COMMAND_READ    = 8'h0B;

  localparam int EVENT_BITS  = $bits(event_t);
  localparam int EVENT_WORDS = (EVENT_BITS + 31) / 32;
  localparam int RESET_CYCLES = 16;

  // PIN SAMPLING
  // SCK, CS and the data lines pass the same two flops, so a data nibble is
  // taken together with the SCK edge it was set up for.
  logic       sck_sync, cs_n_sync, sck_last;
  logic [3:0] io_sync;
  logic       sck_rise;

  sync_bits #(.WIDTH(6)) pin_sync (
    .clk(clk), .d({qspi_sck, qspi_cs_n, qspi_io_in}), .q({sck_sync, cs_n_sync, io_sync})
  );

  always_ff @(posedge clk) sck_last <= sck_sync;

  assign sck_rise = sck_sync && !sck_last;

  // TRANSACTION
  // A transaction is a command byte, a 16-bit word address, and 32-bit data
  // words, every field most significant nibble first. A read has two dummy
  // cycles before its data. The address steps by one for each further word.
  typedef enum logic [2:0] { BUS_WAIT, BUS_COMMAND, BUS_ADDRESS, BUS_WRITE, BUS_DUMMY, BUS_READ, BUS_IGNORE } bus_e;

  bus_e        bus;
  logic [3:0]  nibble_count;
  logic [7:0]  command;
  logic [15:0] address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] shift_in;             // the top nibble is shifted out unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] shift_out;
  logic [31:0] read_word;            // register at address, two cycles behind it
  logic [31:0] read_data;            // read_word with the debug read result word
  logic        write_strobe;
  logic [31:0] write_word;
  logic [15:0] write_address;
  logic        write_written;        // write_address is a MAC or event staging word
  // The word a write goes to, decoded as the write is registered, so the
  // registers that a write loads, which lie beside the units they feed, see
  // a flop and not the address decode.
  logic [2*PORTS-1:0]     write_mac;
  logic [EVENT_WORDS-1:0] write_event;
  logic                   write_reset, write_snapshot, write_go;

  always_ff @(posedge clk) begin
    write_strobe   <= 1'b0;
    write_mac      <= '0;
    write_event    <= '0;
    write_reset    <= 1'b0;
    write_snapshot <= 1'b0;
    write_go       <= 1'b0;

    if (rst) begin
      bus        <= BUS_WAIT;
      qspi_io_oe <= 4'h0;
    end else if (cs_n_sync) begin
      bus          <= BUS_COMMAND;
      nibble_count <= '0;
      qspi_io_oe   <= 4'h0;
    end else if (sck_rise) begin
      shift_in     <= {shift_in[27:0], io_sync};
      nibble_count <= nibble_count + 1'b1;

      case (bus)
        BUS_COMMAND:
          if (nibble_count == 4'd1) begin
            command      <= {shift_in[3:0], io_sync};
            nibble_count <= '0;
            bus          <= ({shift_in[3:0], io_sync} == COMMAND_WRITE ||
                             {shift_in[3:0], io_sync} == COMMAND_READ) ? BUS_ADDRESS : BUS_IGNORE;
          end

        BUS_ADDRESS:
          if (nibble_count == 4'd3) begin
            address      <= {shift_in[11:0], io_sync};
            nibble_count <= '0;
            bus          <= command == COMMAND_WRITE ? BUS_WRITE : BUS_DUMMY;
          end

        BUS_WRITE:
          if (nibble_count == 4'd7) begin
            write_strobe  <= 1'b1;
            write_word    <= {shift_in[27:0], io_sync};
            write_address <= address;
            write_written <= address[15:4] == ADDR_MAC[15:4] ||
                             (address[15:4] == ADDR_EVENT[15:4] && address[3:0] < 4'(EVENT_WORDS));
            for (int w = 0; w < 2 * PORTS; w++) write_mac[w] <= address == ADDR_MAC + 16'(w);
            for (int k = 0; k < EVENT_WORDS; k++) write_event[k] <= address == ADDR_EVENT + 16'(k);
            write_reset    <= address == ADDR_RESET;
            write_snapshot <= address == ADDR_SNAPSHOT;
            write_go       <= address == ADDR_EVENT_GO;
            address       <= address + 1'b1;
            nibble_count  <= '0;
          end

        // The first nibble is driven after the last dummy edge and is taken
        // by the master at the next rising edge.
        BUS_DUMMY:
          if (nibble_count == 4'd1) begin
            shift_out    <= {read_data[27:0], 4'h0};
            qspi_io_out  <= read_data[31:28];
            qspi_io_oe   <= 4'hF;
            address      <= address + 1'b1;
            nibble_count <= '0;
            bus          <= BUS_READ;
          end

        BUS_READ:
          if (nibble_count == 4'd7) begin
            shift_out    <= {read_data[27:0], 4'h0};
            qspi_io_out  <= read_data[31:28];
            address      <= address + 1'b1;
            nibble_count <= '0;
          end else begin
            shift_out   <= {shift_out[27:0], 4'h0};
            qspi_io_out <= shift_out[31:28];
          end

        default: ;
      endcase
    end
  end

`ifndef SYNTHESIS
  // The registered decodes name exactly the word of the registered write.
  always @(posedge clk) begin
    for (int w = 0; w < 2 * PORTS; w++)
      if (write_mac[w] != (write_strobe && write_address == ADDR_MAC + 16'(w)))
        $error("reg_bus: the decode of MAC word %0d disagrees with the write address", w);
    for (int k = 0; k < EVENT_WORDS; k++)
      if (write_event[k] != (write_strobe && write_address == ADDR_EVENT + 16'(k)))
        $error("reg_bus: the decode of event word %0d disagrees with the write address", k);
    if (write_reset != (write_strobe && write_address == ADDR_RESET) ||
        write_snapshot != (write_strobe && write_address == ADDR_SNAPSHOT) ||
        write_go != (write_strobe && write_address == ADDR_EVENT_GO))
      $error("reg_bus: a command decode disagrees with the write address");
  end
`endif

  // CONFIGURATION AND COMMANDS
  logic [31:0] event_stage [EVENT_WORDS];
  logic [1:0]  event_pending;
  logic [15:0] events_issued;
  logic        snapshot;
  logic [15:0] snapshots;
  logic [4:0]  reset_count;
  logic [PORTS+4:0] reset_running;
  logic        read_result_valid;
  logic        read_result_group;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [EVENT_WORDS*32-1:0] event_bits;   // the last staging word is partly unused
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb
    for (int k = 0; k < EVENT_WORDS; k++) event_bits[32*k +: 32] = event_stage[k];

  // local_mac and the reset pulses are cleared by the power-on reset only.
  // An eng_clk reset leaves the source MAC still while the transmit side may
  // be sending, and a pulse that resets this unit runs its full length, as
  // do the pulses written with it.
  always_ff @(posedge clk) begin
    if (base_rst) begin
      for (int port = 0; port < PORTS; port++) local_mac[port] <= '0;
    end else if (!rst) begin
      for (int port = 0; port < PORTS; port++) begin
        if (write_mac[2 * port])     local_mac[port][47:32] <= write_word[15:0];
        if (write_mac[2 * port + 1]) local_mac[port][31:0]  <= write_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    snapshot <= 1'b0;

    if (rst) begin
      for (int k = 0; k < EVENT_WORDS; k++) event_stage[k] <= '0;
      event_pending <= '0;
      events_issued <= '0;
      snapshots     <= '0;
    end else begin
      for (int k = 0; k < EVENT_WORDS; k++)
        if (write_event[k]) event_stage[k] <= write_word;
      if (write_snapshot) begin
        snapshot  <= 1'b1;
        snapshots <= snapshots + 1'b1;
      end
      // a second go while the group's event is pending is ignored
      if (write_go && write_word[0] && !event_pending[write_word[1]]) begin
        event_pending[write_word[1]] <= 1'b1;
        events_issued <= events_issued + 1'b1;
      end

      for (int g = 0; g < 2; g++)
        if (event_valid[g] && event_ready[g]) event_pending[g] <= 1'b0;
    end
  end

  // RESET PULSES
  // The pulses share one count. Two writes of the reset register are at
  // least 16 cycles apart, eight SCK edges of two cycles or more, so a new
  // write finds the pulses of the last one ending in this cycle.
  always_ff @(posedge clk) begin
    if (base_rst) begin
      reset_count   <= '0;
      reset_running <= '0;
    end else if (!rst && write_reset && write_word[PORTS+4:0] != '0) begin
      reset_count   <= 5'(RESET_CYCLES);
      reset_running <= write_word[PORTS+4:0];
    end else if (reset_count != '0) begin
      reset_count <= reset_count - 1'b1;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && write_reset && write_word[PORTS+4:0] != '0 &&
        reset_count > 5'd1)
      $error("reg_bus: reset register written while its last pulses run");
`endif

  // Each request leaves a flop of its own, one cycle behind the count, so the
  // reset synchronizers of the other clocks see a single register and no
  // logic in this clock.
  always_ff @(posedge clk) begin
    if (base_rst) begin
      rx_soft_reset <= '0;
      soft_reset    <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) rx_soft_reset[port] <= reset_running[port] && reset_count != '0;
      for (int k = 0; k < 5; k++) soft_reset[k] <= reset_running[PORTS + k] && reset_count != '0;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : event_port
    assign event_valid[g] = event_pending[g];
    assign event_out[g]   = event_t'(event_bits[EVENT_BITS-1:0]);
  end

  // COUNTERS
  // The whole count of each port counter is kept here in block RAM, and only
  // the low nine bits of the counter in the port are used, so synthesis trims
  // the rest. A walk visits one counter a cycle and adds what its low bits have
  // moved since the last visit. A port counter steps by at most 7 a cycle and
  // is visited every 40 cycles, so nine bits cannot wrap in between.
  localparam int COUNTERS = 5 * PORTS;

  logic [8:0] count_low [COUNTERS];

  always_comb
    for (int port = 0; port < PORTS; port++) begin
      count_low[5 * port]     = rx_frames[port];
      count_low[5 * port + 1] = rx_dropped[port];
      count_low[5 * port + 2] = rx_bad_fcs[port];
      count_low[5 * port + 3] = rx_bad_sum[port];
      count_low[5 * port + 4] = tx_acks[port];
    end

  // The walk and the snapshot flags are never reset, so a reset in the middle
  // of a snapshot neither stretches a gap between two visits nor loses a word.
  /* verilator lint_off PROCASSINIT */
  logic [2:0]          walk_port = '0, walk_counter = '0;
  logic [COUNTERS-1:0] walk_ring = COUNTERS'(1) << (COUNTERS - 1);   // one visit behind
  logic [COUNTERS-1:0] snapshot_due = '0;
  /* verilator lint_on PROCASSINIT */
  logic [COUNTERS-1:0] counted;             // counted since the last reset
  logic [8:0]          snapshot_low [COUNTERS];
  logic [5:0]          walk_address, read_address, sample_address, visit_address;
  logic [31:0]         total_read, total_old, total_base, snapshot_base, total_new, snapshot_new;
  logic [8:0]          live_low, captured_low, visit_live, visit_low, live_step, snapshot_step;
  logic                visit_counted, sample_due, visit_due;

  assign walk_address = {walk_port, walk_counter};

  always_ff @(posedge clk) begin
    walk_counter <= walk_counter == 3'd4 ? 3'd0 : walk_counter + 1'b1;
    if (walk_counter == 3'd4) walk_port <= walk_port + 1'b1;
    walk_ring <= {walk_ring[COUNTERS-2:0], walk_ring[COUNTERS-1]};
  end

  // VISIT
  // The total read for a counter and its low bits are sampled in the same
  // cycle, and the new total is written two cycles later, long before the
  // walk reads it again.
  always_comb begin
    live_low     = '0;
    captured_low = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      live_low     |= count_low[k] & {9{walk_ring[k]}};
      captured_low |= snapshot_low[k] & {9{walk_ring[k]}};
    end
  end

  always_ff @(posedge clk) begin
    read_address   <= walk_address;
    sample_address <= read_address;
    total_old      <= total_read;
    visit_live     <= live_low;
    visit_low      <= captured_low;
    visit_counted  <= |(counted & walk_ring);
    sample_due     <= |(snapshot_due & walk_ring);

    // the steps since the last visit, added in the next cycle
    visit_address <= sample_address;
    visit_due     <= sample_due;
    total_base    <= visit_counted ? total_old : 32'h0;
    snapshot_base <= total_old;
    live_step     <= visit_live - (visit_counted ? total_old[8:0] : 9'h0);
    snapshot_step <= visit_low - total_old[8:0];

    if (rst) counted <= '0;
    else     counted <= counted | walk_ring;

    if (snapshot) snapshot_due <= '1;
    else          snapshot_due <= snapshot_due & ~walk_ring;

    if (snapshot)
      for (int k = 0; k < COUNTERS; k++) snapshot_low[k] <= count_low[k];
  end

  assign total_new    = total_base + 32'(live_step);
  assign snapshot_new = snapshot_base + 32'(snapshot_step);

  (* ram_style = "block", no_rw_check *) logic [31:0] total_ram [64];
  (* ram_style = "block", no_rw_check *) logic [31:0] snapshot_ram [64];
  logic [31:0] snapshot_read;

  always_ff @(posedge clk) begin
    total_read <= total_ram[walk_address];
    total_ram[visit_address] <= total_new;
    if (visit_due) snapshot_ram[visit_address] <= snapshot_new;
    snapshot_read <= snapshot_ram[address[5:0]];
  end

  // ECC and hash counts and queue levels are copied in the snapshot cycle.
  logic [31:0] ecc_copy [2];
  logic [15:0] hash_copy [2];
  logic [31:0] level_copy;

  always_ff @(posedge clk) begin
    if (snapshot) begin
      for (int g = 0; g < 2; g++) ecc_copy[g] <= {ecc_failed[g], ecc_corrected[g]};
      for (int g = 0; g < 2; g++) hash_copy[g] <= hash_failed[g];
      level_copy <= {4'h0, read_level, 4'h0, write_level};
    end
  end

  // DEBUG READ RESULT
  // Each group keeps its own last result beside its engine, and the group
  // that reported last is the one read. Group 0 wins a tie.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_result_valid <= 1'b0;
    end else if (read_valid != '0) begin
      read_result_valid <= 1'b1;
      read_result_group <= read_valid[1] && !read_valid[0];
    end
  end

  // WRITTEN WORDS
  // The MAC and event staging words are also kept in distributed RAM, which
  // the read multiplexer takes as one word. The RAM is not cleared by a reset,
  // so a word reads zero until it has been written since. The MAC words are
  // cleared with local_mac, by the power-on reset only.
  logic [31:0] written_ram [32];     // MAC words at 0 to 15, event words from 16
  logic [15:0] mac_written, event_written;
  logic [31:0] written_valid;
  logic        written_hit;
  logic [4:0]  written_index;
  logic [31:0] written_word;

  assign written_hit   = address[15:4] == ADDR_MAC[15:4] ||
                         (address[15:4] == ADDR_EVENT[15:4] && address[3:0] < 4'(EVENT_WORDS));
  assign written_index = {address[5], address[3:0]};

  always_ff @(posedge clk)
    if (!rst && write_strobe && write_written)
      written_ram[{write_address[5], write_address[3:0]}] <=
        write_address[5] || write_address[0] ? write_word : {16'h0, write_word[15:0]};

  always_ff @(posedge clk)
    if (base_rst)
      mac_written <= '0;
    else if (!rst && write_strobe && write_written && !write_address[5])
      mac_written[write_address[3:0]] <= 1'b1;

  always_ff @(posedge clk)
    if (rst)
      event_written <= '0;
    else if (write_strobe && write_written && write_address[5])
      event_written[write_address[3:0]] <= 1'b1;

  assign written_valid = {event_written, mac_written};

  // READ MULTIPLEXER
  // The live words are formed from the address into a register, and so are the
  // written words from their RAM. The ECC and level copies change rarely. They
  // are picked through a registered one-hot select and an AND-OR tree, and are
  // therefore sampled one cycle later than a live word.
  localparam int HELD_WORDS = 5;

  logic [31:0]           held_word [HELD_WORDS];
  logic [15:0]           held_address [HELD_WORDS];
  logic [HELD_WORDS-1:0] held_select;
  logic [31:0]           held_data, live_word;
  logic                  result_group;     // read_result_group a cycle later
  logic                  counter_hit;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      held_word[g]    = ecc_copy[g];
      held_address[g] = ADDR_ECC + 16'(g);
    end
    held_word[2]    = level_copy;
    held_address[2] = ADDR_SDRAM;
    for (int g = 0; g < 2; g++) begin
      held_word[3 + g]    = {16'h0, hash_copy[g]};
      held_address[3 + g] = ADDR_HASH + 16'(g);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < HELD_WORDS; k++) held_select[k] <= address == held_address[k];

    result_select <= address >= ADDR_CONTEXT && address < ADDR_INTERVAL + 16'(2 * NIV);
    result_index  <= address[$bits(result_index)-1:0] - ADDR_CONTEXT[$bits(result_index)-1:0];
    result_group  <= read_result_group;

    written_word <= written_hit && written_valid[written_index] ? written_ram[written_index] : '0;
    counter_hit  <= address[15:6] == ADDR_COUNTER[15:6] && address[2:0] < 3'd5;

    live_word <= '0;
    if (address[15:3] == '0)
      case (address[2:0])
        ADDR_ID[2:0]:         live_word <= {24'h544F_45, 7'h0, WAN};
        ADDR_STATUS[2:0]:     live_word <= {retrain_count, PORTS'(port_up), 7'h0, link_up};
        ADDR_RESET[2:0]:      live_word <= {19'h0, soft_reset, rx_soft_reset};
        ADDR_SNAPSHOT[2:0]:   live_word <= {16'h0, snapshots};
        ADDR_EVENT_GO[2:0]:   live_word <= {events_issued, 14'h0, event_pending};
        ADDR_READ_STATE[2:0]: live_word <= {16'h0, 8'(NIV), 6'h0, read_result_group, read_result_valid};
        default: ;
      endcase
  end

  always_comb begin
    held_data = '0;
    for (int k = 0; k < HELD_WORDS; k++) held_data |= held_word[k] & {32{held_select[k]}};
  end

  // The snapshot word leaves its EBR 4.3 ns after the clock and passes one
  // more register, which is safe because it holds still from the end of the
  // walk to the next snapshot, and the address for longer than three cycles.
  logic [31:0] counter_word;

  always_ff @(posedge clk) begin
    counter_word <= counter_hit ? snapshot_read : '0;
    read_word    <= live_word | written_word | counter_word | held_data;
  end

  // The result words bypass read_word. The word register of each group stands
  // in the place of read_word, so a result word is sampled in the same cycle as
  // a held word.
  assign read_data = read_word | (result_group ? result_word[1] : result_word[0]);

`ifndef SYNTHESIS
  // A counter word is stale if the snapshot was still being written when it
  // was read. The QSPI framing leaves more than the 42 cycles that the walk
  // takes between a snapshot and the first counter word read after it.
  logic [1:0] snapshot_seen;
  logic       snapshot_busy, stale_word, counter_stale;

  always @(posedge clk) begin
    snapshot_seen <= {snapshot_seen[0], snapshot_due != '0};
    snapshot_busy <= snapshot_due != '0 || snapshot_seen != '0;
    stale_word    <= counter_hit && snapshot_busy;
    counter_stale <= stale_word;
    if (snapshot && snapshot_due != '0)
      $error("reg_bus: snapshot taken before the last one was written");
    if (!cs_n_sync && sck_rise && counter_stale &&
        ((bus == BUS_DUMMY && nibble_count == 4'd1) || (bus == BUS_READ && nibble_count == 4'd7)))
      $error("reg_bus: counter word read while the snapshot was being written");
  end
`endif

endmodule
