// Register bus stand-in with the reset values and no QSPI slave, used only while rtl/regs has no register bus.
module reg_bus import toe_pkg::*; (
  input  logic                clk,
  input  logic                rst,
  input  logic                qspi_sck,
  input  logic                qspi_cs_n,
  input  logic [3:0]          qspi_io_in,
  output logic [3:0]          qspi_io_out,
  output logic [3:0]          qspi_io_oe,
  output logic [1:0]          event_valid,
  input  logic [1:0]          event_ready,
  output event_t              event_out [2],
  input  logic [1:0]          read_valid,
  input  context_t            read_context [2],
  input  interval_t [NIV-1:0] read_intervals [2],
  output logic [47:0]         local_mac [PORTS],
  output logic [4:0]          soft_reset,
  output logic [PORTS-1:0]    rx_soft_reset,
  input  logic [PORTS-1:0]    port_up,
  input  logic [31:0]         rx_frames [PORTS],
  input  logic [31:0]         rx_dropped [PORTS],
  input  logic [31:0]         rx_bad_fcs [PORTS],
  input  logic [31:0]         rx_bad_sum [PORTS],
  input  logic [31:0]         tx_acks [PORTS],
  input  logic [15:0]         ecc_corrected [2],
  input  logic [15:0]         ecc_failed [2],
  input  logic                link_up,
  input  logic [15:0]         retrain_count,
  input  logic [11:0]         write_level,
  input  logic [11:0]         read_level
);

  assign qspi_io_out = '0;
  assign qspi_io_oe  = '0;

  // TESTBENCH ACCESS
  // The testbench calls these tasks where the register bus would act on a
  // QSPI write.
  initial begin
    event_valid   = '0;
    event_out[0]  = '0;
    event_out[1]  = '0;
    soft_reset    = '0;
    rx_soft_reset = '0;
  end

  task automatic send_event(input int group, input event_t value);
    @(negedge clk);
    event_out[group]   = value;
    event_valid[group] = 1'b1;
    do @(posedge clk); while (!(event_ready[group] && !rst));
    @(negedge clk);
    event_valid[group] = 1'b0;
  endtask

  task automatic set_soft_reset(input int domain, input logic value);
    soft_reset[domain] = value;
  endtask

  task automatic set_rx_soft_reset(input int port, input logic value);
    rx_soft_reset[port] = value;
  endtask

  for (genvar port = 0; port < PORTS; port++) begin : g_mac
    assign local_mac[port] = 48'h0200_0A00_0000 | 48'(port);
  end

endmodule
