export TMPDIR := /tmp

# A planted fault names its copy of the scheduler and a build folder of its own.
SCHED_TB_BUILD   ?= build/tb_scheduler
SCHED_TB_RTL     ?= rtl/port/ack_scheduler.sv
SCHED_TB_SEEDS   ?= 1 2 3
SCHED_TB_JOBS    ?= 2
SCHED_TB_SOURCES := rtl/common/toe_pkg.sv $(SCHED_TB_RTL) tb/scheduler/tb_ack_scheduler.sv

.PHONY: test-scheduler test-scheduler-storage test-scheduler-wan test-owed test-owed-storage test-owed-wan

test-scheduler: test-scheduler-storage test-scheduler-wan test-owed

# Every seed runs even after a failure, and the target fails if any did.
test-scheduler-storage test-scheduler-wan: test-scheduler-%: $(SCHED_TB_BUILD)/%/Vtb_ack_scheduler
	@status=0; for seed in $(SCHED_TB_SEEDS); do \
	  timeout 600 $(SCHED_TB_BUILD)/$*/Vtb_ack_scheduler +seed=$$seed > $(SCHED_TB_BUILD)/$*/run_$$seed.log 2>&1; \
	  tail -n 12 $(SCHED_TB_BUILD)/$*/run_$$seed.log; \
	  if ! grep -q '^PASS' $(SCHED_TB_BUILD)/$*/run_$$seed.log || grep -q '%Error' $(SCHED_TB_BUILD)/$*/run_$$seed.log; then \
	    echo "FAIL scheduler $* seed $$seed"; status=1; fi; \
	done; exit $$status

$(SCHED_TB_BUILD)/storage/Vtb_ack_scheduler: SCHED_TB_DEFINES :=
$(SCHED_TB_BUILD)/wan/Vtb_ack_scheduler: SCHED_TB_DEFINES := +define+TOE_WAN

$(SCHED_TB_BUILD)/%/Vtb_ack_scheduler: $(SCHED_TB_SOURCES) tb/models/tb_random.svh
	mkdir -p $(SCHED_TB_BUILD)/$*
	verilator --binary --timing -j $(SCHED_TB_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -Itb/models $(SCHED_TB_DEFINES) \
	  --top-module tb_ack_scheduler $(SCHED_TB_SOURCES) --Mdir $(SCHED_TB_BUILD)/$*/obj \
	  -o $(abspath $(SCHED_TB_BUILD))/$*/Vtb_ack_scheduler > $(SCHED_TB_BUILD)/$*/build.log 2>&1 || { tail -20 $(SCHED_TB_BUILD)/$*/build.log; exit 1; }

# OWED REGISTER AND PASSES
# The group engine alone, fed the ports' displacement reports
OWED_TB_BUILD   ?= build/tb_owed
OWED_TB_SEEDS   ?= 1 2
OWED_TB_SOURCES := rtl/common/toe_pkg.sv $(filter-out rtl/common/toe_pkg.sv,$(wildcard rtl/common/*.sv)) \
                   $(wildcard rtl/engine/*.sv) tb/scheduler/tb_owed.sv

test-owed: test-owed-storage test-owed-wan

test-owed-storage test-owed-wan: test-owed-%: $(OWED_TB_BUILD)/%/Vtb_owed
	@status=0; for seed in $(OWED_TB_SEEDS); do \
	  timeout 600 $(OWED_TB_BUILD)/$*/Vtb_owed +seed=$$seed > $(OWED_TB_BUILD)/$*/run_$$seed.log 2>&1; \
	  grep -E '^(REPORTS|PASS)|%(Fatal|Error)' $(OWED_TB_BUILD)/$*/run_$$seed.log; \
	  if ! grep -q '^PASS' $(OWED_TB_BUILD)/$*/run_$$seed.log || grep -q '%Error\|%Fatal' $(OWED_TB_BUILD)/$*/run_$$seed.log; then \
	    echo "FAIL owed $* seed $$seed"; status=1; fi; \
	done; exit $$status

$(OWED_TB_BUILD)/storage/Vtb_owed: OWED_TB_DEFINES :=
$(OWED_TB_BUILD)/wan/Vtb_owed: OWED_TB_DEFINES := +define+TOE_WAN

$(OWED_TB_BUILD)/%/Vtb_owed: $(OWED_TB_SOURCES)
	mkdir -p $(OWED_TB_BUILD)/$*
	verilator --binary --timing -j $(SCHED_TB_JOBS) -Wno-fatal -Wno-lint -Wno-style $(OWED_TB_DEFINES) \
	  --top-module tb_owed $(OWED_TB_SOURCES) --Mdir $(OWED_TB_BUILD)/$*/obj \
	  -o $(abspath $(OWED_TB_BUILD))/$*/Vtb_owed > $(OWED_TB_BUILD)/$*/build.log 2>&1 || { tail -20 $(OWED_TB_BUILD)/$*/build.log; exit 1; }
