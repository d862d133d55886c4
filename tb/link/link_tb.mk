# Record FIFO of the host link, alone on two clocks; included from the top Makefile.
LINK_TB_BUILD   := build/tb_link
LINK_TB_SOURCES := tb/models/ecp5_prims_sim.sv rtl/common/sync_bits.sv rtl/common/sync_fifo.sv \
                   rtl/mem/mem_ram.sv rtl/mem/gray_pointer.sv rtl/mem/gray_sync.sv \
                   rtl/link/link_skid.sv rtl/link/link_record_fifo.sv \
                   tb/link/link_record_fifo_reference.sv tb/link/tb_link_record_fifo.sv

.PHONY: test-link-fifo

test-link-fifo: $(LINK_TB_BUILD)/Vtb_link_record_fifo
	$(LINK_TB_BUILD)/Vtb_link_record_fifo | tee $(LINK_TB_BUILD)/run.log
	grep -q '^PASS' $(LINK_TB_BUILD)/run.log

$(LINK_TB_BUILD)/Vtb_link_record_fifo: $(LINK_TB_SOURCES)
	mkdir -p $(LINK_TB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  --top-module tb_link_record_fifo $(LINK_TB_SOURCES) --Mdir $(LINK_TB_BUILD)/obj \
	  -o ../Vtb_link_record_fifo > $(LINK_TB_BUILD)/build.log 2>&1 || { tail -20 $(LINK_TB_BUILD)/build.log; exit 1; }
