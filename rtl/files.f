rtl/common/toe_pkg.sv
rtl/common/sync_bits.sv
rtl/common/async_fifo.sv
rtl/common/sync_fifo.sv
rtl/common/handshake_reg.sv
