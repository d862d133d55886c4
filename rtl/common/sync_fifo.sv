// Single-clock FIFO, first-word fall-through.
module sync_fifo #(
  parameter int WIDTH      = 72,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic [DEPTH_LOG2:0] level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer, read_pointer;

  assign level    = write_pointer - read_pointer;
  assign wr_ready = !rst && level != (DEPTH_LOG2 + 1)'(DEPTH);
  assign rd_valid = !rst && level != '0;
  assign rd_data  = storage[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge clk) begin
    if (wr_valid && wr_ready)
      storage[write_pointer[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (wr_valid && wr_ready) write_pointer <= write_pointer + 1'b1;
      if (rd_valid && rd_ready) read_pointer  <= read_pointer + 1'b1;
    end
  end

endmodule
