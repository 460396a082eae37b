# Own sign-off scripts, for what the sign-off command does not judge
# CHECK_STAGE picks each level's database (final, or 3_place before
# routing). Every script exits non-zero on a miss and when it cannot run.

CHECK_STAGE ?= final
CELL_MODELS := $(BUILD)/cells/asap7_cells.v
OPENROAD_CHECK = openroad -no_init -no_splash -exit

.PHONY: own-checks \
  $(foreach level,$(LEVELS),scan-shift-$(level) reset-x-$(level) cell-shares-$(level))

own-checks: $(foreach level,$(LEVELS),scan-shift-$(level) reset-x-$(level) cell-shares-$(level))

# Cell models for the netlist simulations
$(CELL_MODELS): scripts/cell_models.sh
	scripts/cell_models.sh $@

# Scan shift through every chain of a level's database
$(foreach level,$(LEVELS),$(eval scan-shift-$(level): $(CELL_MODELS) ; \
  scripts/scan_shift.sh $(level) $(CHECK_STAGE)))

# Reset from an unknown start, on the RTL and the synthesized netlists
$(foreach block,$(PARTITIONS),$(eval reset-x-$(block): $(CELL_MODELS) $(BUILD)/$(block)/1_synth.v ; \
  scripts/reset_x.sh $(block)))
reset-x-naos_vd: $(CELL_MODELS) $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)
	scripts/reset_x.sh naos_vd

# SLVT share and hold buffer area
$(foreach level,$(LEVELS),$(eval cell-shares-$(level): ; \
  LEVEL=$(level) DATABASE=$(BUILD)/$(level)/$(CHECK_STAGE).odb $(OPENROAD_CHECK) scripts/cell_shares.tcl))
