# Floorplan, power grid, placement and abstracts of every level
# Each stage is one OpenROAD session that saves a database; make reruns a
# stage when its input database or its scripts change.

PARTITIONS := vd_lane vd_staging
CORNERS := SS TT FF
OPENROAD_RUN = LEVEL=$* openroad -no_init -no_splash -exit
PNR_COMMON := flow/common.tcl flow/checks.tcl flow/scan.tcl flow/pnr_common.tcl flow/pnr_settings.tcl

# Run a stage script with its log under build/LEVEL/logs, and show the
# log's end when it fails
define run_stage
	@mkdir -p $(BUILD)/$*/logs
	@start=$$(date +%s); \
	$(OPENROAD_RUN) $(2) > $(BUILD)/$*/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$*/logs/$(1).log; exit 1; }; \
	echo "$* $(1): $$(( $$(date +%s) - start )) s"
endef

.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) gplace-$(level) place-$(level) \
  check-floorplan-$(level) image-$(level)) \
  $(foreach block,$(PARTITIONS),abstract-$(block) early-abstract-$(block))

$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval gplace-$(level): $(BUILD)/$(level)/3_1_gplace.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/3_place.odb))

# Floorplan: outline, macros, keep-outs, taps and scan flops; grid; pins
$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/1_synth.v constraints/%.sdc \
    flow/floorplan.tcl flow/floorplan_%.tcl $(PNR_COMMON)
	$(call run_stage,2_1_floorplan,flow/floorplan.tcl)

$(BUILD)/%/2_2_pdn.odb: $(BUILD)/%/2_1_floorplan.odb flow/pdn.tcl
	$(call run_stage,2_2_pdn,flow/pdn.tcl)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_2_pdn.odb flow/pins.tcl flow/floorplan_%.tcl flow/pnr_settings.tcl
	$(call run_stage,2_3_pins,flow/pins.tcl)

# Placement: global placement and scan stitching, then repair and
# detailed placement with the placed reports
$(BUILD)/%/3_1_gplace.odb: $(BUILD)/%/2_floorplan.odb flow/global_place.tcl
	$(call run_stage,3_1_gplace,flow/global_place.tcl)

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_1_gplace.odb flow/place.tcl
	$(call run_stage,3_2_place,flow/place.tcl)
	@cat $(BUILD)/$*/place_util.rpt
	@head -n 2 $(BUILD)/$*/place_timing.rpt

# The top reads its partitions' abstracts
$(BUILD)/naos_vd/2_1_floorplan.odb: $(foreach block,$(PARTITIONS),\
  $(BUILD)/$(block)/$(block).lef $(foreach corner,$(CORNERS),$(BUILD)/$(block)/$(block)_$(corner).lib))

# Only the top's floorplan and pin stages read the strip settings
$(BUILD)/naos_vd/2_1_floorplan.odb $(BUILD)/naos_vd/2_floorplan.odb: flow/strip_settings.tcl

# Abstracts of a partition: LEF, and Liberty one corner a session
# ABSTRACT_STAGE picks the database. An early abstract comes from the
# floorplan, so that the top can start before the partition is placed.
ABSTRACT_STAGE ?= 3_place

define abstract_views
	@mkdir -p $(BUILD)/$(1)/logs
	@for corner in $(CORNERS); do \
	  echo "$(1) abstract $$corner from $(2)"; \
	  LEVEL=$(1) CORNER=$$corner ABSTRACT_STAGE=$(2) \
	    openroad -no_init -no_splash -exit flow/abstract.tcl \
	    > $(BUILD)/$(1)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -n 30 $(BUILD)/$(1)/logs/abstract_$$corner.log; exit 1; }; \
	done
	@echo $(2) > $(BUILD)/$(1)/abstract_stage
endef

# Views from another stage (an early abstract) are always rewritten.
define abstract_rules
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(ABSTRACT_STAGE).odb flow/abstract.tcl constraints/$(1).abstract.sdc
	$$(call abstract_views,$(1),$(ABSTRACT_STAGE))

ifneq ($(shell cat $(BUILD)/$(1)/abstract_stage 2>/dev/null),$(ABSTRACT_STAGE))
$(BUILD)/$(1)/$(1).lef: pnr_force
endif

$(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib $(BUILD)/$(1)/$(1)_$(corner).insertion): $(BUILD)/$(1)/$(1).lef ;

abstract-$(1): $(BUILD)/$(1)/$(1).lef

early-abstract-$(1): $(BUILD)/$(1)/2_floorplan.odb flow/abstract.tcl constraints/$(1).abstract.sdc
	$$(call abstract_views,$(1),2_floorplan)
endef
$(foreach block,$(PARTITIONS),$(eval $(call abstract_rules,$(block))))

.PHONY: pnr_force
pnr_force:

# Floorplan and scan check of the placed database, and the layout picture
# for the run records
define level_rules
check-floorplan-$(1): $(BUILD)/$(1)/3_place.odb
	LEVEL=$(1) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

image-$(1): $(BUILD)/$(1)/3_place.odb flow/image.tcl
	LEVEL=$(1) IMAGE_STAGE=3_place IMAGE_WIDTH=600 IMAGE_FILE=runs/$(1)_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/image.tcl
	convert runs/$(1)_place.png -colors 8 runs/$(1)_place.png
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Stage databases stay when a later stage fails
.PRECIOUS: $(BUILD)/%/2_1_floorplan.odb $(BUILD)/%/2_2_pdn.odb $(BUILD)/%/2_floorplan.odb \
  $(BUILD)/%/3_1_gplace.odb $(BUILD)/%/3_place.odb
