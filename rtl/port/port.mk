PORT_SOURCES := rtl/common/toe_pkg.sv rtl/common/sync_bits.sv rtl/common/async_fifo.sv \
  rtl/common/handshake_reg.sv rtl/port/port_pkg.sv rtl/port/rgmii_rx.sv rtl/port/rgmii_tx.sv \
  rtl/port/mac_rx.sv rtl/port/frame_parser.sv rtl/port/port_fifo.sv rtl/port/port_monitor.sv \
  rtl/port/port_event_count.sv rtl/port/crossing_reset.sv rtl/port/ack_scheduler.sv \
  rtl/port/control_queue.sv rtl/port/ack_transmit.sv rtl/port/port_unit.sv

# An I/O register cannot be packed without its pad, so the out-of-context run
# takes the DDR registers from their behavioural models as fabric flops.
PORT_IO_MODELS := tb/models/ecp5_io_sim.sv

PORT_VARIANT ?= storage
PORT_SEED    ?= 1
PORT_OUT     := build/port/ooc-$(PORT_VARIANT)

.PHONY: port-ooc port-ooc-synth

# PLACE AND ROUTE, one seed: make -f rtl/port/port.mk port-ooc PORT_SEED=2
port-ooc: $(PORT_OUT)/port_unit.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --seed $(PORT_SEED) --pre-pack rtl/port/port_ooc_clocks.py --json $< \
	  --report $(PORT_OUT)/report-seed$(PORT_SEED).json --log $(PORT_OUT)/nextpnr-seed$(PORT_SEED).log

# SYNTHESIS
port-ooc-synth: $(PORT_OUT)/port_unit.json

PORT_DEFINES := $(if $(filter wan,$(PORT_VARIANT)),-DTOE_WAN,)

$(PORT_OUT)/port_unit.json: $(PORT_SOURCES) $(PORT_IO_MODELS)
	mkdir -p $(PORT_OUT)
	TMPDIR=/tmp yosys -q -l $(PORT_OUT)/synth.log -p "read_slang $(PORT_DEFINES) $(PORT_SOURCES) $(PORT_IO_MODELS) --top port_unit; synth_ecp5 -nowidelut -top port_unit -json $@; tee -q -o $(PORT_OUT)/synth_stat.txt stat"
