# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================
SHELL   := /bin/bash
PYTHON  ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
LEVELS  := tuba_interp tuba_gen tuba_sfg

.PHONY: all vectors unit bench function four-state scan-shift ci early views handoff signoff clean

all: vectors handoff

# ----------------------------------------------------------------------------
# Model vectors
# ----------------------------------------------------------------------------
vectors:
	$(PYTHON) model/vectors.py
	$(PYTHON) model/vectors.py --table saturating --seed 0x5A7E000A --output tests/cases/saturation

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/tuba_sfg.toml --only lock,design,bench --out build/signoff/bench

# The partitions are tested where they stand, in the strip's bench.
function:
	$(SIGNOFF) run signoff/tuba_interp.toml --only lock,design --out build/signoff/ci_tuba_interp
	$(SIGNOFF) run signoff/tuba_gen.toml --only lock,design --out build/signoff/ci_tuba_gen
	$(SIGNOFF) run signoff/tuba_sfg.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_tuba_sfg

unit:
	$(PYTHON) tests/unit/gen/run.py
	sh tests/unit/gen/run_port.sh
	sh tests/unit/interp/run.sh
	sh tests/unit/top/run_gain.sh
	sh tests/unit/top/run_top.sh
	sh tests/unit/top/run_generator_path.sh

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
-include flow/flow.mk

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
four-state:
	bash scripts/four_state_reset.sh

# Needs the final databases of every level.
scan-shift:
	bash scripts/scan_shift.sh

# The strip bench's runs with a monitor on every copy's feedthrough ports,
# and on a copy with two lanes swapped and one tied, which must fail.
.PHONY: feedthrough feedthrough-bad feedthrough-netlist feedthrough-netlist-bad
feedthrough:
	bash scripts/feedthrough.sh

feedthrough-bad:
	bash tests/cases/feedthrough_bad.sh

# The same runs on the final netlists of every level, which must all exist.
feedthrough-netlist:
	FEEDTHROUGH_WORK=build/sim/feedthrough_netlist bash scripts/feedthrough.sh \
	    $(foreach level,$(LEVELS),$(level)=build/$(level)/final.v)

feedthrough-netlist-bad:
	bash tests/cases/feedthrough_netlist_bad.sh

# These need the final databases, netlists and parasitics of every level. Each
# log goes to build/scripts, and its verdict and table are printed.
.PHONY: vt-share flat-timing flat-timing-bad bus-plan bus-plan-bad feed-ports feed-ports-bad

vt-share:
	@mkdir -p build/scripts
	@status=0; for level in $(LEVELS); do \
	    LEVEL=$$level openroad -no_init -threads 2 -exit scripts/vt_share.tcl \
	        > build/scripts/vt_share_$$level.log 2>&1 || status=1; \
	    sed -n '/^vt_share /,$$p' build/scripts/vt_share_$$level.log; \
	done; exit $$status

# tuba_interp's through inputs: sign-off's driver against the half hop's slew,
# with a planted fast edge that the check must catch, and the through paths
# under the specified slew alone.
feed-ports:
	@mkdir -p build/scripts
	@status=0; for corner in slow typical fast; do for part in slew through; do \
	    PART=$$part CORNER=$$corner sta -no_init -threads 2 -exit \
	        scripts/feed_ports.tcl > build/scripts/feed_ports_$${corner}_$$part.log 2>&1 || status=1; \
	    grep '^feed_ports ' build/scripts/feed_ports_$${corner}_$$part.log || echo "feed_ports: no verdict, $$corner $$part"; \
	done; done; \
	bash tests/cases/feed_ports_bad.sh > build/scripts/feed_ports_bad.out 2>&1 || status=1; \
	tail -1 build/scripts/feed_ports_bad.out; exit $$status

# Passes only when the slew part fails on 0 ps input edges.
feed-ports-bad:
	@bash tests/cases/feed_ports_bad.sh

# The port budgets are also checked on parasitics with a planted slow net,
# and the feedthrough lanes with a planted slow buffer, which they must catch.
flat-timing:
	@mkdir -p build/scripts
	@status=0; for corner in slow typical fast; do \
	    CORNER=$$corner sta -no_init -threads 2 -exit scripts/flat_timing.tcl \
	        > build/scripts/flat_timing_$$corner.log 2>&1 || status=1; \
	    sed -n '/^flat_timing /,$$p' build/scripts/flat_timing_$$corner.log; \
	done; \
	bash tests/cases/bad_budget.sh > build/scripts/bad_budget.out 2>&1 || status=1; \
	tail -1 build/scripts/bad_budget.out; \
	bash tests/cases/bad_feedthrough.sh > build/scripts/bad_feedthrough.out 2>&1 || status=1; \
	tail -1 build/scripts/bad_feedthrough.out; exit $$status

# Passes only when flat timing fails on a slow feedthrough buffer in u_interp1.
flat-timing-bad:
	@bash tests/cases/bad_feedthrough.sh

# Passes only when flat timing fails on a net left out of tuba_interp's SPEF.
.PHONY: flat-timing-unannotated-bad
flat-timing-unannotated-bad:
	@bash tests/cases/flat_unannotated.sh

bus-plan:
	@mkdir -p build/scripts
	@openroad -no_init -threads 2 -exit scripts/bus_plan.tcl > build/scripts/bus_plan.log 2>&1; \
	    status=$$?; sed -n '/^bus_plan /,$$p' build/scripts/bus_plan.log; exit $$status

# The check must fail on a placed top with a repeater and a station register
# moved out of place.
bus-plan-bad:
	@mkdir -p build/scripts
	@if openroad -no_init -threads 2 -exit tests/cases/bus_plan_moved_repeater.tcl \
	        > build/scripts/bus_plan_bad.log 2>&1; then \
	    echo "bus-plan-bad: the check passed a broken placement"; exit 1; fi
	@sed -n '/^bus_plan /,/^    bus /p' build/scripts/bus_plan_bad.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The partitions are built first, because the top is placed on their views
# and streamed with their layouts. The top's synthesis needs neither, so it
# runs beside them. Every view is copied from the level's final database and
# its views folder, and then read back.
HANDOFF := build/handoff
CORNERS := slow typical fast

views: abstract-tuba_interp abstract-tuba_gen gds-tuba_interp gds-tuba_gen

handoff: views synth-tuba_sfg
	$(MAKE) gds-tuba_sfg abstract-tuba_sfg
	@for level in $(LEVELS); do \
	    mkdir -p $(HANDOFF)/$$level; \
	    cp build/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	    cp build/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	    cp build/$$level/views/$$level.lef build/$$level/views/$$level.*.sdc $(HANDOFF)/$$level/; \
	    for corner in $(CORNERS); do \
	        cp build/$$level/views/$${level}_$$corner.lib build/$$level/views/$${level}_$$corner.spef $(HANDOFF)/$$level/; \
	    done; \
	done
	$(MAKE) check-handoff
	$(MAKE) check-views check-views-bad

# Sign-off's port_buffers item cannot see the buffer inside a partition, so
# this check stands in for it at the top's ports that a partition drives.
.PHONY: partition-ports partition-ports-bad
partition-ports:
	$(PYTHON) scripts/partition_port_buffers.py build/tuba_sfg/final.v \
	    tuba_interp=build/tuba_interp/final.v tuba_gen=build/tuba_gen/final.v

partition-ports-bad:
	bash tests/cases/partition_ports_bad.sh

# The floorplan check must fail on a placed interpolator with one feedthrough
# pin on another layer, one outside its column, one lane in a strap's rows and
# one M5 blockage over the lanes' rows removed.
.PHONY: floorplan-bad
floorplan-bad: $(FLOW_BUILD)/tuba_interp/3_global.odb
	@mkdir -p build/scripts
	@if LEVEL=tuba_interp CHECK_DB=$< openroad -no_init -threads 2 -exit tests/cases/floorplan_moved_pin.tcl \
	        > build/scripts/floorplan_bad.log 2>&1; then \
	    echo "floorplan-bad: the check passed a broken floorplan"; exit 1; fi
	@grep -E "^floorplan (ports|feedthroughs)|^    ft_|tracks outside the pin strip" build/scripts/floorplan_bad.log

# The ECO stage's check for nets that the router left open, on a planted case
.PHONY: spef-opens-bad
spef-opens-bad:
	bash tests/cases/spef_opens_bad.sh

.PHONY: check-handoff
# The check is also run on a copy with planted faults, which it must find.
check-handoff:
	@mkdir -p build/scripts
	@HANDOFF=$(HANDOFF) $(PYTHON_EXE) scripts/check_handoff.py > build/scripts/check_handoff.log 2>&1; \
	    status=$$?; cat build/scripts/check_handoff.log; \
	    PYTHON_EXE=$(PYTHON_EXE) bash tests/cases/bad_handoff.sh > build/scripts/bad_handoff.log 2>&1 || status=1; \
	    tail -1 build/scripts/bad_handoff.log; \
	    exit $$status

# The partitions' Liberty views are held to their own netlists and SPEF, at
# every corner, and the check must fail on a view with one arc planted short.
.PHONY: check-views check-views-bad
check-views:
	@mkdir -p build/scripts
	@HANDOFF=$(HANDOFF) $(PYTHON) scripts/check_views.py > build/scripts/check_views.log 2>&1; \
	    status=$$?; cat build/scripts/check_views.log; exit $$status

check-views-bad:
	@mkdir -p build/scripts
	@PYTHON_EXE=$(PYTHON) bash tests/cases/bad_view.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from the checkout to GDS, then the command on each level and
# the project's own scripts. It takes hours, so it runs as parallel jobs: the
# partitions are built side by side, their sign-off runs one at a time beside
# the strip's flow, and the scripts beside the strip's sign-off. With the
# flow's thread counts and the cores below, no more than 15 cores are busy.
BUMPS := signoff/tuba_sfg.bumps.toml
FEEDS := signoff/tuba_interp.feeds.toml

SIGNOFF_JOBS              ?= 4
SIGNOFF_CORES_tuba_interp ?= 6
SIGNOFF_CORES_tuba_gen    ?= 6
SIGNOFF_CORES_tuba_sfg    ?= 8
SIGNOFF_RUNS              := $(addprefix signoff-,$(LEVELS))
SIGNOFF_FAILED            := build/signoff_failed

.PHONY: signoff-all signoff-scripts $(SIGNOFF_RUNS)

signoff:
	rm -rf $(SIGNOFF_FAILED)
	$(MAKE) -j $(SIGNOFF_JOBS) signoff-all

# A job that fails leaves a mark and stops no other job.
$(SIGNOFF_RUNS): signoff-%:
	@mkdir -p $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES_$*) --out build/signoff/$* || touch $(SIGNOFF_FAILED)/$@

# The strip's levels check reads the partitions' runs.
signoff-tuba_interp: gds-tuba_interp abstract-tuba_interp
signoff-tuba_gen: gds-tuba_gen abstract-tuba_gen | signoff-tuba_interp
signoff-tuba_sfg: signoff-tuba_interp signoff-tuba_gen handoff

signoff-scripts: handoff
	@mkdir -p $(SIGNOFF_FAILED)
	$(MAKE) four-state || touch $(SIGNOFF_FAILED)/four-state
	$(MAKE) scan-shift || touch $(SIGNOFF_FAILED)/scan-shift
	$(MAKE) feedthrough || touch $(SIGNOFF_FAILED)/feedthrough
	$(MAKE) feedthrough-netlist || touch $(SIGNOFF_FAILED)/feedthrough-netlist
	$(MAKE) vt-share || touch $(SIGNOFF_FAILED)/vt-share
	$(MAKE) feed-ports || touch $(SIGNOFF_FAILED)/feed-ports
	$(MAKE) flat-timing || touch $(SIGNOFF_FAILED)/flat-timing
	$(MAKE) bus-plan || touch $(SIGNOFF_FAILED)/bus-plan
	$(MAKE) partition-ports || touch $(SIGNOFF_FAILED)/partition-ports

signoff-all: signoff-tuba_sfg signoff-scripts
	@test -d $(SIGNOFF_FAILED) || { echo "signoff: $(SIGNOFF_FAILED) is missing"; exit 1; }
	@failed="$$(ls $(SIGNOFF_FAILED))"; \
	    if [ -n "$$failed" ]; then echo "signoff: failed:" $$failed; exit 1; fi

# The bump feed points are generated from the top's floorplan and committed.
bumps: floorplan-tuba_sfg
	BUMP_DB=build/tuba_sfg/2_floorplan.odb BUMP_OUT=$(BUMPS) openroad -no_init -exit scripts/bumps.tcl

# So are the interpolator's, at the top's M6 straps over its M5 supply pins.
feeds: floorplan-tuba_sfg
	FEED_DB=build/tuba_sfg/2_floorplan.odb FEED_OUT=$(FEEDS) openroad -no_init -exit scripts/interp_feeds.tcl

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
early: flow-ci synth-tuba_gen synth-tuba_sfg
	$(SIGNOFF) run signoff/tuba_interp.toml --early $(FLOW_BUILD)/tuba_interp/3_global.odb \
	    --out build/signoff/early_tuba_interp
	$(SIGNOFF) run signoff/tuba_gen.toml --early $(FLOW_BUILD)/tuba_gen/synth.v \
	    --out build/signoff/early_tuba_gen
	$(SIGNOFF) run signoff/tuba_sfg.toml --early $(FLOW_BUILD)/tuba_sfg/synth.v \
	    --out build/signoff/early_tuba_sfg

ci: unit four-state feedthrough function early floorplan-bad partition-ports-bad spef-opens-bad

clean:
	rm -rf build/*
