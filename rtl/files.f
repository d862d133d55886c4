rtl/common/toe_pkg.sv
rtl/common/sync_bits.sv
rtl/common/reset_sync.sv
rtl/common/async_fifo.sv
rtl/common/sync_fifo.sv
rtl/common/handshake_reg.sv
rtl/top/toe_clocks.sv
rtl/top/event_mux.sv
rtl/top/toe_top.sv
