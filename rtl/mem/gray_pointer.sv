// Gray-coded copy of a pointer that follows its binary target one step a cycle.
module gray_pointer #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] target,
  output logic [WIDTH-1:0] gray
);

  // The target may jump by a whole entry, but the published code changes one
  // bit a cycle, so a synchronizer never sees a mixture of two values.
  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] next;

  assign next = count + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      gray  <= '0;
    end else if (count != target) begin
      count <= next;
      gray  <= next ^ (next >> 1);
    end
  end

endmodule
