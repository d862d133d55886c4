// SECDED (72,64) check of one stored word, split over two cycles by a syndrome register.
module engine_secded_decode
  import toe_pkg::*;
(
  input  logic        clk,
  input  logic [71:0] word,          // {check, data}
  output logic [63:0] data,
  output logic        single,        // one bit corrected
  output logic        double         // uncorrectable
);

  // SYNDROME
  logic [7:0]  check;
  logic [63:0] held_data;
  logic [6:0]  syndrome;
  logic        parity;

  assign check = secded_encode(word[63:0]);

  always_ff @(posedge clk) begin
    held_data <= word[63:0];
    syndrome  <= check[6:0] ^ word[70:64];
    parity    <= ^word;
  end

  // CORRECTION
  // The syndrome is decoded as two one-hot halves, so that each data bit is
  // corrected by a single three-input gate. A syndrome that names no bit
  // position (above 71) with odd parity is more than one error and is
  // reported as double.
  logic [7:0]  high;                 // syndrome[6:4] one-hot, odd parity only
  logic [15:0] low;                  // syndrome[3:0] one-hot

  always_comb begin
    for (int h = 0; h < 8; h++)  high[h] = parity && syndrome[6:4] == 3'(h);
    for (int l = 0; l < 16; l++) low[l]  = syndrome[3:0] == 4'(l);
    for (int index = 0; index < 64; index++) begin
      automatic logic [6:0] position = secded_position(index);
      data[index] = held_data[index] ^ (high[position[6:4]] && low[position[3:0]]);
    end
    single = parity && syndrome <= 7'd71;
    double = (!parity && syndrome != 7'd0) || (parity && syndrome > 7'd71);
  end

endmodule
