export TMPDIR := /tmp

# A planted fault names its copy of the multiplexer and a build folder of its own.
EVENTS_TB_BUILD   ?= build/tb_events
EVENTS_TB_MUX     ?= rtl/top/event_mux.sv
EVENTS_TB_SEED    ?= 1
EVENTS_TB_SOURCES := rtl/common/toe_pkg.sv $(EVENTS_TB_MUX) tb/events/tb_event_mux.sv

.PHONY: test-events

test-events: $(EVENTS_TB_BUILD)/Vtb_event_mux
	$(EVENTS_TB_BUILD)/Vtb_event_mux +seed=$(EVENTS_TB_SEED) | tee $(EVENTS_TB_BUILD)/run.log
	grep -q '^PASS' $(EVENTS_TB_BUILD)/run.log
	! grep -q '%Error' $(EVENTS_TB_BUILD)/run.log

$(EVENTS_TB_BUILD)/Vtb_event_mux: $(EVENTS_TB_SOURCES) tb/models/tb_random.svh
	mkdir -p $(EVENTS_TB_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -Itb/models \
	  --top-module tb_event_mux $(EVENTS_TB_SOURCES) --Mdir $(EVENTS_TB_BUILD)/obj \
	  -o $(abspath $(EVENTS_TB_BUILD))/Vtb_event_mux > $(EVENTS_TB_BUILD)/build.log 2>&1 || { tail -20 $(EVENTS_TB_BUILD)/build.log; exit 1; }
