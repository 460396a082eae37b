# Clock tree, routing, fill and GDS of the partitions, their routed views
# and sign-off runs
# Each stage is one OpenROAD session that saves a database, with its log
# under build/LEVEL/logs (run_stage of flow/pnr.mk).

.PHONY: $(foreach block,$(PARTITIONS),cts-$(block) grt-$(block) route-$(block) \
  final-$(block) views-$(block) signoff-$(block) route-image-$(block))

$(foreach block,$(PARTITIONS),$(eval cts-$(block): $(BUILD)/$(block)/4_cts.odb))
$(foreach block,$(PARTITIONS),$(eval grt-$(block): $(BUILD)/$(block)/5_1_grt.odb))
$(foreach block,$(PARTITIONS),$(eval route-$(block): $(BUILD)/$(block)/5_route.odb))
$(foreach block,$(PARTITIONS),$(eval final-$(block): $(BUILD)/$(block)/final.gds))

STAGE_COMMON := flow/corners.tcl $(PNR_COMMON)

# Clock tree, SRAM taps and repair
# A tree that leaves a gated SRAM clock pin off its gate does not stand
$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb flow/cts.tcl scripts/gated_clocks.tcl $(STAGE_COMMON)
	$(call run_stage,4_cts,flow/cts.tcl)
	@head -n 6 $(BUILD)/$*/4_cts_timing.rpt
	@LEVEL=$* DATABASE=$@ $(OPENROAD_CHECK) scripts/gated_clocks.tcl > $(BUILD)/$*/logs/4_cts_gated_clocks.log 2>&1 \
	  || { grep "^FAIL\|^ERROR" $(BUILD)/$*/logs/4_cts_gated_clocks.log; mv -f $@ $(BUILD)/$*/4_cts_failed.odb; exit 1; }
	@grep "^PASS" $(BUILD)/$*/logs/4_cts_gated_clocks.log

# Global route and repair; detailed routing starts only from a global
# route without overflow, which global_route itself refuses to pass.
$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/4_cts.odb flow/global_route.tcl $(STAGE_COMMON)
	$(call run_stage,5_1_grt,flow/global_route.tcl)
	@head -n 6 $(BUILD)/$*/5_1_grt_timing.rpt

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_1_grt.odb flow/detail_route.tcl
	$(call run_stage,5_2_route,flow/detail_route.tcl)

# Post-route repair of the last violations, on the extracted routing
$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/5_route.odb flow/eco.tcl flow/eco_apply.tcl
	$(call run_stage,5_3_eco_swaps,flow/eco.tcl)
	$(call run_stage,5_3_eco,flow/eco_apply.tcl)
	@head -n 6 $(BUILD)/$*/5_3_eco_timing.rpt

# Delay cells for the hold endpoints that routing left short, routed on
# their own nets
$(BUILD)/%/5_4_repair.odb: $(BUILD)/%/5_3_eco.odb flow/eco_route.tcl
	$(call run_stage,5_4_repair,flow/eco_route.tcl)
	@head -n 6 $(BUILD)/$*/5_4_repair_timing.rpt

# Fill, final database, parasitics and GDS
$(BUILD)/%/final.odb: $(BUILD)/%/5_4_repair.odb flow/finish.tcl flow/stream_gds.py flow/final_timing.tcl
	$(call run_stage,6_finish,flow/finish.tcl)
	@cat $(BUILD)/$*/final_clock_slew.rpt
	@for corner in SS FF; do \
	  log=$(BUILD)/$*/logs/6_final_timing_$$corner.log; \
	  LEVEL=$* CORNER=$$corner openroad -no_init -no_splash -exit flow/final_timing.tcl > $$log 2>&1 \
	    || { tail -n 30 $$log; exit 1; }; \
	  head -n 1 $(BUILD)/$*/final_timing_$$corner.rpt; \
	done

$(BUILD)/%/final.gds $(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

# Views for the top from the routed database
# The abstract rules of flow/pnr.mk follow ABSTRACT_STAGE and rewrite views
# of any other stage, so the top reads the routed LEF and Liberty when make
# runs with ABSTRACT_STAGE=final, and the placed ones at the default.
$(foreach block,$(PARTITIONS),$(eval views-$(block): $(BUILD)/$(block)/final.odb ; \
  $(MAKE) abstract-$(block) ABSTRACT_STAGE=final))

# Sign-off of a routed partition
$(foreach block,$(PARTITIONS),$(eval signoff-$(block): $(BUILD)/$(block)/final.gds ; \
  signoff run signoff/$(block).toml --out $(BUILD)/signoff/$(block)))

# Layout picture of the routed partition
$(foreach block,$(PARTITIONS),$(eval route-image-$(block): $(BUILD)/$(block)/final.odb flow/image.tcl ; \
  LEVEL=$(block) IMAGE_STAGE=final IMAGE_WIDTH=600 IMAGE_FILE=runs/$(block)_route.png \
    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/image.tcl && \
  convert runs/$(block)_route.png -colors 8 runs/$(block)_route.png))

# The top
# Placed against its partitions' routed views, so its targets run make again
# with ABSTRACT_STAGE=final. The trunk, branches and balancing chains are
# scripted, and the partitions' insertion delays come with their views.
TOP_LEVEL := naos_vd
TOP_INSERTION := $(foreach block,$(PARTITIONS),$(foreach corner,SS FF,$(BUILD)/$(block)/$(block)_$(corner).insertion))

define run_top_stage
	@mkdir -p $(BUILD)/$(TOP_LEVEL)/logs
	@start=$$(date +%s); \
	LEVEL=$(TOP_LEVEL) openroad -no_init -no_splash -exit $(2) > $(BUILD)/$(TOP_LEVEL)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(TOP_LEVEL)/logs/$(1).log; exit 1; }; \
	echo "$(TOP_LEVEL) $(1): $$(( $$(date +%s) - start )) s"
endef

$(BUILD)/$(TOP_LEVEL)/4_cts.odb: $(BUILD)/$(TOP_LEVEL)/3_place.odb flow/cts_top.tcl $(STAGE_COMMON) $(TOP_INSERTION)
	$(call run_top_stage,4_cts,flow/cts_top.tcl)
	@cat $(BUILD)/$(TOP_LEVEL)/4_clock_balance.rpt
	@head -n 6 $(BUILD)/$(TOP_LEVEL)/4_cts_timing.rpt

.PHONY: place-top cts-top grt-top route-top final-top signoff-top route-image-top views
views: $(addprefix views-,$(PARTITIONS))

place-top: views
	$(MAKE) ABSTRACT_STAGE=final $(BUILD)/$(TOP_LEVEL)/3_place.odb
cts-top: views
	$(MAKE) ABSTRACT_STAGE=final $(BUILD)/$(TOP_LEVEL)/4_cts.odb
grt-top: views
	$(MAKE) ABSTRACT_STAGE=final $(BUILD)/$(TOP_LEVEL)/5_1_grt.odb
route-top: views
	$(MAKE) ABSTRACT_STAGE=final $(BUILD)/$(TOP_LEVEL)/5_route.odb
final-top: views
	$(MAKE) ABSTRACT_STAGE=final $(BUILD)/$(TOP_LEVEL)/final.gds
signoff-top: final-top
	signoff run signoff/$(TOP_LEVEL).toml --out $(BUILD)/signoff/$(TOP_LEVEL)
route-image-top: final-top
	LEVEL=$(TOP_LEVEL) IMAGE_STAGE=final IMAGE_WIDTH=1200 IMAGE_NETS=1 IMAGE_FILE=runs/$(TOP_LEVEL)_route.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/image.tcl
	convert runs/$(TOP_LEVEL)_route.png -colors 8 runs/$(TOP_LEVEL)_route.png

# Sign-off of every level from the committed files
# The partitions are routed side by side. Their sign-off runs (SIGNOFF_CORES
# cores each) then go side by side with the top's flow, the top's run
# follows alone at SIGNOFF_TOP_CORES, and the project's own scripts last.
SIGNOFF_CORES ?= 5
SIGNOFF_TOP_CORES ?= 12
.PHONY: signoff
signoff:
	$(MAKE) -j2 $(addprefix final-,$(PARTITIONS))
	MAKE="$(MAKE)" scripts/signoff_all.sh $(SIGNOFF_CORES) $(SIGNOFF_TOP_CORES)

.PRECIOUS: $(BUILD)/%/4_cts.odb $(BUILD)/%/5_1_grt.odb $(BUILD)/%/5_route.odb $(BUILD)/%/5_3_eco.odb $(BUILD)/%/5_4_repair.odb \
  $(BUILD)/%/final.odb $(BUILD)/%/final.gds

# Top-only settings of the shared stage scripts
$(BUILD)/$(TOP_LEVEL)/5_1_grt.odb: flow/global_route_top.tcl
