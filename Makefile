SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE ci model-test lane-synth lane-floorplan lane-place lane-check lane-check-fault lane-early top-synth top-early

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export LIB_DIR := $(CURDIR)/build/flow/lib
export THREADS := 4
export OMP_NUM_THREADS := $(THREADS)

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit -threads $(THREADS)
SIGNOFF ?= signoff

RTL := $(wildcard rtl/*.sv)
SYNTH_SCRIPTS := flow/scripts/1_synth.tcl flow/scripts/kit.tcl flow/scripts/abc_delay.script
PHYS_SCRIPTS := flow/scripts/kit.tcl flow/scripts/load.tcl

# a stage reruns only when the hash of its inputs changes
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the same, with one more line of settings that change the stage's result, such as a thread count
define stamp_with
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run-time copy of the kit's Liberty, unpacked once
$(LIB_DIR)/.unpacked:
	@mkdir -p $(LIB_DIR)
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_{SS,TT,FF}_nldm_2*.lib*; do \
	  name=$$(basename $$file .gz); \
	  if [[ $$file == *.gz ]]; then zcat $$file > $(LIB_DIR)/$$name; else cp $$file $(LIB_DIR)/$$name; fi; \
	done
	touch $@

# lane partition
LANE := build/fac_lane
LANE_CONFIG := flow/config/fac_lane.tcl
LANE_RTL := $(shell cat flow/config/fac_lane.files) flow/config/fac_lane.files
LANE_ENV := FLOW_CONFIG=$(LANE_CONFIG) BUILD_DIR=$(LANE)

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-place: $(LANE)/3_place.odb

$(LANE)/stamps/synth: $(LANE_RTL) $(SYNTH_SCRIPTS) $(LANE_CONFIG) FORCE
	$(stamp)

$(LANE)/1_synth.v: $(LANE)/stamps/synth | $(LIB_DIR)/.unpacked
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) /usr/bin/time -f "synth %e s %M kB" $(YOSYS) -c flow/scripts/1_synth.tcl -l $(LANE)/logs/1_synth.log > /dev/null \
	  || (tail -n 20 $(LANE)/logs/1_synth.log; false)
	@awk '/ cells$$/ {print "$(LANE)/1_synth.v:", $$1, "cells"; exit}' $(LANE)/reports/synth_stat.txt

$(LANE)/stamps/floorplan: $(LANE)/1_synth.v flow/scripts/2_floorplan.tcl flow/scripts/scan_swap.tcl \
    flow/sdc/fac_lane.sdc $(PHYS_SCRIPTS) $(LANE_CONFIG) FORCE
	$(stamp)

$(LANE)/2_floorplan.odb: $(LANE)/stamps/floorplan
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) /usr/bin/time -f "floorplan %e s %M kB" $(OPENROAD) flow/scripts/2_floorplan.tcl -log $(LANE)/logs/2_floorplan.log > /dev/null \
	  || (tail -n 20 $(LANE)/logs/2_floorplan.log; false)

$(LANE)/stamps/place: $(LANE)/2_floorplan.odb flow/scripts/3_place.tcl flow/scripts/scan_stitch.tcl flow/sdc/fac_lane.sdc $(PHYS_SCRIPTS) $(LANE_CONFIG) FORCE
	$(stamp)

$(LANE)/3_place.odb: $(LANE)/stamps/place
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) /usr/bin/time -f "place %e s %M kB" $(OPENROAD) flow/scripts/3_place.tcl -log $(LANE)/logs/3_place.log > /dev/null \
	  || (tail -n 20 $(LANE)/logs/3_place.log; false)
	cat $(LANE)/reports/place_slack.txt

lane-check: $(LANE)/3_place.odb flow/scripts/check_floorplan.tcl
	$(LANE_ENV) $(OPENROAD) flow/scripts/check_floorplan.tcl

# the check must fail on settings with the pins on the wrong edge
lane-check-fault: $(LANE)/3_place.odb flow/scripts/check_floorplan.tcl
	@mkdir -p build/faults
	sed 's/^set pin_side west/set pin_side east/' $(LANE_CONFIG) > build/faults/fac_lane_east.tcl
	@if FLOW_CONFIG=build/faults/fac_lane_east.tcl BUILD_DIR=$(LANE) $(OPENROAD) flow/scripts/check_floorplan.tcl > build/faults/check_floorplan.log 2>&1; \
	  then echo "floorplan check passed a lane with its pins on the east edge"; false; \
	  else grep '^FAIL' build/faults/check_floorplan.log; echo "floorplan check failed on the bad input, as it must"; fi

lane-early: $(LANE)/3_place.odb
	$(SIGNOFF) run signoff/fac_lane.toml --early $(LANE)/3_place.odb --out build/signoff_early/fac_lane

# top level
TOP := build/urtica_fac
TOP_CONFIG := flow/config/urtica_fac.tcl
TOP_ENV := FLOW_CONFIG=$(TOP_CONFIG) BUILD_DIR=$(TOP)

top-synth: $(TOP)/1_synth.v

$(TOP)/stamps/synth: $(RTL) $(SYNTH_SCRIPTS) $(TOP_CONFIG) FORCE
	$(stamp)

$(TOP)/1_synth.v: $(TOP)/stamps/synth | $(LIB_DIR)/.unpacked
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) /usr/bin/time -f "synth %e s %M kB" $(YOSYS) -c flow/scripts/1_synth.tcl -l $(TOP)/logs/1_synth.log > /dev/null \
	  || (tail -n 20 $(TOP)/logs/1_synth.log; false)
	@awk '/ cells$$/ {print "$(TOP)/1_synth.v:", $$1, "cells"; exit}' $(TOP)/reports/synth_stat.txt

top-early: $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/urtica_fac.toml --early $(TOP)/1_synth.v --out build/signoff_early/urtica_fac

include flow/top.mk
include flow/reset.mk
include flow/lane_route.mk
include flow/handoff.mk
include flow/targets.mk
include flow/scan.mk

# Both levels from a clean checkout to GDS, the flow's own checks with their bad inputs, the hand-off
# package and sign-off. The lane's sign-off runs beside the top's flow, and the top's beside the own
# checks and the hand-off; the top's starts once the lane's has ended, since its 'levels' check reads
# the lane's report. Each sign-off run is made whatever the rest gives, and the target fails if any
# part fails. SIGNOFF_FLAGS=--release applies the release bars to both runs. Each run's output is
# kept in build/signoff/NAME.txt.
.PHONY: signoff
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_LANE_CORES := 2
SIGNOFF_TOP_CORES := 6
signoff:
	$(MAKE) lane-final lane-views
	@mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(SIGNOFF) run signoff/fac_lane.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_LANE_CORES) --out $(SIGNOFF_OUT)/fac_lane \
	  > $(SIGNOFF_OUT)/fac_lane.txt 2>&1 & lane=$$!; \
	$(MAKE) top-final || status=1; \
	wait $$lane || status=1; \
	$(SIGNOFF) run signoff/urtica_fac.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_CORES) --out $(SIGNOFF_OUT)/urtica_fac \
	  > $(SIGNOFF_OUT)/urtica_fac.txt 2>&1 & top=$$!; \
	$(MAKE) -k LANE_FLUSH_DB=$(LANE)/6_final.odb TOP_FLUSH_DB=$(TOP)/6_final.odb \
	  lane-check lane-check-fault lane-targets lane-targets-fault lane-scan-flush lane-scan-flush-fault \
	  top-targets top-targets-fault top-scan-flush top-scan-flush-fault top-capture top-capture-fault \
	  reset-check reset-check-fault flat-timing flat-timing-fault handoff || status=1; \
	wait $$top || status=1; \
	tail -n 1 $(SIGNOFF_OUT)/fac_lane.txt $(SIGNOFF_OUT)/urtica_fac.txt; \
	exit $$status

# checks run on every merge
SIGNOFF_CI := build/signoff_ci

model-test:
	python3 -m pytest -q tests

# make is called through MAKE_COMMAND, so that make -n prints this recipe and runs none of its steps
ci:
	@passed=0; \
	step() { \
	  if "$$@"; then passed=$$((passed + 1)); \
	  else echo "ci: $$passed passed, 1 failed ($$*)"; exit 1; fi; \
	}; \
	step $(MAKE_COMMAND) model-test; \
	step $(SIGNOFF) run signoff/urtica_fac.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/urtica_fac; \
	step $(SIGNOFF) run signoff/fac_lane.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/fac_lane; \
	for target in reset-check reset-check-fault lane-place lane-check lane-check-fault lane-scan-flush \
	    lane-scan-flush-fault lane-early top-early; do \
	  step $(MAKE_COMMAND) $$target; \
	done; \
	echo "ci: $$passed passed, 0 failed"
