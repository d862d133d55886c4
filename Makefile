VARIANT ?= storage
BUILD   := build/$(VARIANT)
SEED    ?= 1

ifeq ($(VARIANT),wan)
  DEFINES := -DTOE_WAN
  VL_DEFINES := +define+TOE_WAN
else ifeq ($(VARIANT),storage)
  DEFINES :=
  VL_DEFINES :=
else
  $(error VARIANT must be storage or wan)
endif

SOURCES := $(shell cat rtl/files.f)
export TMPDIR := /tmp

.PHONY: test lint synth pack pnr model full clean test-top-variant test-engine-storage check-pins \
        netlist-smoke test-link

include tb/engine/engine_tb.mk
include tb/top/top_tb.mk
include tb/top/coverage.mk
include tb/link/link_tb.mk
include tb/regs/regs_tb.mk
include tb/events/events_tb.mk
include tb/scheduler/scheduler_tb.mk

# One variant of the top-level testbench with the CI scenario set
test-top-variant:
	$(MAKE) -f tb/top/top_tb.mk VARIANT=$(VARIANT) test-top-build
	python3 tb/top/run.py $(VARIANT) build/tb_top/$(VARIANT) $(TOP_TB_CI)

# Host link units alone: the record FIFO, the return lanes, and the forward
# frames with the frame table
test-link: test-link-fifo test-link-lanes test-link-frames

# Fast check used by the planted faults in the engine
test-engine-storage:
	$(MAKE) -C tb/engine VARIANT=storage test

check-pins:
	python3 tools/check_pins.py constr/toe.lpf

test:
	bash tests/run_all.sh

# Lint fails on any error; the remaining -Wall warnings are counted by class
# into build/<variant>/lint.txt and listed in the known issues.
SIM_PRIMITIVES := tb/models/ecp5_prims_sim.sv tb/models/ecp5_io_sim.sv tb/models/ecp5_link_sim.sv

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal -Wno-MULTITOP rtl/lint.vlt rtl/engine/lint.vlt \
	  $(VL_DEFINES) $(SIM_PRIMITIVES) $(SOURCES) --top-module toe_top > $(BUILD)/lint.log 2>&1; \
	  status=$$?; \
	  grep -E '^%(Warning|Error)' $(BUILD)/lint.log | grep -v '^%Error: Exiting due to' \
	    | sed 's/:.*//' | sort | uniq -c | sort -rn > $(BUILD)/lint.txt; \
	  cat $(BUILD)/lint.txt; \
	  if grep -q '%Error' $(BUILD)/lint.txt || [ $$status -ne 0 ]; then echo "lint: errors"; exit 1; fi

synth: $(BUILD)/toe_top.json

$(BUILD)/toe_top.json: $(SOURCES) flow/synth.tcl
	mkdir -p $(BUILD)
	VARIANT=$(VARIANT) DEFINES="$(DEFINES)" OUT=$(BUILD) yosys -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || (tail -30 $(BUILD)/synth.log; exit 1)

pack: $(BUILD)/toe_top.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constr/toe.lpf \
	  --json $(BUILD)/toe_top.json --pack-only --log $(BUILD)/pack.log

pnr: $(BUILD)/toe_top.json
	bash flow/pnr.sh $(VARIANT) $(SEED)

model:
	$(MAKE) -f model/model.mk model

# Smoke scenario on the synthesized netlist, outside CI. The netlist takes its
# clocks from the testbench as the RTL testbench does, and the engine trace
# leaves toe_top on extra ports.
NETLIST_BUILD    := build/netlist/$(VARIANT)
NETLIST_CELL_DIR := $(shell yosys-config --datdir)/ecp5
NETLIST_CELLS    := $(NETLIST_CELL_DIR)/common_sim.vh $(NETLIST_CELL_DIR)/ccu2c_sim.vh \
                    $(NETLIST_CELL_DIR)/../simcells.v
NETLIST_MODELS   := $(SIM_PRIMITIVES) tb/models/sdram_model.sv \
                    tb/models/host_asic_model.sv tb/models/rgmii_phy_model.sv \
                    tb/models/qspi_master_model.sv
NETLIST_PKGS     := rtl/common/toe_pkg.sv rtl/port/port_pkg.sv rtl/mem/mem_pkg.sv rtl/link/link_pkg.sv

$(NETLIST_BUILD)/toe_top_netlist.v: $(SOURCES) flow/netlist.tcl
	mkdir -p $(NETLIST_BUILD)
	OUT=$(NETLIST_BUILD) DEFINES="$(DEFINES) -DTOE_SIM_CLOCKS" yosys -c flow/netlist.tcl \
	  > $(NETLIST_BUILD)/synth.log 2>&1 || (tail -30 $(NETLIST_BUILD)/synth.log; exit 1)

# The cell models are the files that the yosys cells_sim.v includes, read in
# place without cells_sim.v itself, whose DP16KD is only a black box. The
# yosys gate library supplies the tristate buffers of the inout pins. The
# project's netlist models come first, since the first definition of a
# module is the one Verilator keeps.
$(NETLIST_BUILD)/Vtb_top: $(NETLIST_BUILD)/toe_top_netlist.v tb/models/ecp5_netlist_sim.sv \
                          $(NETLIST_MODELS) tb/top/tb_top.sv
	verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --timescale 1ps/1ps \
	  +define+TOE_SIM_CLOCKS +define+TOE_NETLIST $(VL_DEFINES) -I$(NETLIST_CELL_DIR) \
	  --top-module tb_top \
	  --Mdir $(NETLIST_BUILD)/obj -o $(abspath $(NETLIST_BUILD))/Vtb_top \
	  $(NETLIST_PKGS) tb/models/ecp5_netlist_sim.sv $(NETLIST_CELLS) $(NETLIST_MODELS) \
	  $(NETLIST_BUILD)/toe_top_netlist.v \
	  tb/top/tb_top.sv > $(NETLIST_BUILD)/build.log 2>&1 || { tail -40 $(NETLIST_BUILD)/build.log; exit 1; }

netlist-smoke: $(NETLIST_BUILD)/Vtb_top
	TOP_TB_JOBS=1 TOP_TB_WALL_LIMIT=7200 python3 tb/top/run.py $(VARIANT) $(NETLIST_BUILD) smoke

full:
	bash flow/full.sh

clean:
	rm -rf build/storage build/wan
