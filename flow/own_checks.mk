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
  $(foreach level,$(LEVELS),scan-shift-$(level) reset-x-$(level) cell-shares-$(level) clock-slew-$(level)) \
  $(foreach block,$(PARTITIONS),gated-clocks-$(block)) gated-clocks-probe

own-checks: $(foreach level,$(LEVELS),scan-shift-$(level) reset-x-$(level) cell-shares-$(level) clock-slew-$(level)) \
  $(foreach block,$(PARTITIONS),gated-clocks-$(block)) gated-clocks-probe flat-timing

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

# SRAM clock pins behind their gates and buffers
$(foreach block,$(PARTITIONS),$(eval gated-clocks-$(block): ; \
  LEVEL=$(block) DATABASE=$(BUILD)/$(block)/$(CHECK_STAGE).odb $(OPENROAD_CHECK) scripts/gated_clocks.tcl))

# The same check on a lane database with one gated pin moved off its gate
# must fail. The check's own FAIL lines are the probe's expected findings,
# so they are shown under "probe finds:", never as lines that start with
# FAIL, which the summaries of scripts/signoff_all.sh read as misses. An
# ERROR line means the check could not run on the probed lane, which fails.
gated-clocks-probe:
	@if PROBE=ungate LEVEL=vd_lane DATABASE=$(BUILD)/vd_lane/$(CHECK_STAGE).odb $(OPENROAD_CHECK) scripts/gated_clocks.tcl \
	    > $(BUILD)/vd_lane/logs/gated_clocks_probe.log 2>&1; then \
	  echo "FAIL gated-clocks-probe: the check passed a lane with a pin off its gate"; exit 1; \
	fi
	@grep "^probe:" $(BUILD)/vd_lane/logs/gated_clocks_probe.log || true
	@sed -n 's/^FAIL gated_clocks: /probe finds: /p' $(BUILD)/vd_lane/logs/gated_clocks_probe.log
	@if grep -q "^ERROR" $(BUILD)/vd_lane/logs/gated_clocks_probe.log; then \
	  grep "^ERROR" $(BUILD)/vd_lane/logs/gated_clocks_probe.log; \
	  echo "FAIL gated-clocks-probe: the check could not run on the probed lane"; exit 1; \
	fi
	@grep -q "^FAIL gated_clocks" $(BUILD)/vd_lane/logs/gated_clocks_probe.log \
	  || { echo "FAIL gated-clocks-probe: the check stopped without judging"; exit 1; }
	@echo "PASS gated-clocks-probe: the check fails the probed lane, as it must"

# Clock tree slew, every corner and mode in a session of its own
# Arguments: target, level, database stage, stepping (a0 or b0), log folder
define clock_slew_rule
$(1):
	@failed=0; \
	for corner in $(SLEW_CORNERS); do \
	  for mode in $(SLEW_MODES); do \
	    log=$(5)/clock_slew_$$$${corner}_$$$$mode.log; \
	    mkdir -p $(5); \
	    LEVEL=$(2) DATABASE=$(BUILD)/$(2)/$(3).odb CORNER=$$$$corner MODE=$$$$mode STEPPING=$(4) \
	      $(OPENROAD_CHECK) scripts/clock_slew.tcl > $$$$log 2>&1 || failed=1; \
	    grep "^ERROR\|^note\|^PASS\|^FAIL" $$$$log || { echo "clock_slew: no verdict in $$$$log"; failed=1; }; \
	  done; \
	done; \
	exit $$$$failed
endef
$(foreach level,$(LEVELS),$(eval $(call clock_slew_rule,clock-slew-$(level),$(level),$(CHECK_STAGE),a0,$(BUILD)/$(level)/logs)))

# Flat timing of the hierarchy, a session a corner and mode
flat-timing: $(FLAT_RUNS)

$(foreach mode,func shift,$(foreach corner,SS FF,$(eval flat-timing-$(mode)-$(corner): ; \
  OUT=$(BUILD)/naos_vd/flat_timing scripts/flat_timing.sh $(corner) $(mode))))

# The same scripts on the B0 databases (build/LEVEL/b0/final.odb) with the
# B0 constraints, and the flat timing of the B0 hierarchy on the levels' B0
# sign-off runs. Reset from an unknown start is left out: it runs on the RTL
# and the synthesized netlists, which B0 shares with A0.
FLAT_RUNS_B0 := $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-b0-$(mode)-$(corner)))
.PHONY: own-checks-b0 flat-timing-b0 $(FLAT_RUNS_B0) \
  $(foreach level,$(LEVELS),scan-shift-b0-$(level) cell-shares-b0-$(level) clock-slew-b0-$(level)) \
  $(foreach block,$(PARTITIONS),gated-clocks-b0-$(block))

own-checks-b0: $(foreach level,$(LEVELS),scan-shift-b0-$(level) cell-shares-b0-$(level) clock-slew-b0-$(level)) \
  $(foreach block,$(PARTITIONS),gated-clocks-b0-$(block)) flat-timing-b0

$(foreach level,$(LEVELS),$(eval scan-shift-b0-$(level): $(CELL_MODELS) ; \
  scripts/scan_shift.sh $(level) b0/final))

$(foreach block,$(PARTITIONS),$(eval gated-clocks-b0-$(block): ; \
  LEVEL=$(block) DATABASE=$(BUILD)/$(block)/b0/final.odb $(OPENROAD_CHECK) scripts/gated_clocks.tcl))

$(foreach level,$(LEVELS),$(eval cell-shares-b0-$(level): ; \
  LEVEL=$(level) DATABASE=$(BUILD)/$(level)/b0/final.odb $(OPENROAD_CHECK) scripts/cell_shares.tcl))

$(foreach level,$(LEVELS),$(eval $(call clock_slew_rule,clock-slew-b0-$(level),$(level),b0/final,b0,$(BUILD)/$(level)/b0/logs)))

flat-timing-b0: $(FLAT_RUNS_B0)

$(foreach mode,func shift,$(foreach corner,SS FF,$(eval flat-timing-b0-$(mode)-$(corner): ; \
  STEPPING=b0 OUT=$(BUILD)/naos_vd/b0/flat_timing scripts/flat_timing.sh $(corner) $(mode))))

# Post-tree power of each level at TT over the workload's full-rate window
# (scripts/stage_power.sh), the top's from its partitions' runs of the same
# stage. POWER_STAGE picks the database.
POWER_STAGE ?= 4_cts
.PHONY: stage-power $(foreach level,$(LEVELS),stage-power-$(level))

stage-power: $(foreach level,$(LEVELS),stage-power-$(level))

$(foreach block,$(PARTITIONS),$(eval stage-power-$(block): $(CELL_MODELS) ; \
  scripts/stage_power.sh $(block) $(BUILD)/$(block)/$(POWER_STAGE).odb))

stage-power-naos_vd: $(CELL_MODELS) $(foreach block,$(PARTITIONS),stage-power-$(block))
	scripts/stage_power.sh naos_vd $(BUILD)/naos_vd/$(POWER_STAGE).odb
