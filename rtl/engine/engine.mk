VARIANT ?= storage
SEED ?= 1
ENGINE_BUILD := build/engine
ENGINE_SOURCES := rtl/common/toe_pkg.sv $(sort $(wildcard rtl/engine/*.sv))
ENGINE_DEFINE_storage :=
ENGINE_DEFINE_wan := -DTOE_WAN

ifeq ($(filter storage wan,$(VARIANT)),)
  $(error VARIANT must be storage or wan)
endif

.PHONY: engine-ooc engine-synth

# SYNTHESIS
engine-synth: $(ENGINE_BUILD)/$(VARIANT).json

$(ENGINE_BUILD)/%.json: $(ENGINE_SOURCES)
	mkdir -p $(ENGINE_BUILD)
	TMPDIR=/tmp yosys -q -l $(ENGINE_BUILD)/$*_synth.log \
	  -p "read_slang $(ENGINE_DEFINE_$*) $(ENGINE_SOURCES) --top group_engine; synth_ecp5 -nowidelut -top group_engine -json $@; stat"

# PLACE AND ROUTE, one seed: make -f rtl/engine/engine.mk engine-ooc VARIANT=wan SEED=2
engine-ooc: $(ENGINE_BUILD)/$(VARIANT).json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --json $< --freq 120 --placer static --seed $(SEED) \
	  --report $(ENGINE_BUILD)/$(VARIANT)_seed$(SEED).json \
	  -l $(ENGINE_BUILD)/$(VARIANT)_seed$(SEED).log
