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

.PHONY: test lint synth pack pnr model full clean test-top-variant test-engine-storage check-pins

include tb/engine/engine_tb.mk
include tb/top/top_tb.mk
include tb/top/coverage.mk
include tb/link/link_tb.mk

# One variant of the top-level testbench with the CI scenario set
test-top-variant:
	$(MAKE) -f tb/top/top_tb.mk VARIANT=$(VARIANT) test-top-build
	python3 tb/top/run.py $(VARIANT) build/tb_top/$(VARIANT) $(TOP_TB_CI)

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

full:
	bash flow/full.sh

clean:
	rm -rf build/storage build/wan
