// QSPI register master, mode 0, for the top-level testbench.
`timescale 1ps / 1ps

module qspi_master_model #(
  parameter longint HALF_PERIOD_PS = 33_400,   // SCK just below 15 MHz
  parameter int     COMMAND_LANES  = 4,        // opcode on io0 only (1) or on all four (4)
  parameter int     ADDRESS_BYTES  = 2
) (
  output logic       sck,
  output logic       cs_n,
  inout  wire  [3:0] io
);

  logic [3:0] drive_value = '0;
  logic       drive = 1'b0;
  bit         busy = 1'b0;
  int         transfers = 0;

  initial begin
    sck  = 1'b0;
    cs_n = 1'b1;
  end

  assign io = drive ? drive_value : 4'bzzzz;

  // BIT TIMING
  // Mode 0: the master changes its outputs while SCK is low and both sides
  // sample on the rising edge.
  task automatic clock_out(input logic [3:0] value, input bit enable);
    drive_value = value;
    drive = enable;
    #(HALF_PERIOD_PS);
    sck = 1'b1;
    #(HALF_PERIOD_PS);
    sck = 1'b0;
  endtask

  task automatic clock_in(output logic [3:0] value);
    drive = 1'b0;
    #(HALF_PERIOD_PS);
    sck = 1'b1;
    value = io;
    #(HALF_PERIOD_PS);
    sck = 1'b0;
  endtask

  task automatic send_byte(input logic [7:0] value, input int lanes);
    if (lanes == 1) begin
      for (int index = 7; index >= 0; index--) clock_out({3'b000, value[index]}, 1'b1);
    end else begin
      clock_out(value[7:4], 1'b1);
      clock_out(value[3:0], 1'b1);
    end
  endtask

  task automatic begin_transfer(input logic [7:0] opcode, input logic [31:0] address);
    while (busy) #(HALF_PERIOD_PS);
    busy = 1'b1;
    cs_n = 1'b0;
    #(HALF_PERIOD_PS);
    send_byte(opcode, COMMAND_LANES);
    for (int index = ADDRESS_BYTES - 1; index >= 0; index--) send_byte(address[8*index +: 8], 4);
  endtask

  task automatic end_transfer();
    drive = 1'b0;
    #(HALF_PERIOD_PS);
    cs_n = 1'b1;
    #(4 * HALF_PERIOD_PS);
    transfers++;
    busy = 1'b0;
  endtask

  // TRANSFERS
  task automatic write(input logic [7:0] opcode, input logic [31:0] address,
                       input logic [7:0] data [$]);
    begin_transfer(opcode, address);
    foreach (data[index]) send_byte(data[index], 4);
    end_transfer();
  endtask

  task automatic read(input logic [7:0] opcode, input logic [31:0] address, input int dummy_cycles,
                      input int count, output logic [7:0] data [$]);
    logic [3:0] high, low;
    data.delete();
    begin_transfer(opcode, address);
    for (int index = 0; index < dummy_cycles; index++) clock_out(4'h0, 1'b0);
    for (int index = 0; index < count; index++) begin
      clock_in(high);
      clock_in(low);
      data.push_back({high, low});
    end
    end_transfer();
  endtask

  // REGISTER WORDS
  // Register transactions of the register port: a 16-bit word address and
  // 32-bit words, most significant nibble first, two dummy cycles on a read.
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h0B;
  localparam int         READ_DUMMY    = 2;

  task automatic write_words(input logic [15:0] address, input logic [31:0] words [$]);
    logic [7:0] data [$];
    foreach (words[index])
      for (int part = 3; part >= 0; part--) data.push_back(words[index][8*part +: 8]);
    write(COMMAND_WRITE, 32'(address), data);
  endtask

  task automatic read_words(input logic [15:0] address, input int count,
                            output logic [31:0] words [$]);
    logic [7:0] data [$];
    read(COMMAND_READ, 32'(address), READ_DUMMY, 4 * count, data);
    words.delete();
    for (int index = 0; index < count; index++)
      words.push_back({data[4*index], data[4*index+1], data[4*index+2], data[4*index+3]});
  endtask

endmodule
