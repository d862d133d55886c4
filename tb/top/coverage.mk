# Line coverage of the top-level testbench, outside CI; included from the top Makefile.
COVERAGE_BUILD  := $(TOP_TB_ROOT)/build/tb_cov/$(VARIANT)
COVERAGE_JOBS   ?= 4

.PHONY: coverage coverage-build

coverage-build: $(COVERAGE_BUILD)/Vtb_top

$(COVERAGE_BUILD)/Vtb_top: $(TOP_TB_SOURCES)
	mkdir -p $(COVERAGE_BUILD)
	verilator --binary --timing --coverage-line -j $(COVERAGE_JOBS) -O2 -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ps/1ps \
	  +define+TOE_SIM_CLOCKS $(TOP_TB_DEFINES) --top-module tb_top \
	  --Mdir $(COVERAGE_BUILD)/obj -o $(COVERAGE_BUILD)/Vtb_top $(TOP_TB_SOURCES) \
	  > $(COVERAGE_BUILD)/build.log 2>&1 || { tail -40 $(COVERAGE_BUILD)/build.log; exit 1; }

# Each scenario writes coverage.dat into its own run folder. A failing scenario
# still has its data merged, and the target fails at the end. The merged file
# lists its sources by path, so tb_top.sv comes last, and a file cut between
# two lines loses it and fails the report.
COVERAGE_SCENARIOS ?= $(TOP_TB_CI)

coverage: $(COVERAGE_BUILD)/Vtb_top
	status=0; \
	rm -f $(addprefix $(COVERAGE_BUILD)/,$(addsuffix /coverage.dat,$(COVERAGE_SCENARIOS))) \
	  $(COVERAGE_BUILD)/coverage.dat; \
	TOP_TB_JOBS=$(COVERAGE_JOBS) python3 $(TOP_TB_ROOT)/tb/top/run.py $(VARIANT) $(COVERAGE_BUILD) \
	  $(COVERAGE_SCENARIOS) || status=1; \
	verilator_coverage --write $(COVERAGE_BUILD)/coverage.dat \
	  $(addprefix $(COVERAGE_BUILD)/,$(addsuffix /coverage.dat,$(COVERAGE_SCENARIOS))) || status=1; \
	python3 $(TOP_TB_ROOT)/tools/coverage_report.py $(COVERAGE_BUILD)/coverage.dat --target 90 \
	  --rtl $(TOP_TB_RTL_DIR) --output $(COVERAGE_BUILD)/coverage.md --missed 5 \
	  --sources $(TOP_TB_RTL) $(TOP_TB_ROOT)/tb/top/tb_top.sv || status=1; \
	exit $$status
