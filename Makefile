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

# Build folder, a link into the cache
# A fresh checkout builds into a plain folder, so CI and releases start
# empty. A work area may make build a link to a cache folder by hand.
$(BUILD):
	mkdir -p $(BUILD)

# Synthesis
synth: $(addprefix synth-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/1_synth.v))

$(BUILD)/%/1_synth.v: $(RTL) flow/synth.tcl flow/common.tcl | $(BUILD)
	mkdir -p $(@D)
	LEVEL=$* OUT=$(@D) yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@grep -h "^$*:" $(@D)/1_synth.stat

$(BUILD)/%/1_synth.stat: $(BUILD)/%/1_synth.v ;

# Floorplan, grid, placement and abstracts
-include flow/pnr.mk

# Continuous integration
# Lock, design and bench at every level, the lane's flow through placement
# with its floorplan check, and the early sign-off of every level: on the
# lane's placed database, on the others' netlists. Every step runs, and the
# target fails at the end if any of them did.
CI_GROUPS ?= lock,design,bench

.PHONY: ci
ci:
	@failed=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_GROUPS) || failed="$$failed $$level:$(CI_GROUPS)"; \
	done; \
	$(MAKE) place-vd_lane check-floorplan-vd_lane || failed="$$failed flow:vd_lane"; \
	signoff run signoff/vd_lane.toml --early $(BUILD)/vd_lane/3_place.odb || failed="$$failed early:vd_lane"; \
	for level in vd_staging naos_vd; do \
	  $(MAKE) synth-$$level && signoff run signoff/$$level.toml --early $(BUILD)/$$level/1_synth.v \
	    || failed="$$failed early:$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI failed:$$failed"; exit 1; fi
