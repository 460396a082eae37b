# B0 stepping: the timing ECO on every level's routed A0 database, the
# partitions' B0 views, B0 timing figures and sign-off runs
# Outputs go to build/LEVEL/b0. The A0 databases are named by absolute path,
# so that no A0 rule matches them here: the b0-LEVEL targets first make the
# A0 level through its own target (final-LEVEL, final-top), which builds the
# top with its partitions' routed views, and then take the database as it
# stands.

B0_SOURCE = $(abspath $(BUILD))
B0_MODES := func shift
# The top's ECO runs alone, after the partitions', so it takes more threads;
# pinned like THREADS, since the router's result follows the thread count.
B0_TOP_THREADS ?= 8
B0_TIMING_CORNERS := SS FF

# One OpenROAD session with its log under build/LEVEL/b0/logs
# Arguments: level, log name, script, settings
define b0_session
	@mkdir -p $(BUILD)/$(1)/b0/logs
	@start=$$(date +%s); \
	LEVEL=$(1) B0_ROOT=$(BUILD) $(4) openroad -no_init -no_splash -exit $(3) \
	  > $(BUILD)/$(1)/b0/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/b0/logs/$(2).log; exit 1; }; \
	echo "$(1) b0 $(2): $$(( $$(date +%s) - start )) s"
endef

# Timing figures, one session for each input, mode and corner: the A0
# layout and the B0 layout, both against the B0 limits
b0_timing_reports = $(foreach input,a0 b0,$(foreach mode,$(B0_MODES),$(foreach corner,$(B0_TIMING_CORNERS),\
  $(BUILD)/$(1)/b0/timing_$(input)_$(mode)_$(corner).rpt)))

define b0_level_rules
# Sessions: the ECO up to the routed database and its Vt swaps, further
# routed rounds where pins stay over the slew limit (a round with none
# ends at once), then the swaps applied, fill and GDS (extraction drops the
# router's patches, so each round saves the routed database before the
# swaps' extraction, and the next session reads it again)
$(BUILD)/$(1)/b0/final.odb: $(B0_SOURCE)/$(1)/final.odb $(B0_SOURCE)/$(1)/final.spef \
    flow/eco_b0.tcl flow/eco_b0_procs.tcl flow/eco_b0_round.tcl flow/eco_b0_again.tcl \
    flow/eco_b0_finish.tcl flow/corners.tcl flow/stream_gds.py $(PNR_COMMON) \
    constraints/$(1).b0.sdc constraints/$(1).sdc $(2)
	$$(call b0_session,$(1),eco,flow/eco_b0.tcl,$(3))
	$$(call b0_session,$(1),eco_round_2,flow/eco_b0_again.tcl,$(3) B0_ROUND=2)
	$$(call b0_session,$(1),eco_round_3,flow/eco_b0_again.tcl,$(3) B0_ROUND=3)
	$$(call b0_session,$(1),eco_finish,flow/eco_b0_finish.tcl,$(3))
	@cat $(BUILD)/$(1)/b0/eco_steps.rpt $(BUILD)/$(1)/b0/eco_changes.rpt

$(BUILD)/$(1)/b0/final.gds $(BUILD)/$(1)/b0/final.spef $(BUILD)/$(1)/b0/final.v: $(BUILD)/$(1)/b0/final.odb ;

$(foreach input,a0 b0,$(foreach mode,$(B0_MODES),$(foreach corner,$(B0_TIMING_CORNERS),
$(BUILD)/$(1)/b0/timing_$(input)_$(mode)_$(corner).rpt: $(BUILD)/$(1)/b0/final.spef flow/eco_b0_timing.tcl \
    constraints/$(1).b0.$(mode).sdc constraints/$(1).$(mode).sdc $(2)
	$$(call b0_session,$(1),timing_$(input)_$(mode)_$(corner),flow/eco_b0_timing.tcl,B0_INPUT=$(input) MODE=$(mode) CORNER=$(corner))
	@head -n 7 $$@
)))
endef

# Partitions
$(foreach block,$(PARTITIONS),$(eval $(call b0_level_rules,$(block),)))

# Views of a B0 partition for the top: LEF, and Liberty one corner a session
# flow/abstract.tcl writes them to ABSTRACT_DIR. Without that setting it
# would overwrite the A0 views, so the rule stops first.
define b0_view_rules
$(BUILD)/$(1)/b0/$(1).lef: $(BUILD)/$(1)/b0/final.odb $(BUILD)/$(1)/b0/final.spef \
    flow/abstract.tcl constraints/$(1).abstract.sdc
	@grep -q ABSTRACT_DIR flow/abstract.tcl \
	  || { echo "flow/abstract.tcl has no ABSTRACT_DIR, and would overwrite the A0 views"; exit 1; }
	@for corner in $(CORNERS); do \
	  echo "$(1) b0 abstract $$$$corner"; \
	  LEVEL=$(1) CORNER=$$$$corner ABSTRACT_STAGE=b0/final ABSTRACT_DIR=$(BUILD)/$(1)/b0 \
	    openroad -no_init -no_splash -exit flow/abstract.tcl \
	    > $(BUILD)/$(1)/b0/logs/abstract_$$$$corner.log 2>&1 \
	    || { tail -n 30 $(BUILD)/$(1)/b0/logs/abstract_$$$$corner.log; exit 1; }; \
	done

$(foreach corner,$(CORNERS),$(BUILD)/$(1)/b0/$(1)_$(corner).lib $(BUILD)/$(1)/b0/$(1)_$(corner).insertion): \
  $(BUILD)/$(1)/b0/$(1).lef ;
endef
$(foreach block,$(PARTITIONS),$(eval $(call b0_view_rules,$(block))))

B0_VIEWS := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/b0/$(block).lef \
  $(foreach corner,$(CORNERS),$(BUILD)/$(block)/b0/$(block)_$(corner).lib) $(BUILD)/$(block)/b0/final.gds)

# The top, against its partitions' B0 views and layouts
$(eval $(call b0_level_rules,$(TOP_LEVEL),$(B0_VIEWS) flow/global_route_top.tcl,THREADS=$(B0_TOP_THREADS)))

# Targets
.PHONY: b0 $(foreach level,$(LEVELS),b0-$(level) signoff-b0-$(level)) \
  $(foreach block,$(PARTITIONS),b0-views-$(block)) signoff-b0

$(foreach block,$(PARTITIONS),$(eval b0-$(block): final-$(block) ; \
  $$(MAKE) $(BUILD)/$(block)/b0/final.gds $(call b0_timing_reports,$(block))))

$(foreach block,$(PARTITIONS),$(eval b0-views-$(block): b0-$(block) ; \
  $$(MAKE) $(BUILD)/$(block)/b0/$(block).lef))

b0-$(TOP_LEVEL): final-top $(addprefix b0-views-,$(PARTITIONS))
	$(MAKE) $(BUILD)/$(TOP_LEVEL)/b0/final.gds $(call b0_timing_reports,$(TOP_LEVEL))

b0:
	$(MAKE) -j2 $(addprefix b0-views-,$(PARTITIONS))
	$(MAKE) b0-$(TOP_LEVEL)

# Sign-off of the B0 levels
# The partitions' runs come first: the top's check of its hardened blocks
# reads them.
$(foreach level,$(LEVELS),$(eval signoff-b0-$(level): b0-$(level) ; \
  signoff run signoff/$(level)_b0.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(level)_b0))

signoff-b0:
	$(MAKE) -j2 $(addprefix signoff-b0-,$(PARTITIONS))
	$(MAKE) signoff-b0-$(TOP_LEVEL)

.PRECIOUS: $(foreach level,$(LEVELS),$(BUILD)/$(level)/b0/final.odb $(BUILD)/$(level)/b0/final.gds)
