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

  // The EBR returns undefined data when one address is read and written in
  // the same cycle. The slot schedule never does that, so yosys is told not
  // to add its write delay and bypass multiplexer for the old data, and the
  // simulation stops if it ever happens.
  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  // Block RAM holds zeros after configuration, and the contexts rely on it.
  initial
    for (int index = 0; index < DEPTH; index++) memory[index] = '0;

  always_ff @(posedge clk)
    if (write_enable) memory[write_address] <= write_data;

  always_ff @(posedge clk)
    if (read_enable) read_data <= memory[read_address];

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (read_enable && write_enable && read_address == write_address)
      $fatal(1, "%m: address %0d read and written in one cycle", read_address);
`endif

endmodule
