# Own sign-off scripts, for what the sign-off command does not judge
# CHECK_STAGE picks each level's database (final, or 3_place before
# routing). Every script exits non-zero on a miss and when it cannot run.

CHECK_STAGE ?= final
CELL_MODELS := $(BUILD)/cells/asap7_cells.v

.PHONY: own-checks $(foreach level,$(LEVELS),scan-shift-$(level))

own-checks: $(foreach level,$(LEVELS),scan-shift-$(level))

# Cell models for the netlist simulations
$(CELL_MODELS): scripts/cell_models.sh
	scripts/cell_models.sh $@

# Scan shift through every chain of a level's database
$(foreach level,$(LEVELS),$(eval scan-shift-$(level): $(CELL_MODELS) ; \
  scripts/scan_shift.sh $(level) $(CHECK_STAGE)))
