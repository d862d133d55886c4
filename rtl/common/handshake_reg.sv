// Wide register carried between clocks by a toggle handshake.
module handshake_reg #(
  parameter int WIDTH = 64
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  input  logic             dst_ready,
  output logic [WIDTH-1:0] dst_data
);

  // SOURCE SIDE
  // held stays stable from the request toggle until the acknowledge returns,
  // so the destination samples it without a synchronizer.
  logic [WIDTH-1:0] held;
  logic request_toggle, acknowledge_at_source;
  logic request_at_destination, acknowledge_toggle;

  sync_bits acknowledge_sync (.clk(src_clk), .d(acknowledge_toggle), .q(acknowledge_at_source));

  assign src_ready = !src_rst && request_toggle == acknowledge_at_source;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) begin
      request_toggle <= 1'b0;
    end else if (src_valid && src_ready) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) held <= src_data;
  end

  // DESTINATION SIDE

  sync_bits request_sync (.clk(dst_clk), .d(request_toggle), .q(request_at_destination));

  assign dst_valid = !dst_rst && request_at_destination != acknowledge_toggle;
  assign dst_data  = held;

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      acknowledge_toggle <= 1'b0;
    end else if (dst_valid && dst_ready) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

endmodule
