# Naos-VD build: model, synthesis, and the physical flow of flow/pnr.mk

LEVELS := naos_vd vd_staging vd_lane
BUILD := build
# Tool threads, pinned for every run
THREADS ?= 4

# Synthesis settings: clock period (ps) for ABC, and the Vt flavours, the
# first of which gives the flops, ties and clock buffers
CLOCK_PERIOD ?= 1111
VT_LIST ?= RVT LVT SLVT

export THREADS CLOCK_PERIOD VT_LIST
export TMPDIR := /tmp

RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: model synth $(addprefix synth-,$(LEVELS))

# Reference model and test cases
model:
	python3 model/gen_cases.py

# A fresh checkout builds into a plain folder, so CI and releases start
# empty. A work area may make build a link to a cache folder by hand.
$(BUILD):
	mkdir -p $(BUILD)

# Synthesis
synth: $(addprefix synth-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/1_synth.v))

# Synthesis runs when any RTL file or its script changes, into a folder of
# its own, and its netlist replaces the level's only when it differs: a level
# whose netlist comes out the same keeps its later stages' databases.
$(BUILD)/%/1_synth.done: $(RTL) flow/synth.tcl flow/common.tcl | $(BUILD)
	rm -rf $(@D)/synth_new
	mkdir -p $(@D)/synth_new
	LEVEL=$* OUT=$(@D)/synth_new yosys -q -l $(@D)/synth_new/synth.log -c flow/synth.tcl
	@if [ -f $(@D)/1_synth.v ] && cmp -s $(@D)/synth_new/1_synth.v $(@D)/1_synth.v; then \
	  echo "$*: netlist unchanged, later stages kept"; \
	else \
	  mv -f $(@D)/synth_new/1_synth.v $(@D)/synth_new/1_synth.stat $(@D)/synth_new/synth.log $(@D)/; \
	fi
	@rm -rf $(@D)/synth_new
	@grep -h "^$*:" $(@D)/1_synth.stat
	@touch $@

$(BUILD)/%/1_synth.v $(BUILD)/%/1_synth.stat: $(BUILD)/%/1_synth.done ;

.PRECIOUS: $(BUILD)/%/1_synth.done $(BUILD)/%/1_synth.v

# Floorplan, grid, placement and abstracts
-include flow/pnr.mk
-include flow/signoff.mk
-include flow/own_checks.mk
-include flow/views.mk
-include flow/b0.mk

# Formal proofs of the lane's survivor memory reads
.PHONY: proofs
proofs:
	$(MAKE) -C proofs OUT=$(abspath $(BUILD))/proofs

# Landing checks: every step runs, and the last line counts them
.PHONY: ci
ci:
	scripts/ci.sh
