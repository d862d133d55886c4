// Word formats, training patterns and CRC of the host link.
package link_pkg;

  // FORWARD WORDS
  // One 72-bit word a host_clk cycle, control byte in bits 71:64.
  localparam logic [7:0] FWD_ACK  = 8'h3C;
  localparam logic [7:0] FWD_HEAD = 8'h5A;
  localparam logic [7:0] FWD_TAIL = 8'hC3;
  localparam logic [4:0] FWD_BODY = 5'b10100;   // low bits: abort, last, first

  localparam int FRAME_BODY_MAX = 62;           // body words a frame
  localparam int FRAME_TABLE    = 64;           // unacknowledged frames
  localparam int REPLAY_WORDS   = 1024;
  localparam int REPLAY_AW      = 10;

  // Each lane carries nibble i of the pattern in word i of a 16-word block.
  localparam logic [63:0] FWD_TRAIN_SEARCH = 64'hB4D6_6A3A_4746_9A4D;
  localparam logic [63:0] FWD_TRAIN_LOCKED = 64'h9638_92A7_6646_5D28;

  // RETURN WORDS
  // 48 bits every fourth host_clk cycle, lane k in bits 16k+15:16k.
  localparam logic [7:0] RET_ACK  = 8'h3C;
  localparam logic [7:0] RET_HEAD = 8'h5A;
  localparam logic [7:0] RET_DATA = 8'h96;
  localparam logic [7:0] RET_TAIL = 8'hC3;

  localparam logic [2:0] RET_TYPE_CREDIT  = 3'd1;
  localparam logic [2:0] RET_TYPE_CONTROL = 3'd2;
  localparam int RET_FRAME_DATA_MAX = 21;       // data words a return frame
  localparam int CONTROL_BYTES_MAX  = 98;

  localparam logic [15:0] RET_TRAIN_SEARCH = 16'h64DB;
  localparam logic [15:0] RET_TRAIN_LOCKED = 16'h4CB5;

  // CRC
  // CRC-32 of IEEE 802.3 (reflected, preset to ones, result inverted), taken
  // over a word from bit 0 upward.
  localparam logic [31:0] CRC_PRESET = 32'hFFFF_FFFF;

  function automatic logic [31:0] crc_word72(input logic [31:0] crc, input logic [71:0] word);
    logic [31:0] state;
    state = crc;
    for (int index = 0; index < 72; index++)
      state = (state[0] ^ word[index]) ? (state >> 1) ^ 32'hEDB8_8320 : state >> 1;
    return state;
  endfunction

  function automatic logic [31:0] crc_word48(input logic [31:0] crc, input logic [47:0] word);
    logic [31:0] state;
    state = crc;
    for (int index = 0; index < 48; index++)
      state = (state[0] ^ word[index]) ? (state >> 1) ^ 32'hEDB8_8320 : state >> 1;
    return state;
  endfunction

  // The CRC is linear in the old value and the word, so each result bit is
  // the parity of a fixed set of input bits. The flat form keeps the XOR
  // trees balanced, which the bit-serial loop does not.
  typedef logic [31:0][103:0] crc72_rows_t;
  typedef logic [31:0][79:0]  crc48_rows_t;

  function automatic crc72_rows_t crc72_rows();
    crc72_rows_t rows;
    for (int index = 0; index < 104; index++) begin
      logic [103:0] unit;
      logic [31:0]  column;
      unit   = 104'(1) << index;
      column = crc_word72(unit[103:72], unit[71:0]);
      for (int j = 0; j < 32; j++) rows[j][index] = column[j];
    end
    return rows;
  endfunction

  function automatic crc48_rows_t crc48_rows();
    crc48_rows_t rows;
    for (int index = 0; index < 80; index++) begin
      logic [79:0] unit;
      logic [31:0] column;
      unit   = 80'(1) << index;
      column = crc_word48(unit[79:48], unit[47:0]);
      for (int j = 0; j < 32; j++) rows[j][index] = column[j];
    end
    return rows;
  endfunction

  localparam crc72_rows_t CRC72_ROWS = crc72_rows();
  localparam crc48_rows_t CRC48_ROWS = crc48_rows();

  function automatic logic [31:0] crc72(input logic [31:0] crc, input logic [71:0] word);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) result[j] = ^({crc, word} & CRC72_ROWS[j]);
    return result;
  endfunction

  function automatic logic [31:0] crc48(input logic [31:0] crc, input logic [47:0] word);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) result[j] = ^({crc, word} & CRC48_ROWS[j]);
    return result;
  endfunction

  // A return ACK word carries the low half of the CRC of itself with the
  // check field zero.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] ret_ack_check(input logic [47:0] word);
    logic [31:0] crc;
    crc = ~crc48(CRC_PRESET, {word[47:16], 16'h0});
    return crc[15:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // SEQUENCE NUMBERS
  // Frame sequence numbers count modulo 2^16 in both directions.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic seq16_before(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return difference[15];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
