VARIANT ?= storage
GROUP   ?= 0
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   := $(ROOT)/build/tb_engine/$(VARIANT)
CASES   := $(ROOT)/tests/cases/engine

ifeq ($(VARIANT),wan)
  DEFINES := +define+TOE_WAN
else ifeq ($(VARIANT),storage)
  DEFINES :=
else
  $(error VARIANT must be storage or wan)
endif

ENGINE_SOURCES ?= $(wildcard $(ROOT)/rtl/engine/*.sv)
COMMON_SOURCES := $(ROOT)/rtl/common/toe_pkg.sv \
                  $(filter-out $(ROOT)/rtl/common/toe_pkg.sv,$(wildcard $(ROOT)/rtl/common/*.sv))
CASE_FILES     := $(wildcard $(CASES)/*.case)

.PHONY: test build

test: build
	python3 $(ROOT)/tb/engine/run_cases.py $(VARIANT) $(BUILD) $(CASE_FILES)

build: $(BUILD)/Vtb_engine

# The binary is rebuilt whenever the source list or the options change.
SOURCE_LIST := $(BUILD)/sources.txt
SOURCE_TEXT := $(COMMON_SOURCES) $(ENGINE_SOURCES) $(DEFINES) GROUP=$(GROUP)
$(shell mkdir -p $(BUILD); echo '$(SOURCE_TEXT)' | cmp -s - $(SOURCE_LIST) \
  || echo '$(SOURCE_TEXT)' > $(SOURCE_LIST))

$(BUILD)/Vtb_engine: $(COMMON_SOURCES) $(ENGINE_SOURCES) $(ROOT)/tb/engine/tb_engine.sv $(SOURCE_LIST)
	@test -n "$(ENGINE_SOURCES)" || { echo "no engine RTL in rtl/engine"; exit 1; }
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_engine \
	  -GGROUP=$(GROUP) $(DEFINES) --Mdir $(BUILD)/obj -o $(BUILD)/Vtb_engine \
	  $(COMMON_SOURCES) $(ENGINE_SOURCES) $(ROOT)/tb/engine/tb_engine.sv > $(BUILD)/build.log 2>&1 \
	  || { tail -40 $(BUILD)/build.log; exit 1; }
