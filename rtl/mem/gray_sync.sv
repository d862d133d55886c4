// Gray code brought into a clock domain and decoded to binary over two register stages.
module gray_sync #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] gray,                // from the other domain
  output logic [WIDTH-1:0] binary
);

  localparam int HIGH = WIDTH / 2;              // bits decoded in the first stage

  logic [WIDTH-1:0] synced;
  logic [WIDTH-1:HIGH] high;
  logic [HIGH-1:0]     low_gray;

  sync_bits #(.WIDTH(WIDTH)) synchronizer (.clk, .d(gray), .q(synced));

  // A decoded bit is the parity of its gray bit and all above it. The upper
  // half is decoded first and its lowest bit carries that parity down, so no
  // XOR spans more than half the code.
  always_ff @(posedge clk) begin
    if (rst) begin
      high     <= '0;
      low_gray <= '0;
      binary   <= '0;
    end else begin
      for (int i = HIGH; i < WIDTH; i++) high[i] <= ^(synced >> i);
      low_gray <= synced[HIGH-1:0];
      binary[WIDTH-1:HIGH] <= high;
      for (int i = 0; i < HIGH; i++) binary[i] <= high[HIGH] ^ (^(low_gray >> i));
    end
  end

endmodule
