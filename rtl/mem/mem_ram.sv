// Dual-clock block RAM of 512 x 72 bits, read with or without the EBR output register.
module mem_ram #(
  parameter bit OUTPUT_REGISTER = 1'b1
) (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [71:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [71:0] read_data        // after the second read_clk edge from read_enable,
                                       // the first without the output register
);

`ifdef SYNTHESIS
  // Yosys infers block RAM without the output register, and the data then
  // leaves the EBR 4.3 ns after the clock. Two 512 x 36 EBRs are placed here
  // with the register, which brings that to 0.7 ns. Without the register they
  // still save the LUT multiplexers that yosys puts behind an inferred
  // 512 x 72 RAM.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [35:0] data_in, data_out;

    assign data_in = write_data[36*half +: 36];
    assign read_data[36*half +: 36] = data_out;

    PDPW16KD #(
      .DATA_WIDTH_W(36), .DATA_WIDTH_R(36),
      .REGMODE(OUTPUT_REGISTER ? "OUTREG" : "NOREG"), .RESETMODE("SYNC"),
      .CSDECODE_W("0b000"), .CSDECODE_R("0b000"), .GSR("DISABLED")
    ) ram (
      .CLKW(write_clk), .CEW(write_enable), .CSW0(1'b0), .CSW1(1'b0), .CSW2(1'b0),
      .BE0(1'b1), .BE1(1'b1), .BE2(1'b1), .BE3(1'b1),
      .ADW0(write_address[0]), .ADW1(write_address[1]), .ADW2(write_address[2]),
        .ADW3(write_address[3]), .ADW4(write_address[4]), .ADW5(write_address[5]),
        .ADW6(write_address[6]), .ADW7(write_address[7]), .ADW8(write_address[8]),
      .DI0(data_in[0]), .DI1(data_in[1]), .DI2(data_in[2]), .DI3(data_in[3]),
        .DI4(data_in[4]), .DI5(data_in[5]), .DI6(data_in[6]), .DI7(data_in[7]),
        .DI8(data_in[8]), .DI9(data_in[9]), .DI10(data_in[10]), .DI11(data_in[11]),
        .DI12(data_in[12]), .DI13(data_in[13]), .DI14(data_in[14]), .DI15(data_in[15]),
        .DI16(data_in[16]), .DI17(data_in[17]), .DI18(data_in[18]), .DI19(data_in[19]),
        .DI20(data_in[20]), .DI21(data_in[21]), .DI22(data_in[22]), .DI23(data_in[23]),
        .DI24(data_in[24]), .DI25(data_in[25]), .DI26(data_in[26]), .DI27(data_in[27]),
        .DI28(data_in[28]), .DI29(data_in[29]), .DI30(data_in[30]), .DI31(data_in[31]),
        .DI32(data_in[32]), .DI33(data_in[33]), .DI34(data_in[34]), .DI35(data_in[35]),
      .CLKR(read_clk), .CER(read_enable), .OCER(1'b1), .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0),
      .RST(1'b0), .ADR0(1'b0), .ADR1(1'b0), .ADR2(1'b0), .ADR3(1'b0), .ADR4(1'b0),
      .ADR5(read_address[0]), .ADR6(read_address[1]), .ADR7(read_address[2]),
        .ADR8(read_address[3]), .ADR9(read_address[4]), .ADR10(read_address[5]),
        .ADR11(read_address[6]), .ADR12(read_address[7]), .ADR13(read_address[8]),
      .DO0(data_out[0]), .DO1(data_out[1]), .DO2(data_out[2]), .DO3(data_out[3]),
        .DO4(data_out[4]), .DO5(data_out[5]), .DO6(data_out[6]), .DO7(data_out[7]),
        .DO8(data_out[8]), .DO9(data_out[9]), .DO10(data_out[10]), .DO11(data_out[11]),
        .DO12(data_out[12]), .DO13(data_out[13]), .DO14(data_out[14]), .DO15(data_out[15]),
        .DO16(data_out[16]), .DO17(data_out[17]), .DO18(data_out[18]), .DO19(data_out[19]),
        .DO20(data_out[20]), .DO21(data_out[21]), .DO22(data_out[22]), .DO23(data_out[23]),
        .DO24(data_out[24]), .DO25(data_out[25]), .DO26(data_out[26]), .DO27(data_out[27]),
        .DO28(data_out[28]), .DO29(data_out[29]), .DO30(data_out[30]), .DO31(data_out[31]),
        .DO32(data_out[32]), .DO33(data_out[33]), .DO34(data_out[34]), .DO35(data_out[35])
    );
  end
`else
  logic [71:0] memory [512];
  logic [71:0] latched;

  always_ff @(posedge write_clk)
    if (write_enable) memory[write_address] <= write_data;

  always_ff @(posedge read_clk)
    if (read_enable) latched <= memory[read_address];

  if (OUTPUT_REGISTER) begin : g_output_register
    always_ff @(posedge read_clk) read_data <= latched;
  end else begin : g_latch
    assign read_data = latched;
  end
`endif

endmodule
