// Register bus with a quad SPI slave sampled by eng_clk, configuration, counters and events.
module reg_bus
  import toe_pkg::*;
(
  input  logic                clk,               // eng_clk
  input  logic                rst,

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

  // debug read results
  input  logic [1:0]          read_valid,
  input  context_t            read_context [2],
  input  interval_t [NIV-1:0] read_intervals [2],

  // configuration
  output logic [47:0]         local_mac [PORTS],
  output logic [4:0]          soft_reset,        // tx, sdram, eng, host, host_l
  output logic [PORTS-1:0]    rx_soft_reset,

  // status and counters
  input  logic [PORTS-1:0]    port_up,
  input  logic [31:0]         rx_frames [PORTS],
  input  logic [31:0]         rx_dropped [PORTS],
  input  logic [31:0]         rx_bad_fcs [PORTS],
  input  logic [31:0]         rx_bad_sum [PORTS],
  input  logic [31:0]         tx_acks [PORTS],
  input  logic [15:0]         ecc_corrected [2],
  input  logic [15:0]         ecc_failed [2],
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
  logic [31:0] read_word;          // register at address, two cycles behind it
  logic        region_valid;
  logic        write_strobe;
  logic [31:0] write_word;
  logic [15:0] write_address;

  always_ff @(posedge clk) begin
    write_strobe <= 1'b0;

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
            address       <= address + 1'b1;
            nibble_count  <= '0;
          end

        // The first nibble is driven after the last dummy edge and is taken
        // by the master at the next rising edge.
        BUS_DUMMY:
          if (nibble_count == 4'd1) begin
            shift_out    <= {read_word[27:0], 4'h0};
            qspi_io_out  <= read_word[31:28];
            qspi_io_oe   <= 4'hF;
            address      <= address + 1'b1;
            nibble_count <= '0;
            bus          <= BUS_READ;
          end

        BUS_READ:
          if (nibble_count == 4'd7) begin
            shift_out    <= {read_word[27:0], 4'h0};
            qspi_io_out  <= read_word[31:28];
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

  // CONFIGURATION AND COMMANDS
  logic [31:0] event_stage [EVENT_WORDS];
  logic [1:0]  event_pending;
  logic [15:0] events_issued;
  logic        snapshot;
  logic [15:0] snapshots;
  logic [4:0]  reset_count [PORTS + 5];
  logic        read_result_valid;
  logic        read_result_group;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [EVENT_WORDS*32-1:0] event_bits;   // the last staging word is partly unused
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb
    for (int k = 0; k < EVENT_WORDS; k++) event_bits[32*k +: 32] = event_stage[k];

  always_ff @(posedge clk) begin
    snapshot <= 1'b0;

    if (rst) begin
      for (int port = 0; port < PORTS; port++) local_mac[port] <= '0;
      for (int k = 0; k < EVENT_WORDS; k++) event_stage[k] <= '0;
      for (int k = 0; k < PORTS + 5; k++) reset_count[k] <= '0;
      event_pending <= '0;
      events_issued <= '0;
      snapshots     <= '0;
    end else begin
      if (write_strobe) begin
        for (int port = 0; port < PORTS; port++) begin
          if (write_address == ADDR_MAC + 16'(2 * port)) local_mac[port][47:32] <= write_word[15:0];
          if (write_address == ADDR_MAC + 16'(2 * port + 1)) local_mac[port][31:0] <= write_word;
        end
        for (int k = 0; k < EVENT_WORDS; k++)
          if (write_address == ADDR_EVENT + 16'(k)) event_stage[k] <= write_word;
        if (write_address == ADDR_SNAPSHOT) begin
          snapshot  <= 1'b1;
          snapshots <= snapshots + 1'b1;
        end
        // a second go while the group's event is pending is ignored
        if (write_address == ADDR_EVENT_GO && write_word[0] && !event_pending[write_word[1]]) begin
          event_pending[write_word[1]] <= 1'b1;
          events_issued <= events_issued + 1'b1;
        end
        if (write_address == ADDR_RESET)
          for (int k = 0; k < PORTS + 5; k++)
            if (write_word[k]) reset_count[k] <= 5'(RESET_CYCLES);
      end

      for (int g = 0; g < 2; g++)
        if (event_valid[g] && event_ready[g]) event_pending[g] <= 1'b0;

      for (int k = 0; k < PORTS + 5; k++)
        if (reset_count[k] != '0 && !(write_strobe && write_address == ADDR_RESET && write_word[k]))
          reset_count[k] <= reset_count[k] - 1'b1;
    end
  end

  // A reset pulse of eng_clk also resets this unit, which ends the pulse.
  always_comb begin
    for (int port = 0; port < PORTS; port++) rx_soft_reset[port] = reset_count[port] != '0;
    for (int k = 0; k < 5; k++) soft_reset[k] = reset_count[PORTS + k] != '0;
  end

  for (genvar g = 0; g < 2; g++) begin : event_port
    assign event_valid[g] = event_pending[g];
    assign event_out[g]   = event_t'(event_bits[EVENT_BITS-1:0]);
  end

  // COUNTER SNAPSHOT
  // All counters are copied in the same cycle, so one snapshot is consistent.
  logic [31:0] counter_copy [PORTS][5];
  logic [31:0] ecc_copy [2];
  logic [31:0] level_copy;

  always_ff @(posedge clk) begin
    if (snapshot) begin
      for (int port = 0; port < PORTS; port++) begin
        counter_copy[port][0] <= rx_frames[port];
        counter_copy[port][1] <= rx_dropped[port];
        counter_copy[port][2] <= rx_bad_fcs[port];
        counter_copy[port][3] <= rx_bad_sum[port];
        counter_copy[port][4] <= tx_acks[port];
      end
      for (int g = 0; g < 2; g++) ecc_copy[g] <= {ecc_failed[g], ecc_corrected[g]};
      level_copy <= {4'h0, read_level, 4'h0, write_level};
    end
  end

  // DEBUG READ RESULT
  // The last result of either group is held until the next one arrives.
  context_t            result_context;
  interval_t [NIV-1:0] result_intervals;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_result_valid <= 1'b0;
    end else if (read_valid != '0) begin
      read_result_valid <= 1'b1;
      read_result_group <= read_valid[1] && !read_valid[0];
      result_context    <= read_valid[0] ? read_context[0] : read_context[1];
      result_intervals  <= read_valid[0] ? read_intervals[0] : read_intervals[1];
    end
  end

  // READ MULTIPLEXER
  // Two registered steps, a word for each region and then the region. The
  // address is stable for two SCK periods before its word is loaded, so the
  // delay is free.
  logic [31:0] control_word, counter_word, ecc_word, result_word;
  logic [1:0]  region;

  always_ff @(posedge clk) begin
    control_word <= '0;
    case (address[5:0])
      ADDR_ID[5:0]:         control_word <= {24'h544F_45, 7'h0, WAN};
      ADDR_STATUS[5:0]:     control_word <= {retrain_count, PORTS'(port_up), 7'h0, link_up};
      ADDR_RESET[5:0]:      control_word <= {19'h0, soft_reset, rx_soft_reset};
      ADDR_SNAPSHOT[5:0]:   control_word <= {16'h0, snapshots};
      ADDR_EVENT_GO[5:0]:   control_word <= {events_issued, 14'h0, event_pending};
      ADDR_READ_STATE[5:0]: control_word <= {16'h0, 8'(NIV), 6'h0, read_result_group, read_result_valid};
      default: ;
    endcase
    if (address[5:4] == 2'b01)
      control_word <= address[0] ? local_mac[address[3:1]][31:0] : {16'h0, local_mac[address[3:1]][47:32]};
    if (address[5:4] == 2'b10 && address[3:0] < 4'(EVENT_WORDS))
      control_word <= event_stage[address[3:0]];

    counter_word <= address[2:0] < 3'd5 ? counter_copy[address[5:3]][address[2:0]] : '0;

    case (address[1:0])
      ADDR_ECC[1:0], ADDR_ECC[1:0] + 2'd1: ecc_word <= ecc_copy[address[0]];
      ADDR_SDRAM[1:0]:                     ecc_word <= level_copy;
      default:                             ecc_word <= '0;
    endcase

    result_word <= '0;
    if (address[5:2] == ADDR_CONTEXT[5:2])
      result_word <= result_context[32*address[1:0] +: 32];
    else if (address[5:0] >= ADDR_INTERVAL[5:0] && address[5:0] < ADDR_INTERVAL[5:0] + 6'(2 * NIV))
      result_word <= result_intervals[(address[5:0] - ADDR_INTERVAL[5:0]) >> 1][32*address[0] +: 32];

    region <= 2'd0;
    if (address[15:6] == ADDR_COUNTER[15:6])    region <= 2'd1;
    else if (address[15:6] == ADDR_ECC[15:6])   region <= 2'd2;
    else if (address[15:6] == ADDR_CONTEXT[15:6]) region <= 2'd3;
    region_valid <= address[15:6] == ADDR_ID[15:6] || address[15:6] == ADDR_COUNTER[15:6] ||
                    address[15:6] == ADDR_ECC[15:6] || address[15:6] == ADDR_CONTEXT[15:6];
  end

  always_ff @(posedge clk) begin
    case (region)
      2'd0:    read_word <= region_valid ? control_word : '0;
      2'd1:    read_word <= counter_word;
      2'd2:    read_word <= address[5:2] == 4'h0 ? ecc_word : '0;
      default: read_word <= result_word;
    endcase
  end

endmodule
