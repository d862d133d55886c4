// CRC and gray-code functions shared by the port blocks.
package port_pkg;

  // CRC-32 of 802.3, reflected, one byte a step. The register is preset to
  // all ones and inverted when sent; after a frame and its own FCS it holds
  // CRC_RESIDUE.
  localparam logic [31:0] CRC_PRESET  = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
    return next;
  endfunction

  // GRAY CODE
  // Sixteen bits wide, and used on narrower counters zero-extended, since
  // leading zeros leave the lower bits of either conversion unchanged.
  function automatic logic [15:0] to_gray(input logic [15:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Each bit is its own reduction of the bits above it, so synthesis builds
  // a tree per bit rather than one chain through every bit.
  function automatic logic [15:0] from_gray(input logic [15:0] gray);
    logic [15:0] binary;
    for (int index = 0; index < 16; index++)
      binary[index] = ^(gray >> index);
    return binary;
  endfunction

endpackage
