# Own sign-off scripts: scan shift, four-state reset, cell shares, flat
# timing and clock slew, for what the sign-off command does not judge
# CHECK_STAGE picks each level's database (final, or 3_place before
# routing). Every script exits non-zero on a miss and when it cannot run.

CHECK_STAGE ?= final
CELL_MODELS := $(BUILD)/cells/asap7_cells.v
SLEW_CORNERS := SS TT FF
SLEW_MODES := func shift
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)))
OPENROAD_CHECK = openroad -no_init -no_splash -exit

.PHONY: own-checks flat-timing $(FLAT_RUNS) \
  $(foreach level,$(LEVELS),scan-shift-$(level) reset-x-$(level) cell-shares-$(level) clock-slew-$(level))

own-checks: $(foreach level,$(LEVELS),scan-shift-$(level) reset-x-$(level) cell-shares-$(level) clock-slew-$(level)) \
  flat-timing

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

# Clock tree slew, every corner and mode in a session of its own
define clock_slew_rule
clock-slew-$(1):
	@failed=0; \
	for corner in $(SLEW_CORNERS); do \
	  for mode in $(SLEW_MODES); do \
	    log=$(BUILD)/$(1)/logs/clock_slew_$$$${corner}_$$$$mode.log; \
	    mkdir -p $(BUILD)/$(1)/logs; \
	    LEVEL=$(1) DATABASE=$(BUILD)/$(1)/$(CHECK_STAGE).odb CORNER=$$$$corner MODE=$$$$mode \
	      $(OPENROAD_CHECK) scripts/clock_slew.tcl > $$$$log 2>&1 || failed=1; \
	    grep "^ERROR\|^note\|^PASS\|^FAIL" $$$$log || { echo "clock_slew: no verdict in $$$$log"; failed=1; }; \
	  done; \
	done; \
	exit $$$$failed
endef
$(foreach level,$(LEVELS),$(eval $(call clock_slew_rule,$(level))))

# Flat timing of the hierarchy, a session a corner and mode
flat-timing: $(FLAT_RUNS)

$(foreach mode,func shift,$(foreach corner,SS FF,$(eval flat-timing-$(mode)-$(corner): ; \
  OUT=$(BUILD)/naos_vd/flat_timing scripts/flat_timing.sh $(corner) $(mode))))
