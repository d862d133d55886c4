// Fabric stand-ins for the link I/O cells, used only by the out-of-context timing run.

// nextpnr cannot place I/O logic without pins in out-of-context mode, so each
// cell becomes the register that its fabric paths end or start at.
module ODDRX2F (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  input  logic D2,
  input  logic D3,
  output logic Q
);
  logic [3:0] held;

  always_ff @(posedge SCLK) held <= {D3, D2, D1, D0};

  assign Q = ^held;
endmodule

module IDDRX2F (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0,
  output logic Q1,
  output logic Q2,
  output logic Q3
);
  logic [3:0] sampled;

  always_ff @(posedge SCLK) sampled <= {sampled[2:0], D};

  assign {Q3, Q2, Q1, Q0} = sampled;
endmodule

module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
  assign Z     = A ^ (MOVE && !DIRECTION) ^ !LOADN;
  assign CFLAG = 1'b0;
endmodule
