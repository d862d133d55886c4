rtl/common/toe_pkg.sv
rtl/common/sync_bits.sv
rtl/common/reset_sync.sv
rtl/common/async_fifo.sv
rtl/common/sync_fifo.sv
rtl/common/handshake_reg.sv
rtl/port/port_pkg.sv
rtl/port/rgmii_rx.sv
rtl/port/rgmii_tx.sv
rtl/port/mac_rx.sv
rtl/port/frame_parser.sv
rtl/port/port_fifo.sv
rtl/port/port_monitor.sv
rtl/port/port_event_count.sv
rtl/port/crossing_reset.sv
rtl/port/ack_scheduler.sv
rtl/port/control_queue.sv
rtl/port/ack_transmit.sv
rtl/port/port_unit.sv
rtl/top/toe_clocks.sv
rtl/top/event_mux.sv
rtl/top/toe_top.sv
