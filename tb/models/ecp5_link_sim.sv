// Behavioural models of the ECP5 DDR and delay cells used by the host link.
`timescale 1ps / 1ps

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

// The word boundary is the rising ECLK that raises SCLK. With the CLKDIVF
// model SCLK rises in the same time step, after the ECLK processes have run.

// D0 to D3 are taken at the rising SCLK and leave one SCLK period later, D0
// first, on both edges of ECLK. A word starts at the rising ECLK that raises
// SCLK.
module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  input  logic D2,
  input  logic D3,
  output logic Q
);
  logic [3:0] held = '0;
  logic [3:0] word = '0;
  logic       second_half = 1'b0;

  initial Q = 1'b0;

  always @(posedge SCLK) held <= {D3, D2, D1, D0};

  always @(posedge ECLK) begin
    if (RST) begin
      word = '0;
      Q   <= 1'b0;
    end else if (!SCLK) begin
      word = held;
      second_half = 1'b0;
      Q <= word[0];
    end else begin
      second_half = 1'b1;
      Q <= word[2];
    end
  end

  always @(negedge ECLK) begin
    if (!RST) Q <= second_half ? word[3] : word[1];
  end
endmodule

// D is sampled on both edges of ECLK. The four bits of one SCLK period are
// presented on Q0 (earliest) to Q3 half an ECLK period after the next rising
// SCLK, so a fabric register on SCLK takes them one edge later.
module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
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
  logic [3:0] sampled = '0;
  logic [3:0] complete = '0;
  logic [1:0] count = '0;

  initial {Q3, Q2, Q1, Q0} = '0;

  always @(posedge ECLK) begin
    if (!SCLK) begin
      complete = sampled;
      count    = 2'd0;
    end
    sampled[count] = D;
    count = count + 1'b1;
  end

  always @(negedge ECLK) begin
    if (count == 2'd1) {Q3, Q2, Q1, Q0} <= RST ? 4'h0 : complete;
    sampled[count] = D;
    count = count + 1'b1;
  end
endmodule

// A delay line of 128 steps. LOADN low loads DEL_VALUE, a rising MOVE steps
// up when DIRECTION is low and down when it is high, and CFLAG marks either
// end. The step is an assumed figure.
module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0,
  parameter int    STEP_PS   = 25
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
  int tap = DEL_VALUE;

  initial Z = 1'b0;

  always @(negedge LOADN) tap = DEL_VALUE;

  always @(posedge MOVE) begin
    if (LOADN) begin
      if (!DIRECTION && tap < 127) tap = tap + 1;
      else if (DIRECTION && tap > 0) tap = tap - 1;
    end
  end

  assign CFLAG = tap == 0 || tap == 127;

  always @(A) Z <= #(tap * STEP_PS) A;
endmodule

/* verilator lint_on ZERODLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
