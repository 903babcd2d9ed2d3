.PHONY: lane-views top-floorplan top-place pictures

# lane views for the top, from the finished lane
LANE_VIEWS := $(LANE)/views
LANE_VIEW_FILES := $(LANE_VIEWS)/fac_lane.lef $(foreach corner,slow typical fast,$(LANE_VIEWS)/fac_lane_$(corner).lib)

lane-views: $(LANE_VIEW_FILES)

$(LANE)/stamps/abstract: $(LANE)/6_final.odb flow/scripts/top_lane_abstract.tcl $(PHYS_SCRIPTS) $(LANE_CONFIG) FORCE
	$(stamp)

$(LANE_VIEWS)/fac_lane.lef: $(LANE)/stamps/abstract
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) $(OPENROAD) flow/scripts/top_lane_abstract.tcl -log $(LANE)/logs/views_lef.log > /dev/null

$(LANE)/stamps/timing: $(LANE)/6_final.odb $(LANE)/6_final.spef flow/scripts/top_lane_timing.tcl flow/sdc/fac_lane.sdc \
    $(PHYS_SCRIPTS) $(LANE_CONFIG) FORCE
	$(stamp)

# one session a corner
$(LANE_VIEWS)/fac_lane_%.lib: $(LANE)/stamps/timing
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) VIEW_CORNER=$* $(OPENROAD) flow/scripts/top_lane_timing.tcl -log $(LANE)/logs/views_$*.log > /dev/null

# top floorplan and placement
TOP_PHYS_ENV := $(TOP_ENV) LANE_VIEWS=$(LANE_VIEWS)

top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb

$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(LANE_VIEW_FILES) flow/scripts/top_floorplan.tcl \
    flow/scripts/scan_swap.tcl flow/sdc/urtica_fac.sdc $(PHYS_SCRIPTS) $(TOP_CONFIG) FORCE
	$(stamp)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	@mkdir -p $(TOP)/logs
	$(TOP_PHYS_ENV) /usr/bin/time -f "floorplan %e s %M kB" $(OPENROAD) flow/scripts/top_floorplan.tcl -log $(TOP)/logs/2_floorplan.log > /dev/null
	cat $(TOP)/reports/floorplan.txt

$(TOP)/stamps/place: $(TOP)/2_floorplan.odb $(LANE_VIEW_FILES) flow/scripts/top_place.tcl flow/scripts/scan_stitch.tcl flow/sdc/urtica_fac.sdc \
    $(PHYS_SCRIPTS) $(TOP_CONFIG) FORCE
	$(stamp)

$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(TOP_PHYS_ENV) /usr/bin/time -f "place %e s %M kB" $(OPENROAD) flow/scripts/top_place.tcl -log $(TOP)/logs/3_place.log > /dev/null
	cat $(TOP)/reports/place_slack.txt

# layout pictures for the run records
PICTURE_ENV := QT_QPA_PLATFORM=offscreen

pictures: $(LANE)/3_place.odb $(TOP)/3_place.odb
	@mkdir -p build/pictures
	$(LANE_ENV) $(PICTURE_ENV) PICTURE_DB=$(LANE)/3_place.odb PICTURE_PNG=$(CURDIR)/build/pictures/lane_place.png PICTURE_WIDTH=300 \
	  $(OPENROAD) flow/scripts/picture.tcl > /dev/null
	$(TOP_ENV) $(PICTURE_ENV) PICTURE_DB=$(TOP)/3_place.odb PICTURE_PNG=$(CURDIR)/build/pictures/top_place.png PICTURE_WIDTH=900 \
	  $(OPENROAD) flow/scripts/picture.tcl > /dev/null

# scan chains, stitched in the lane's place step
.PHONY: lane-scan-chains lane-scan-flush lane-scan-flush-fault
LANE_CHAINS := $(LANE)/scan_chains.txt
# the placed database in CI, the final one in make signoff
LANE_FLUSH_DB ?= $(LANE)/3_place.odb

lane-scan-chains: $(LANE_FLUSH_DB)
	@test -s $(LANE_CHAINS) || (echo "FAIL $(LANE_CHAINS) is missing"; false)
	@grep '^chain' $(LANE_CHAINS)

lane-scan-flush: lane-scan-chains
	python3 scripts/scan_flush.py --database $(LANE_FLUSH_DB) --chains $(LANE_CHAINS) --work build/scan_flush/lane

# the flush must fail on a chain that skips one flop
lane-scan-flush-fault: lane-scan-chains
	@mkdir -p build/scan_flush
	@if python3 scripts/scan_flush.py --database $(LANE_FLUSH_DB) --chains $(LANE_CHAINS) --work build/scan_flush/fault \
	    --skip 3 100 > build/scan_flush/fault.log 2>&1; \
	  then echo "scan flush passed a chain that skips a flop"; false; \
	  else grep -E 'now shifts|FAIL' build/scan_flush/fault.log; echo "scan flush failed on the broken chain, as it must"; fi

# top clock tree, routing and GDS, with the finished lane's views
.PHONY: top-cts top-route top-final
TOP_MODES := func bist shift capture

top-cts: $(TOP)/4_cts.odb $(TOP)/reports/4_cts_slack.txt
top-route: $(TOP)/5_route.odb $(TOP)/reports/5_route_slack.txt
top-final: $(TOP)/reports/5_eco_fix_slack.txt $(TOP)/6_final.gds

$(TOP)/stamps/cts: $(TOP)/3_place.odb $(LANE_VIEW_FILES) flow/scripts/4_cts.tcl flow/scripts/top_cts_fix.tcl flow/scripts/top_port_arrivals.tcl flow/scripts/top_tree_balance.tcl flow/scripts/top_clock_leaves.tcl flow/scripts/top_tree_taps.tcl flow/scripts/top_tree_pad.tcl flow/scripts/top_port_registers.tcl flow/sdc/urtica_fac.sdc $(PHYS_SCRIPTS) $(TOP_CONFIG) FORCE
	$(stamp)

$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	$(TOP_PHYS_ENV) /usr/bin/time -f "cts %e s %M kB" $(OPENROAD) flow/scripts/4_cts.tcl -log $(TOP)/logs/4_cts.log > /dev/null \
	  || (tail -n 20 $(TOP)/logs/4_cts.log; false)
	cat $(TOP)/reports/cts_clock.txt

$(TOP)/stamps/route: $(TOP)/4_cts.odb $(LANE_VIEW_FILES) flow/scripts/5_route.tcl flow/scripts/top_route_setup.tcl flow/sdc/urtica_fac.sdc $(PHYS_SCRIPTS) $(TOP_CONFIG) FORCE
	$(call stamp_with,threads $(TOP_ROUTE_THREADS))

# The top's detailed routing and ECO take most of the build's time, so they run alone at a thread
# count of their own, pinned like the rest and kept in their stamps. The count reaches the session
# through THREADS, which load.tcl sets after the command line's -threads.
TOP_ROUTE_THREADS := 12

$(TOP)/5_route.odb: $(TOP)/stamps/route
	$(TOP_PHYS_ENV) THREADS=$(TOP_ROUTE_THREADS) OMP_NUM_THREADS=$(TOP_ROUTE_THREADS) /usr/bin/time -f "route %e s %M kB" \
	  openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/scripts/5_route.tcl -log $(TOP)/logs/5_route.log > /dev/null \
	  || (tail -n 20 $(TOP)/logs/5_route.log; false)
	cat $(TOP)/reports/route_slack.txt

$(TOP)/reports/%_slack.txt: $(TOP)/%.odb flow/scripts/mode_slack.tcl
	printf '%s\n' $(TOP_MODES) | xargs -P 4 -I {} env $(TOP_PHYS_ENV) SLACK_DB=$< \
	  SLACK_SPEF=$(if $(filter 5_route 5_eco 5_eco_fix,$*),$(TOP)/$*.spef) SLACK_MODE={} SLACK_REPORT=$(TOP)/reports/$*_{}.txt \
	  openroad -no_init -exit -threads 1 flow/scripts/mode_slack.tcl -log $(TOP)/logs/$*_{}.log > $(TOP)/logs/$*_slack.out
	cat $(foreach mode,$(TOP_MODES),$(TOP)/reports/$*_$(mode).txt) > $@
	cat $@

# timing ECO on the routed top, with extracted parasitics and rerouting of the changed nets only
.PHONY: top-eco
top-eco: $(TOP)/5_eco_fix.odb $(TOP)/reports/5_eco_fix_slack.txt

$(TOP)/stamps/eco: $(TOP)/5_route.odb $(TOP)/5_route.spef $(LANE_VIEW_FILES) flow/scripts/5_eco.tcl flow/scripts/eco_vt.tcl flow/scripts/eco_vt_hold.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_guides.tcl flow/scripts/eco_slew.tcl \
    flow/scripts/top_port_registers.tcl flow/scripts/top_route_setup.tcl \
    flow/sdc/urtica_fac.sdc $(PHYS_SCRIPTS) $(TOP_CONFIG) FORCE
	$(call stamp_with,threads $(TOP_ROUTE_THREADS))

# Two rounds (5_eco.tcl): every repair on the routed database, then slew and load alone on the first
# round's extraction.
$(TOP)/5_eco.odb $(TOP)/5_eco.spef &: $(TOP)/stamps/eco
	$(TOP_PHYS_ENV) THREADS=$(TOP_ROUTE_THREADS) OMP_NUM_THREADS=$(TOP_ROUTE_THREADS) ECO_ROUND=full ECO_SOURCE=5_route ECO_TARGET=5_eco_full \
	  /usr/bin/time -f "eco %e s %M kB" \
	  openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/scripts/5_eco.tcl -log $(TOP)/logs/5_eco_full.log > /dev/null \
	  || (tail -n 20 $(TOP)/logs/5_eco_full.log; false)
	$(TOP_PHYS_ENV) THREADS=$(TOP_ROUTE_THREADS) OMP_NUM_THREADS=$(TOP_ROUTE_THREADS) ECO_ROUND=slew ECO_SOURCE=5_eco_full ECO_TARGET=5_eco \
	  /usr/bin/time -f "eco slew round %e s %M kB" \
	  openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/scripts/5_eco.tcl -log $(TOP)/logs/5_eco.log > /dev/null \
	  || (tail -n 20 $(TOP)/logs/5_eco.log; false)
	cat $(TOP)/reports/eco_slack.txt

# The fix round (5_eco_fix.tcl), on the slew round's database and extraction: buffers that drive a pin
# over its slew or load limit are sized up, and hold is repaired again with every net extracted.
$(TOP)/stamps/eco_fix: $(TOP)/5_eco.odb $(TOP)/5_eco.spef flow/scripts/5_eco_fix.tcl flow/scripts/eco_guides.tcl \
    flow/scripts/top_route_setup.tcl flow/sdc/urtica_fac.sdc $(PHYS_SCRIPTS) $(TOP_CONFIG) FORCE
	$(call stamp_with,threads $(TOP_ROUTE_THREADS))

# It runs in two parts: clock gates that the tree builder cloned first, then sizing and hold on the
# first part's extraction.
$(TOP)/5_eco_fix.odb $(TOP)/5_eco_fix.spef &: $(TOP)/stamps/eco_fix
	$(TOP_PHYS_ENV) THREADS=$(TOP_ROUTE_THREADS) OMP_NUM_THREADS=$(TOP_ROUTE_THREADS) \
	  ECO_FIX_SOURCE=5_eco ECO_FIX_TARGET=5_eco_gates ECO_FIX_STEPS=gates /usr/bin/time -f "eco fix round, gates %e s %M kB" \
	  openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/scripts/5_eco_fix.tcl -log $(TOP)/logs/5_eco_gates.log > /dev/null \
	  || (tail -n 20 $(TOP)/logs/5_eco_gates.log; false)
	$(TOP_PHYS_ENV) THREADS=$(TOP_ROUTE_THREADS) OMP_NUM_THREADS=$(TOP_ROUTE_THREADS) \
	  ECO_FIX_SOURCE=5_eco_gates ECO_FIX_TARGET=5_eco_fix ECO_FIX_STEPS="sizing hold" /usr/bin/time -f "eco fix round, sizing and hold %e s %M kB" \
	  openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) flow/scripts/5_eco_fix.tcl -log $(TOP)/logs/5_eco_fix.log > /dev/null \
	  || (tail -n 20 $(TOP)/logs/5_eco_fix.log; false)

$(TOP)/stamps/final: $(TOP)/5_eco_fix.odb flow/scripts/6_final.tcl $(PHYS_SCRIPTS) $(TOP_CONFIG) FORCE
	$(stamp)

$(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP)/6_final.def &: $(TOP)/stamps/final
	$(TOP_PHYS_ENV) FINAL_SOURCE=5_eco_fix /usr/bin/time -f "final %e s %M kB" $(OPENROAD) flow/scripts/6_final.tcl -log $(TOP)/logs/6_final.log > /dev/null \
	  || (tail -n 20 $(TOP)/logs/6_final.log; false)
	cat $(TOP)/reports/final.txt

$(TOP)/stamps/stream: $(TOP)/6_final.def $(LANE)/6_final.gds flow/scripts/stream.py FORCE
	$(stamp)

$(TOP)/6_final.gds: $(TOP)/stamps/stream
	STREAM_TOP=urtica_fac STREAM_DEF=$(TOP)/6_final.def STREAM_OUT=$@ STREAM_EMPTY_OK='^fakeram' \
	  STREAM_LEFS="$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(LANE_VIEWS)/fac_lane.lef" \
	  STREAM_CELL_GDS="$(KIT_GDS)" STREAM_BLOCK_GDS=$(LANE)/6_final.gds \
	  $(PYTHON) flow/scripts/stream.py > $(TOP)/logs/6_stream.log 2>&1 || (tail -n 20 $(TOP)/logs/6_stream.log; false)
	tail -n 1 $(TOP)/logs/6_stream.log

# flat timing of the top with the lanes' netlists and parasitics, one session a mode and corner
.PHONY: flat-timing flat-timing-fault
FLAT := build/flat_timing
FLAT_INPUTS := $(TOP)/6_final.odb $(LANE)/6_final.odb flow/scripts/flat_timing.tcl flow/scripts/flat_reference.tcl \
  flow/sdc/urtica_fac.sdc

define flat_run
	@mkdir -p $(1)
	for mode in $(TOP_MODES); do for corner in slow fast; do echo $$mode $$corner; done; done \
	  | xargs -P 4 -L 1 sh -c 'FLAT_MODE=$$0 FLAT_CORNER=$$1 FLAT_SDC=$(2) FLAT_REPORT=$(1)/$$0_$$1.txt \
	    sta -no_init -exit -threads 1 flow/scripts/flat_timing.tcl > $(1)/$$0_$$1.log 2>&1 || echo "$$0 $$1 session failed"'
	cat $(foreach mode,$(TOP_MODES),$(1)/$(mode)_slow.txt $(1)/$(mode)_fast.txt) > $(1)/summary.txt
	awk '{print} $$6 + 0 < 0 || $$11 + 0 < 0 || $$13 + 0 > 0 {bad++} END {if (NR != 8) {print "flat timing: " NR " of 8 results"; exit 1} \
	  if (bad) {print "flat timing: " bad " results negative or with unannotated drivers"; exit 1}}' $(1)/summary.txt
endef

flat-timing: $(FLAT_INPUTS)
	$(call flat_run,$(FLAT),flow/sdc/urtica_fac.sdc)

# the check must fail with the core clock at twice its frequency
flat-timing-fault: $(FLAT_INPUTS)
	@mkdir -p build/faults
	sed 's/^\( *set core_period\) 1000$$/\1 500/' flow/sdc/urtica_fac.sdc > build/faults/urtica_fac_fast.sdc
	@if cmp -s flow/sdc/urtica_fac.sdc build/faults/urtica_fac_fast.sdc; then echo "fault not planted"; false; fi
	@if $(MAKE) --no-print-directory flat-timing-run FLAT_DIR=build/faults/flat_timing FLAT_FAULT_SDC=build/faults/urtica_fac_fast.sdc; \
	  then echo "flat timing passed a core clock of 500 ps"; false; else echo "flat timing failed on the bad input, as it must"; fi

.PHONY: flat-timing-run
flat-timing-run:
	$(call flat_run,$(FLAT_DIR),$(FLAT_FAULT_SDC))
