// Two-entry register stage whose outputs and ready all come from flops.
module skid_reg #(
  parameter int WIDTH = 67
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  assign in_ready = !spare_valid;

  // The spare register follows the input whenever it is empty, so its load
  // enable is a single flop.
  always_ff @(posedge clk) begin
    if (!spare_valid) spare_data <= in_data;
    if (!out_valid || out_ready) out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid   <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

endmodule
