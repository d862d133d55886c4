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

.PHONY: test build test-cases test-reset build-reset

# The reset testbench runs even when a case fails, so that both results show.
test:
	@status=0; \
	$(MAKE) --no-print-directory test-cases || status=1; \
	$(MAKE) --no-print-directory test-reset || status=1; \
	exit $$status

test-cases: build
	python3 $(ROOT)/tb/engine/run_cases.py $(VARIANT) $(BUILD) $(CASE_FILES)

build: $(BUILD)/Vtb_engine

build-reset: $(BUILD)/Vtb_engine_reset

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

# ENG_CLK RESETS IN MID-REQUEST
# One trial a reset, at each cycle of three slots from a grant, 20 and 3 cycles
# long, first with strictly alternating requests around it and then with
# installs and removes in flight. RESET_ARGS passes plusargs (+offsets=N,
# +seed=N, +verbose).
RESET_ARGS ?=

test-reset: $(BUILD)/Vtb_engine_reset
	@$(BUILD)/Vtb_engine_reset $(RESET_ARGS) > $(BUILD)/reset.log 2>&1; status=$$?; \
	  grep -E '^(strict|mixed) .*: FAIL|^tb_engine_reset: [^c]' $(BUILD)/reset.log; \
	  grep -q '^tb_engine_reset: PASS' $(BUILD)/reset.log && [ $$status -eq 0 ] \
	  || { echo "engine reset testbench failed, log in $(BUILD)/reset.log"; exit 1; }

$(BUILD)/Vtb_engine_reset: $(COMMON_SOURCES) $(ENGINE_SOURCES) \
                           $(ROOT)/tb/engine/tb_engine_reset.sv $(SOURCE_LIST)
	@test -n "$(ENGINE_SOURCES)" || { echo "no engine RTL in rtl/engine"; exit 1; }
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_engine_reset \
	  -GGROUP=$(GROUP) $(DEFINES) --Mdir $(BUILD)/obj_reset -o $(BUILD)/Vtb_engine_reset \
	  $(COMMON_SOURCES) $(ENGINE_SOURCES) $(ROOT)/tb/engine/tb_engine_reset.sv \
	  > $(BUILD)/build_reset.log 2>&1 || { tail -40 $(BUILD)/build_reset.log; exit 1; }
