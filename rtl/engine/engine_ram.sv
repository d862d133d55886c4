// Simple dual-port RAM with a registered read, written so that yosys maps it to block RAM.
module engine_ram #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  // Block RAM holds zeros after configuration, and the contexts rely on it.
  initial
    for (int index = 0; index < DEPTH; index++) memory[index] = '0;

  always_ff @(posedge clk)
    if (write_enable) memory[write_address] <= write_data;

  always_ff @(posedge clk)
    if (read_enable) read_data <= memory[read_address];

endmodule
