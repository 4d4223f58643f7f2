# ==============================================================================
# flow.mk : implementation flow targets per level
# ==============================================================================

# Thread counts are pinned per level, because placement and routing repeat
# exactly only at a fixed count.
FLOW_THREADS_tuba_interp ?= 7
FLOW_THREADS_tuba_gen    ?= 6
FLOW_THREADS_tuba_sfg    ?= 8
FLOW_BUILD      ?= build
FLOW_PARTITIONS := tuba_interp tuba_gen
FLOW_LEVELS     := $(FLOW_PARTITIONS) tuba_sfg

RTL_COMMON      := $(wildcard rtl/common/*.sv)
RTL_tuba_interp := $(RTL_COMMON) $(wildcard rtl/interp/*.sv)
RTL_tuba_gen    := $(RTL_COMMON) $(wildcard rtl/gen/*.sv)
RTL_tuba_sfg    := $(RTL_COMMON) $(wildcard rtl/top/*.sv rtl/interp/*.sv rtl/gen/*.sv)

# The top is built on the partitions' routed views and layouts. They are
# checksummed into the top's stamps but are not its prerequisites, so that a
# top stage never starts a partition's flow. The views target builds them.
VIEWS_tuba_sfg  := $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level).lef)
GDS_tuba_sfg    := $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/final.gds)
# The strip's ECO stage reads the partitions' routed netlists and parasitics
# for their clock insertion, in flat timing with its own.
ECO_tuba_sfg    := $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/final.v $(FLOW_BUILD)/$(level)/final.spef)

# Every stage reads the level's functional constraints when it opens its
# database, so they count among each stage's inputs.
FLOW_BASE := flow/lib/common.tcl flow/lib/platform.tcl flow/lib/scan.tcl flow/$$*/setup.tcl \
             constraints/$$*.func.sdc
flow_env   = LEVEL=$* BUILD_DIR=$(FLOW_BUILD)/$* THREADS=$(or $(FLOW_THREADS),$(FLOW_THREADS_$*)) TMPDIR=/tmp
view_env   = LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) THREADS=$(or $(FLOW_THREADS),$(FLOW_THREADS_$(1))) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)
openroad  := openroad -no_init -exit
# Each session's log ends with its wall time, which bash counts from the start
# of the recipe line; a loop sets it back to 0 for each session.
run_log    = > $(1) 2>&1 || { tail -20 $(1); exit 1; }; echo "session wall time $$SECONDS s" >> $(1)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# Each stage depends on a stamp that holds the checksums of its inputs, and the
# stamp is rewritten only when they change. A fresh checkout gives every file
# a new date, so dates alone would rebuild every stage.
define stamp
@mkdir -p $(@D)
@sums=$$(sha256sum $(filter-out FORCE,$^) $(1)) && \
    if [ "$$sums" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$sums" > $@; fi
endef

.PHONY: FORCE
FORCE:

.SECONDEXPANSION:
# Stamps and stage databases are kept however they were reached.
.SECONDARY:

$(FLOW_BUILD)/%/synth.inputs: $$(RTL_$$*) flow/lib/synth.tcl flow/lib/platform.tcl FORCE
	$(stamp)
$(FLOW_BUILD)/%/floorplan.inputs: $(FLOW_BUILD)/%/synth.v $(FLOW_BASE) \
                                  flow/$$*/floorplan.tcl FORCE
	$(call stamp,$(VIEWS_$*))
$(FLOW_BUILD)/%/global.inputs: $(FLOW_BUILD)/%/2_floorplan.odb flow/lib/global.tcl $(FLOW_BASE) FORCE
	$(stamp)
$(FLOW_BUILD)/%/place.inputs: $(FLOW_BUILD)/%/3_global.odb flow/lib/place.tcl flow/lib/picture.py $(FLOW_BASE) FORCE
	$(stamp)
$(FLOW_BUILD)/%/cts.inputs: $(FLOW_BUILD)/%/3_place.odb flow/lib/clock.tcl flow/lib/clock_sinks.tcl flow/%/clock.tcl \
                            $(FLOW_BASE) FORCE
	$(stamp)
$(FLOW_BUILD)/%/groute.inputs: $(FLOW_BUILD)/%/4_cts.odb flow/lib/groute.tcl flow/lib/repair.tcl flow/%/clock.tcl \
                               $(FLOW_BASE) FORCE
	$(stamp)
$(FLOW_BUILD)/%/route.inputs: $(FLOW_BUILD)/%/5_groute.odb flow/lib/detail.tcl flow/lib/fill.tcl $(FLOW_BASE) FORCE
	$(stamp)
$(FLOW_BUILD)/%/eco.inputs: $(FLOW_BUILD)/%/5_route.odb flow/lib/eco.tcl flow/lib/eco_repair.tcl flow/lib/fill.tcl \
                            flow/lib/spef_opens.py flow/lib/eco_balance.tcl flow/lib/insertion.tcl \
                            flow/lib/clock_sinks.tcl flow/%/clock.tcl $$(wildcard flow/$$*/eco_settings.tcl) \
                            $(FLOW_BASE) FORCE
	$(call stamp,$(ECO_$*))
$(FLOW_BUILD)/%/final.inputs: $(FLOW_BUILD)/%/5_eco.odb flow/lib/final.tcl flow/lib/clock_sinks.tcl flow/%/clock.tcl \
                              $(FLOW_BASE) FORCE
	$(stamp)
$(FLOW_BUILD)/%/gds.inputs: $(FLOW_BUILD)/%/final.odb flow/lib/stream.sh FORCE
	$(call stamp,$(GDS_$*))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
synth-%:     $(FLOW_BUILD)/%/synth.v ;
floorplan-%: $(FLOW_BUILD)/%/2_floorplan.odb ;
global-%:    $(FLOW_BUILD)/%/3_global.odb ;
place-%:     $(FLOW_BUILD)/%/3_place.odb ;
cts-%:       $(FLOW_BUILD)/%/4_cts.odb ;
groute-%:    $(FLOW_BUILD)/%/5_groute.odb ;
route-%:     $(FLOW_BUILD)/%/5_route.odb ;
eco-%:       $(FLOW_BUILD)/%/5_eco.odb ;
final-%:     $(FLOW_BUILD)/%/final.odb ;
gds-%:       $(FLOW_BUILD)/%/final.gds ;
abstract-%:  $(FLOW_BUILD)/$$*/views/$$*.lef ;

$(FLOW_BUILD)/%/synth.v: $(FLOW_BUILD)/%/synth.inputs
	$(flow_env) yosys -c flow/lib/synth.tcl $(call run_log,$(@D)/synth.log)
	@grep -m1 -E " cells$$" $(@D)/synth_stat.txt

$(FLOW_BUILD)/%/2_floorplan.odb: $(FLOW_BUILD)/%/floorplan.inputs
	$(flow_env) $(openroad) flow/$*/floorplan.tcl $(call run_log,$(@D)/floorplan.log)
	-$(flow_env) UTIL_DB=$@ $(openroad) scripts/utilization.tcl > $(@D)/utilization.log 2>&1
	@grep -E "^utilization" $(@D)/utilization.log

$(FLOW_BUILD)/%/3_global.odb: $(FLOW_BUILD)/%/global.inputs
	$(flow_env) $(openroad) flow/lib/global.tcl $(call run_log,$(@D)/global.log)
	@grep -E "^global " $(@D)/global.log

$(FLOW_BUILD)/%/3_place.odb: $(FLOW_BUILD)/%/place.inputs
	$(flow_env) $(openroad) flow/lib/place.tcl $(call run_log,$(@D)/place.log)
	@grep -E "^(design|3_place) " $(@D)/place.log

$(FLOW_BUILD)/%/4_cts.odb: $(FLOW_BUILD)/%/cts.inputs
	$(flow_env) $(openroad) flow/lib/clock.tcl $(call run_log,$(@D)/clock.log)
	@grep -E "^(tree|4_cts|vt) " $(@D)/clock.log

$(FLOW_BUILD)/%/5_groute.odb: $(FLOW_BUILD)/%/groute.inputs
	$(flow_env) $(openroad) flow/lib/groute.tcl $(call run_log,$(@D)/groute.log)
	@grep -E "^(groute|5_groute|vt) " $(@D)/groute.log

$(FLOW_BUILD)/%/5_route.odb: $(FLOW_BUILD)/%/route.inputs
	$(flow_env) $(openroad) flow/lib/detail.tcl $(call run_log,$(@D)/route.log)
	@grep -E "^route" $(@D)/route.log

$(FLOW_BUILD)/%/5_eco.odb: $(FLOW_BUILD)/%/eco.inputs
	$(flow_env) ECO_STEP=plan $(openroad) flow/lib/eco.tcl $(call run_log,$(@D)/eco.log)
	$(flow_env) ECO_STEP=insertion $(openroad) flow/lib/eco.tcl $(call run_log,$(@D)/eco_insertion.log)
	$(flow_env) ECO_STEP=apply $(openroad) flow/lib/eco.tcl $(call run_log,$(@D)/eco_apply.log)
	$(flow_env) ECO_STEP=opens $(openroad) flow/lib/eco.tcl $(call run_log,$(@D)/eco_opens.log)
	$(flow_env) ECO_STEP=reopen $(openroad) flow/lib/eco.tcl $(call run_log,$(@D)/eco_reopen.log)
	$(flow_env) ECO_ROUND=2 ECO_STEP=plan $(openroad) flow/lib/eco.tcl $(call run_log,$(@D)/eco2.log)
	$(flow_env) ECO_ROUND=2 ECO_STEP=apply $(openroad) flow/lib/eco.tcl $(call run_log,$(@D)/eco2_apply.log)
	$(flow_env) ECO_ROUND=2 ECO_STEP=opens $(openroad) flow/lib/eco.tcl $(call run_log,$(@D)/eco2_opens.log)
	$(flow_env) ECO_ROUND=2 ECO_STEP=reopen $(openroad) flow/lib/eco.tcl $(call run_log,$(@D)/eco2_reopen.log)
	@grep -hE "^(eco|5_eco)" $(@D)/eco.log $(@D)/eco_insertion.log $(@D)/eco_apply.log $(@D)/eco_opens.log $(@D)/eco_reopen.log \
	    $(@D)/eco2.log $(@D)/eco2_apply.log $(@D)/eco2_opens.log $(@D)/eco2_reopen.log

$(FLOW_BUILD)/%/final.odb: $(FLOW_BUILD)/%/final.inputs
	$(flow_env) $(openroad) flow/lib/final.tcl $(call run_log,$(@D)/final.log)
	@grep -E "^final" $(@D)/final.log

$(FLOW_BUILD)/%/final.gds: $(FLOW_BUILD)/%/gds.inputs
	$(flow_env) GDS_IN="$(GDS_$*)" bash flow/lib/stream.sh $(call run_log,$(@D)/stream.log)
	@grep -E "^stream" $(@D)/stream.log

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The partitions' views are the top's macros, and the top's views are the
# strip's hand-off. Each Liberty and SPEF corner and each SDC mode is written
# in a session of its own. The top's timing model is built on the partitions'.
ABSTRACT_SOURCE ?= final
VIEW_CORNERS    := slow typical fast
VIEW_MODES      := func shift
LIBS_tuba_sfg   := $(foreach level,$(FLOW_PARTITIONS),$(foreach corner,$(VIEW_CORNERS),\
                       $(FLOW_BUILD)/$(level)/views/$(level)_$(corner).lib))

define level_views
$(FLOW_BUILD)/$(1)/views.inputs: $(FLOW_BUILD)/$(1)/$(ABSTRACT_SOURCE).odb flow/lib/abstract.tcl \
                                 constraints/$(1).func.sdc constraints/$(1).shift.sdc $(VIEWS_$(1)) FORCE
	$$(call stamp,$(LIBS_$(1)))
$(FLOW_BUILD)/$(1)/views/$(1).lef: $(FLOW_BUILD)/$(1)/views.inputs
	@mkdir -p $$(@D)
	for corner in $(VIEW_CORNERS); do \
	    SECONDS=0; $(call view_env,$(1)) VIEW_CORNER=$$$$corner $(openroad) flow/lib/abstract.tcl \
	        $$(call run_log,$$(@D)/$$$$corner.log); \
	done
	for mode in $(VIEW_MODES); do \
	    SECONDS=0; $(call view_env,$(1)) VIEW_MODE=$$$$mode $(openroad) flow/lib/abstract.tcl \
	        $$(call run_log,$$(@D)/$$$$mode.log); \
	done
	$(call view_env,$(1)) $(openroad) flow/lib/abstract.tcl $$(call run_log,$$(@D)/lef.log)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_views,$(level))))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check-%: $(FLOW_BUILD)/%/3_global.odb
	$(flow_env) UTIL_DB=$(FLOW_BUILD)/$*/2_floorplan.odb $(openroad) scripts/utilization.tcl \
	    $(call run_log,$(FLOW_BUILD)/$*/utilization.log)
	@grep -E "^utilization" $(FLOW_BUILD)/$*/utilization.log
	for mode in func shift; do \
	    SECONDS=0; $(flow_env) MODE=$$mode $(openroad) flow/lib/check.tcl $(call run_log,$(FLOW_BUILD)/$*/check_$$mode.log); \
	    grep -E "^check" $(FLOW_BUILD)/$*/check_$$mode.log; \
	done
	$(flow_env) CHECK_DB=$(FLOW_BUILD)/$*/3_global.odb $(openroad) scripts/check_floorplan.tcl \
	    $(call run_log,$(FLOW_BUILD)/$*/check_floorplan.log)
	@grep -E "^floorplan" $(FLOW_BUILD)/$*/check_floorplan.log

# The interpolator through global placement, with its constraint and layout checks.
flow-ci: check-tuba_interp
