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
        netlist-smoke four-state four-state-strict four-state-plant test-link crossing-structure

include tb/engine/engine_tb.mk
include tb/top/top_tb.mk
include tb/top/coverage.mk
include tb/link/link_tb.mk
include tb/regs/regs_tb.mk
include tb/events/events_tb.mk
include tb/scheduler/scheduler_tb.mk
include tb/ack/ack_tb.mk
include tb/port/port_tb.mk

# One variant of the top-level testbench with the CI scenario set
test-top-variant:
	$(MAKE) -f tb/top/top_tb.mk VARIANT=$(VARIANT) test-top-build
	python3 tb/top/run.py $(VARIANT) build/tb_top/$(VARIANT) $(TOP_TB_CI)

# Host link units alone: the record FIFO, the return lanes, and the forward
# frames with the frame table
test-link: test-link-fifo test-link-lanes test-link-frames

# Fast check used by the planted faults in the engine: the cases without the
# reset testbench, which CI runs in its engine steps
test-engine-storage:
	$(MAKE) -C tb/engine VARIANT=storage test-cases

check-pins:
	python3 tools/check_pins.py constr/toe.lpf

# Structural check of every clock crossing in the mapped netlist, outside CI
crossing-structure: $(BUILD)/toe_top.json
	python3 tools/crossing_structure.py --detail $(BUILD)/toe_top.json > $(BUILD)/crossing_structure.txt; \
	  status=$$?; grep -v '^  ' $(BUILD)/crossing_structure.txt; exit $$status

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
NETLIST_JOBS     ?= 6
NETLIST_CELL_DIR := $(shell yosys-config --datdir)/ecp5
NETLIST_MODELS   := $(SIM_PRIMITIVES) tb/models/sdram_model.sv \
                    tb/models/host_asic_model.sv tb/models/rgmii_phy_model.sv \
                    tb/models/qspi_master_model.sv
NETLIST_PKGS     := rtl/common/toe_pkg.sv rtl/port/port_pkg.sv rtl/mem/mem_pkg.sv rtl/link/link_pkg.sv

$(NETLIST_BUILD)/toe_top_logic.v: $(SOURCES) flow/netlist.tcl flow/netlist_cells.v
	mkdir -p $(NETLIST_BUILD)
	OUT=$(NETLIST_BUILD) DEFINES="$(DEFINES) -DTOE_SIM_CLOCKS" TRACE_PORTS=1 LOGIC_NETLIST=1 \
	  yosys -c flow/netlist.tcl > $(NETLIST_BUILD)/synth.log 2>&1 \
	  || (tail -30 $(NETLIST_BUILD)/synth.log; exit 1)

# The netlist has every cell but the block RAMs and the DDR cells rewritten
# as logic, so the project's block RAM models are the only cell models read.
# The C++ is compiled file by file at -O1, because -Os takes over 40 minutes
# on the largest group of files.
$(NETLIST_BUILD)/Vtb_top: $(NETLIST_BUILD)/toe_top_logic.v tb/models/ecp5_netlist_sim.sv \
                          $(NETLIST_MODELS) tb/top/tb_top.sv
	verilator --binary --timing -j $(NETLIST_JOBS) --output-groups 0 -MAKEFLAGS OPT_FAST=-O1 \
	  -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ps/1ps \
	  +define+TOE_SIM_CLOCKS +define+TOE_NETLIST $(VL_DEFINES) --top-module tb_top \
	  --Mdir $(NETLIST_BUILD)/obj -o $(abspath $(NETLIST_BUILD))/Vtb_top \
	  $(NETLIST_PKGS) tb/models/ecp5_netlist_sim.sv $(NETLIST_MODELS) \
	  $(NETLIST_BUILD)/toe_top_logic.v \
	  tb/top/tb_top.sv > $(NETLIST_BUILD)/build.log 2>&1 || { tail -40 $(NETLIST_BUILD)/build.log; exit 1; }

netlist-smoke: $(NETLIST_BUILD)/Vtb_top
	TOP_TB_JOBS=1 TOP_TB_WALL_LIMIT=7200 python3 tb/top/run.py $(VARIANT) $(NETLIST_BUILD) smoke

# Four-state run of the mapped netlist in Icarus, outside CI, with register
# accesses and frames on port 0 after reset. The netlist has no trace ports.
# The cells are the yosys models and the project's block RAM models, except
# TRELLIS_FF (see tb/four_state/ecp5_ff_sim.v), which is first compared with
# the yosys one. FOUR_STATE_ARGS passes plusargs
# (+float=NAME, +run_ps=N), FOUR_STATE_NETLIST another netlist and
# FOUR_STATE_DEFINES the defines of the testbench and models.
FOUR_STATE_BUILD   := build/four_state/$(VARIANT)
FOUR_STATE_NETLIST ?= $(FOUR_STATE_BUILD)/toe_top_netlist.v
FOUR_STATE_ARGS    ?=
FOUR_STATE_DEFINES ?=
FOUR_STATE_CELLS   := $(FOUR_STATE_BUILD)/common_sim.vh $(NETLIST_CELL_DIR)/ccu2c_sim.vh \
                      $(NETLIST_CELL_DIR)/../simcells.v tb/four_state/ecp5_ff_sim.v

$(FOUR_STATE_BUILD)/toe_top_netlist.v: $(SOURCES) flow/netlist.tcl
	mkdir -p $(FOUR_STATE_BUILD)
	OUT=$(FOUR_STATE_BUILD) DEFINES="$(DEFINES) -DTOE_SIM_CLOCKS" TRACE_PORTS=0 LOGIC_NETLIST=0 \
	  yosys -c flow/netlist.tcl > $(FOUR_STATE_BUILD)/synth.log 2>&1 \
	  || (tail -30 $(FOUR_STATE_BUILD)/synth.log; exit 1)

$(FOUR_STATE_BUILD)/common_sim.vh: $(NETLIST_CELL_DIR)/common_sim.vh
	mkdir -p $(FOUR_STATE_BUILD)
	awk '/^module TRELLIS_FF\(/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' $< > $@
	awk '/^module TRELLIS_FF\(/ {keep = 1} keep {print} keep && /^endmodule/ {keep = 0}' $< \
	  | sed 's/^module TRELLIS_FF(/module TRELLIS_FF_YOSYS(/' > $(FOUR_STATE_BUILD)/trellis_ff_yosys.v
	test -s $(FOUR_STATE_BUILD)/trellis_ff_yosys.v && ! grep -q '^module TRELLIS_FF(' $@

four-state: $(FOUR_STATE_NETLIST) $(FOUR_STATE_BUILD)/common_sim.vh tb/four_state/tb_four_state.sv \
            tb/four_state/tb_ff_model.v tb/models/ecp5_netlist_sim.sv $(SIM_PRIMITIVES)
	iverilog -g2012 $(FOUR_STATE_DEFINES) -s tb_ff_model -o $(FOUR_STATE_BUILD)/tb_ff_model.vvp \
	  tb/four_state/tb_ff_model.v tb/four_state/ecp5_ff_sim.v $(FOUR_STATE_BUILD)/trellis_ff_yosys.v
	vvp -n $(FOUR_STATE_BUILD)/tb_ff_model.vvp | tee $(FOUR_STATE_BUILD)/ff_model.log
	grep -q '^ff_model: PASS' $(FOUR_STATE_BUILD)/ff_model.log
	iverilog -g2012 $(DEFINES) $(FOUR_STATE_DEFINES) -s tb_four_state -I$(NETLIST_CELL_DIR) \
	  -o $(FOUR_STATE_BUILD)/tb_four_state.vvp tb/four_state/tb_four_state.sv \
	  tb/models/ecp5_netlist_sim.sv $(SIM_PRIMITIVES) $(FOUR_STATE_CELLS) $(FOUR_STATE_NETLIST) \
	  > $(FOUR_STATE_BUILD)/build.log 2>&1 \
	  || { tail -40 $(FOUR_STATE_BUILD)/build.log; exit 1; }
	timeout 5400 vvp -n $(FOUR_STATE_BUILD)/tb_four_state.vvp $(FOUR_STATE_ARGS) \
	  > $(FOUR_STATE_BUILD)/sim.log 2>&1; echo "vvp exit $$?" >> $(FOUR_STATE_BUILD)/sim.log
	grep '^four_state:\|^vvp exit' $(FOUR_STATE_BUILD)/sim.log | head -60
	grep -q '^four_state: PASS' $(FOUR_STATE_BUILD)/sim.log && grep -q '^vvp exit 0$$' $(FOUR_STATE_BUILD)/sim.log

# The same run with the strict flop model, in a folder of its own.
four-state-strict: $(FOUR_STATE_BUILD)/toe_top_netlist.v
	$(MAKE) four-state FOUR_STATE_BUILD=$(FOUR_STATE_BUILD)/strict FOUR_STATE_NETLIST=$< \
	  FOUR_STATE_DEFINES=-DFOUR_STATE_STRICT

# The same run on a copy of the netlist whose power-on reset flop starts
# unknown (a preload flop loading x). It passes only if the run fails on an
# unknown pin.
FOUR_STATE_PLANT := $(FOUR_STATE_BUILD)/plant

four-state-plant: $(FOUR_STATE_BUILD)/toe_top_netlist.v
	mkdir -p $(FOUR_STATE_PLANT)
	awk '/^  \) \\clocks\.power_on_rst_TRELLIS_FF_Q  \($$/ \
	  { print "    , .LSRMODE(\"PRLD\")"; print; print "    .M(1'"'"'bx),"; next } { print }' \
	  $< > $(FOUR_STATE_PLANT)/toe_top_planted.v
	test $$(grep -c 'LSRMODE("PRLD")' $(FOUR_STATE_PLANT)/toe_top_planted.v) -eq 1
	! $(MAKE) four-state FOUR_STATE_BUILD=$(FOUR_STATE_PLANT) \
	  FOUR_STATE_NETLIST=$(FOUR_STATE_PLANT)/toe_top_planted.v FOUR_STATE_ARGS=+run_ps=3000000
	grep -q '^four_state: FAIL .* is [xz] at ' $(FOUR_STATE_PLANT)/sim.log

full:
	bash flow/full.sh

clean:
	rm -rf build/storage build/wan
