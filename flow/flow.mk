# ==============================================================================
# flow.mk : implementation flow targets per level
# ==============================================================================

FLOW_THREADS    ?= 4
FLOW_BUILD      ?= build
FLOW_PARTITIONS := tuba_interp tuba_gen
FLOW_LEVELS     := $(FLOW_PARTITIONS) tuba_sfg

RTL_COMMON      := $(wildcard rtl/common/*.sv)
RTL_tuba_interp := $(RTL_COMMON) $(wildcard rtl/interp/*.sv)
RTL_tuba_gen    := $(RTL_COMMON) $(wildcard rtl/gen/*.sv)
RTL_tuba_sfg    := $(RTL_COMMON) $(wildcard rtl/top/*.sv rtl/interp/*.sv rtl/gen/*.sv)

VIEWS_tuba_sfg  := $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level).lef)

FLOW_BASE := flow/lib/common.tcl flow/lib/platform.tcl flow/lib/scan.tcl
flow_env   = LEVEL=$* BUILD_DIR=$(FLOW_BUILD)/$* THREADS=$(FLOW_THREADS) TMPDIR=/tmp
view_env   = LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) THREADS=$(FLOW_THREADS)
openroad  := openroad -no_init -exit
run_log    = > $(1) 2>&1 || { tail -20 $(1); exit 1; }

.SECONDEXPANSION:
.PRECIOUS: $(FLOW_BUILD)/%/synth.v $(FLOW_BUILD)/%/2_floorplan.odb $(FLOW_BUILD)/%/3_global.odb $(FLOW_BUILD)/%/3_place.odb

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
synth-%:     $(FLOW_BUILD)/%/synth.v ;
floorplan-%: $(FLOW_BUILD)/%/2_floorplan.odb ;
global-%:    $(FLOW_BUILD)/%/3_global.odb ;
place-%:     $(FLOW_BUILD)/%/3_place.odb ;
cts-%:       $(FLOW_BUILD)/%/4_cts.odb ;
abstract-%:  $(FLOW_BUILD)/$$*/views/$$*.lef ;

$(FLOW_BUILD)/%/synth.v: $$(RTL_$$*) flow/lib/synth.tcl flow/lib/platform.tcl
	@mkdir -p $(@D)
	$(flow_env) yosys -c flow/lib/synth.tcl $(call run_log,$(@D)/synth.log)
	@grep -m1 -E " cells$$" $(@D)/synth_stat.txt

$(FLOW_BUILD)/%/2_floorplan.odb: $(FLOW_BUILD)/%/synth.v $$(VIEWS_$$*) $(FLOW_BASE) \
                                 flow/%/floorplan.tcl flow/%/setup.tcl constraints/%.func.sdc
	$(flow_env) $(openroad) flow/$*/floorplan.tcl $(call run_log,$(@D)/floorplan.log)
	-$(flow_env) UTIL_DB=$@ $(openroad) scripts/utilization.tcl > $(@D)/utilization.log 2>&1
	@grep -E "^utilization" $(@D)/utilization.log

$(FLOW_BUILD)/%/3_global.odb: $(FLOW_BUILD)/%/2_floorplan.odb flow/lib/global.tcl
	$(flow_env) $(openroad) flow/lib/global.tcl $(call run_log,$(@D)/global.log)
	@grep -E "^global " $(@D)/global.log

$(FLOW_BUILD)/%/3_place.odb: $(FLOW_BUILD)/%/3_global.odb flow/lib/place.tcl flow/lib/picture.py
	$(flow_env) $(openroad) flow/lib/place.tcl $(call run_log,$(@D)/place.log)
	@grep -E "^(design|3_place) " $(@D)/place.log

$(FLOW_BUILD)/%/4_cts.odb: $(FLOW_BUILD)/%/3_place.odb flow/lib/clock.tcl
	$(flow_env) $(openroad) flow/lib/clock.tcl $(call run_log,$(@D)/clock.log)
	@grep -E "^(tree|4_cts) " $(@D)/clock.log

# ------------------------------------------------------------------------------
# Partition views for the top
# ------------------------------------------------------------------------------
# Each timing view is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
define partition_views
$(FLOW_BUILD)/$(1)/views/$(1).lef: $(FLOW_BUILD)/$(1)/3_place.odb flow/lib/abstract.tcl constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	for corner in slow typical fast; do \
	    $(call view_env,$(1)) VIEW_CORNER=$$$$corner $(openroad) flow/lib/abstract.tcl \
	        $$(call run_log,$$(@D)/$$$$corner.log); \
	done
	$(call view_env,$(1)) $(openroad) flow/lib/abstract.tcl $$(call run_log,$$(@D)/lef.log)
endef
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call partition_views,$(level))))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check-%: $(FLOW_BUILD)/%/3_global.odb
	$(flow_env) UTIL_DB=$(FLOW_BUILD)/$*/2_floorplan.odb $(openroad) scripts/utilization.tcl \
	    $(call run_log,$(FLOW_BUILD)/$*/utilization.log)
	@grep -E "^utilization" $(FLOW_BUILD)/$*/utilization.log
	for mode in func shift; do \
	    $(flow_env) MODE=$$mode $(openroad) flow/lib/check.tcl $(call run_log,$(FLOW_BUILD)/$*/check_$$mode.log); \
	    grep -E "^check" $(FLOW_BUILD)/$*/check_$$mode.log; \
	done
	$(flow_env) CHECK_DB=$(FLOW_BUILD)/$*/3_global.odb $(openroad) scripts/check_floorplan.tcl \
	    $(call run_log,$(FLOW_BUILD)/$*/check_floorplan.log)
	@grep -E "^floorplan" $(FLOW_BUILD)/$*/check_floorplan.log

# The interpolator through global placement, with its constraint and layout checks.
flow-ci: check-tuba_interp
