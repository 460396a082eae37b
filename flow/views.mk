# Hand-off views of every level for chip integration, A0 and B0

HANDOFF ?= $(BUILD)/handoff
HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_PARTITIONS := $(filter-out naos_vd,$(LEVELS))

# Sources by revision: the routed database, GDS and netlist, and the SDC of
# each mode
# The databases are named by absolute path, so that they match none of the
# flow's rules and make takes them as they stand. Named as build/LEVEL/...,
# a stale script would rebuild a level for its views, and the top's rules
# would rewrite the partitions' abstracts from placement.
source_A0 = $(abspath $(HANDOFF_SOURCE))/$(1)
source_B0 = $(abspath $(HANDOFF_SOURCE))/$(1)/b0
mode_sdc_A0 = constraints/$(1).$(2).sdc
mode_sdc_B0 = constraints/$(1).b0.$(2).sdc

# One OpenROAD session with its log under HANDOFF/REVISION/logs; the
# session's outputs go when it fails.
# Arguments: revision, level, script, log name, outputs, settings
define handoff_session
	@mkdir -p $(HANDOFF)/$(1)/logs $(HANDOFF)/$(1)/$(2)
	@start=$$(date +%s); \
	LEVEL=$(2) SOURCE=$(call source_$(1),$(2)) OUT=$(HANDOFF)/$(1)/$(2) THREADS=$(HANDOFF_THREADS) $(6) \
	  openroad -no_init -no_splash -exit $(3) > $(HANDOFF)/$(1)/logs/$(2)_$(4).log 2>&1 \
	  || { rm -f $(5); tail -n 30 $(HANDOFF)/$(1)/logs/$(2)_$(4).log; exit 1; }; \
	for file in $(5); do \
	  test -s $$file || { echo "$$file: not written"; exit 1; }; \
	done; \
	echo "$(1) $(2) $(4): $$(( $$(date +%s) - start )) s"
endef

define handoff_files
$(foreach level,$(LEVELS),\
  $(addprefix $(HANDOFF)/$(1)/$(level)/$(level),.gds .v .lef .spef \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).insertion) \
    $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)))
endef

# A mode SDC must stand alone in the hand-off, so a project SDC that it
# sources (B0 sources the A0 mode) is written out in place of the line.
define handoff_sdc
	@mkdir -p $(@D)
	awk '/^source constraints\// { file = $$2; print "# " file; while ((status = (getline line < file)) > 0) print line; if (status < 0) { print "cannot read " file > "/dev/stderr"; exit 1 } close(file); next } { print }' $< > $@ || { rm -f $@; exit 1; }
	@if grep -q "^source constraints/" $@; then rm -f $@; echo "$@: a nested source is left"; exit 1; fi
endef

# Copies: GDS, netlist (with taps and fill) and the mode constraints
define handoff_copies
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(call source_$(1),$(2))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(call source_$(1),$(2))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/$(2)/$(2).$(mode).sdc: $(call mode_sdc_$(1),$(2),$(mode)) constraints/$(2).$(mode).sdc
	$$(handoff_sdc)
)
endef

# Abstract LEF and parasitics in one session, then Liberty and insertion
# delay at each corner in a session of its own. The top's models take the
# partitions' models of the same revision and corner.
handoff_base = $(HANDOFF)/$(1)/$(2)/$(2)

define handoff_views
$(call handoff_base,$(1),$(2)).lef $(call handoff_base,$(1),$(2)).spef &: \
    $(call source_$(1),$(2))/final.odb flow/views_layout.tcl flow/common.tcl
	$$(call handoff_session,$(1),$(2),flow/views_layout.tcl,layout,$(call handoff_base,$(1),$(2)).lef $(call handoff_base,$(1),$(2)).spef)

$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_base,$(1),$(2))_$(corner).lib $(call handoff_base,$(1),$(2))_$(corner).insertion &: \
    $(call source_$(1),$(2))/final.odb $(call handoff_base,$(1),$(2)).spef \
    flow/views.tcl flow/common.tcl flow/checks.tcl constraints/$(2).abstract.sdc \
    $(if $(filter naos_vd,$(2)),$(foreach block,$(HANDOFF_PARTITIONS),$(call handoff_base,$(1),$(block))_$(corner).lib $(call handoff_base,$(1),$(block))_$(corner).insertion))
	$$(call handoff_session,$(1),$(2),flow/views.tcl,$(corner),$(call handoff_base,$(1),$(2))_$(corner).lib $(call handoff_base,$(1),$(2))_$(corner).insertion,CORNER=$(corner))
)
endef

$(foreach revision,A0 B0,$(foreach level,$(LEVELS),\
  $(eval $(call handoff_copies,$(revision),$(level)))\
  $(eval $(call handoff_views,$(revision),$(level)))))

.PHONY: handoff handoff-a0 handoff-b0
handoff: handoff-a0 handoff-b0
handoff-a0: $(call handoff_files,A0)
handoff-b0: $(call handoff_files,B0)
