# Top-level testbench, both variants; included from the top Makefile.
TOP_TB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
VARIANT     ?= storage
SCENARIO    ?= smoke
TOP_TB_JOBS ?= 3
TOP_TB_CI   := smoke out_of_order bad_frames stall_retrain reset_tx reset_sdram reset_eng \
               reset_host reset_host_l reset_rx drift latency_one latency_two latency_three \
               hole_fill_held_writes credit_corrupted drain_delivered fin_payload remove_reuse \
               control_frames ack_sum_carry release_almost_full drain_tail latency_one_event \
               latency_two_event arbiter_load arbiter_turns fin_partial peer_drops host_fin \
               ack_displaced hash_check hash_reset reset_eng_reinstall latency_behind_full \
               latency_behind_full_busy reset_host_drain reset_host_drain_mixed reset_tx_control \
               reset_rx_sfd reset_eng_control

ifeq ($(VARIANT),wan)
  TOP_TB_DEFINES := +define+TOE_WAN
else ifeq ($(VARIANT),storage)
  TOP_TB_DEFINES :=
else
  $(error VARIANT must be storage or wan)
endif

TOP_TB_RTL_DIR ?= $(TOP_TB_ROOT)/rtl
TOP_TB_BUILD   := $(TOP_TB_ROOT)/build/tb_top/$(VARIANT)
TOP_TB_PKGS    := $(addprefix $(TOP_TB_RTL_DIR)/,common/toe_pkg.sv port/port_pkg.sv \
                  mem/mem_pkg.sv link/link_pkg.sv)
TOP_TB_RTL     := $(filter-out $(TOP_TB_PKGS) %_ooc_cells.sv,$(wildcard $(addprefix \
                  $(TOP_TB_RTL_DIR)/,common/*.sv port/*.sv engine/*.sv mem/*.sv link/*.sv \
                  regs/*.sv top/*.sv)))
TOP_TB_MODELS  := $(addprefix $(TOP_TB_ROOT)/tb/models/,ecp5_prims_sim.sv ecp5_io_sim.sv \
                  ecp5_link_sim.sv sdram_model.sv host_asic_model.sv rgmii_phy_model.sv \
                  qspi_master_model.sv)

TOP_TB_SOURCES := $(TOP_TB_PKGS) $(TOP_TB_RTL) $(TOP_TB_MODELS) $(TOP_TB_ROOT)/tb/top/tb_reset_edges.sv \
                  $(TOP_TB_ROOT)/tb/top/tb_top.sv

.PHONY: test-top test-top-build test-top-ci test-top-lint test-top-plants full-rate

test-top-build: $(TOP_TB_BUILD)/Vtb_top

$(TOP_TB_BUILD)/Vtb_top: $(TOP_TB_SOURCES)
	mkdir -p $(TOP_TB_BUILD)
	verilator --binary --timing -j $(TOP_TB_JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ps/1ps \
	  +define+TOE_SIM_CLOCKS $(TOP_TB_DEFINES) --top-module tb_top \
	  --Mdir $(TOP_TB_BUILD)/obj -o $(TOP_TB_BUILD)/Vtb_top $(TOP_TB_SOURCES) \
	  > $(TOP_TB_BUILD)/build.log 2>&1 || { tail -40 $(TOP_TB_BUILD)/build.log; exit 1; }

test-top: $(TOP_TB_BUILD)/Vtb_top
	python3 $(TOP_TB_ROOT)/tb/top/run.py $(VARIANT) $(TOP_TB_BUILD) $(SCENARIO)

test-top-plants:
	python3 $(TOP_TB_ROOT)/tb/top/run.py --plants $(VARIANT) $(TOP_TB_BUILD)

test-top-ci:
	status=0; \
	for variant in storage wan; do \
	  $(MAKE) -f $(TOP_TB_ROOT)/tb/top/top_tb.mk VARIANT=$$variant test-top-build || status=1; \
	  python3 $(TOP_TB_ROOT)/tb/top/run.py $$variant $(TOP_TB_ROOT)/build/tb_top/$$variant \
	    $(TOP_TB_CI) || status=1; \
	done; \
	python3 $(TOP_TB_ROOT)/tb/top/run.py --plants storage $(TOP_TB_ROOT)/build/tb_top/storage \
	  || status=1; \
	exit $$status

test-top-lint:
	verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY --timescale 1ps/1ps +define+TOE_SIM_CLOCKS $(TOP_TB_DEFINES) \
	  --top-module tb_top $(TOP_TB_SOURCES)

# Full-rate runs, outside CI, in their own build folder
FULL_RATE_BUILD ?= $(TOP_TB_ROOT)/build/tb_full/$(VARIANT)
FULL_RATE_CASES ?= full_rate full_rate_drains full_rate_60 full_rate_drains_60 full_rate_holes \
                   full_rate_small full_rate_timeout

full-rate:
	$(MAKE) -f $(TOP_TB_ROOT)/tb/top/top_tb.mk VARIANT=$(VARIANT) TOP_TB_BUILD=$(FULL_RATE_BUILD) \
	  test-top-build
	status=0; \
	TOP_TB_WALL_LIMIT=1500 python3 $(TOP_TB_ROOT)/tb/top/run.py $(VARIANT) $(FULL_RATE_BUILD) \
	  $(FULL_RATE_CASES) || status=1; \
	python3 $(TOP_TB_ROOT)/tb/top/full_rate.py $(VARIANT) $(FULL_RATE_BUILD) $(FULL_RATE_CASES) \
	  || status=1; \
	exit $$status
