// Behavioural models of the ECP5 clock primitives, for simulation and lint only.

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */

// The PLL model passes CLKI to every enabled output and raises LOCK after 16
// input edges. Frequencies and phases are not modelled, so a testbench that
// needs them drives the clocks of toe_clocks directly with TOE_SIM_CLOCKS.
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  logic       in_reset;
  logic [4:0] lock_count = '0;

  assign in_reset = RST && PLLRST_ENA == "ENABLED";

  always_ff @(posedge CLKI or posedge in_reset)
    if (in_reset)            lock_count <= '0;
    else if (!lock_count[4]) lock_count <= lock_count + 1'b1;

  assign LOCK     = lock_count[4];
  assign INTLOCK  = lock_count[4];
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKI;

  assign CLKOP  = CLKOP_ENABLE  == "ENABLED" && !in_reset ? CLKI : 1'b0;
  assign CLKOS  = CLKOS_ENABLE  == "ENABLED" && !in_reset ? CLKI : 1'b0;
  assign CLKOS2 = CLKOS2_ENABLE == "ENABLED" && !in_reset ? CLKI : 1'b0;
  assign CLKOS3 = CLKOS3_ENABLE == "ENABLED" && !in_reset ? CLKI : 1'b0;

endmodule

// STOP is taken while the clock is low, so the output never carries a runt pulse.
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  logic stopped = 1'b0;

  always_ff @(negedge ECLKI)
    stopped <= STOP;

  assign ECLKO = ECLKI && !stopped;

endmodule

// Only DIV "2.0" is modelled. RST holds the output low, and the output rises on
// the first input edge after release.
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  initial
    if (DIV != "2.0") $error("CLKDIVF model supports DIV \"2.0\" only");

  logic divided = 1'b0;

  always_ff @(posedge CLKI or posedge RST)
    if (RST) divided <= 1'b0;
    else     divided <= !divided;

  assign CDIVX = divided;

endmodule

/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
