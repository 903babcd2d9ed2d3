.PHONY: lane-cts lane-route

LANE_MODES := func bist shift capture

lane-cts: $(LANE)/4_cts.odb $(LANE)/reports/4_cts_slack.txt
lane-route: $(LANE)/5_route.odb $(LANE)/reports/5_route_slack.txt

$(LANE)/stamps/cts: $(LANE)/3_place.odb flow/scripts/4_cts.tcl flow/sdc/fac_lane.sdc $(PHYS_SCRIPTS) $(LANE_CONFIG) FORCE
	$(stamp)

$(LANE)/4_cts.odb: $(LANE)/stamps/cts
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) /usr/bin/time -f "cts %e s %M kB" $(OPENROAD) flow/scripts/4_cts.tcl -log $(LANE)/logs/4_cts.log > /dev/null \
	  || (tail -n 20 $(LANE)/logs/4_cts.log; false)
	cat $(LANE)/reports/cts_clock.txt

# The lane's detailed routing runs alone, so it takes a thread count of its own, pinned like the rest
# and kept in the stage's stamp: the router's result depends on it.
LANE_ROUTE_THREADS := 12

$(LANE)/stamps/route: $(LANE)/4_cts.odb flow/scripts/5_route.tcl flow/sdc/fac_lane.sdc $(PHYS_SCRIPTS) $(LANE_CONFIG) FORCE
	$(call stamp_with,threads $(LANE_ROUTE_THREADS))

$(LANE)/5_route.odb: $(LANE)/stamps/route
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) THREADS=$(LANE_ROUTE_THREADS) OMP_NUM_THREADS=$(LANE_ROUTE_THREADS) /usr/bin/time -f "route %e s %M kB" \
	  openroad -no_init -exit -threads $(LANE_ROUTE_THREADS) flow/scripts/5_route.tcl -log $(LANE)/logs/5_route.log > /dev/null \
	  || (tail -n 20 $(LANE)/logs/5_route.log; false)
	sed -n '/Final congestion report/,/^Total/p' $(LANE)/logs/5_route.log > $(LANE)/reports/congestion.txt
	cat $(LANE)/reports/congestion.txt $(LANE)/reports/route_slack.txt

# One session a mode, as sign-off times them. A port delay that counts from a reference pin is not
# replaced cleanly by the next mode's constraints in the same session.
$(LANE)/reports/%_slack.txt: $(LANE)/%.odb flow/scripts/mode_slack.tcl
	printf '%s\n' $(LANE_MODES) | xargs -P 4 -I {} env $(LANE_ENV) SLACK_DB=$< \
	  SLACK_SPEF=$(if $(filter 5_route,$*),$(LANE)/5_route.spef) SLACK_MODE={} SLACK_REPORT=$(LANE)/reports/$*_{}.txt \
	  openroad -no_init -exit -threads 1 flow/scripts/mode_slack.tcl -log $(LANE)/logs/$*_{}.log > $(LANE)/logs/$*_slack.out
	cat $(foreach mode,$(LANE_MODES),$(LANE)/reports/$*_$(mode).txt) > $@
	cat $@

# fill, extraction, netlist and GDS
PYTHON ?= python3
.PHONY: lane-final
lane-final: $(LANE)/6_final.gds

$(LANE)/stamps/final: $(LANE)/5_route.odb flow/scripts/6_final.tcl $(PHYS_SCRIPTS) $(LANE_CONFIG) FORCE
	$(stamp)

$(LANE)/6_final.odb $(LANE)/6_final.spef $(LANE)/6_final.def &: $(LANE)/stamps/final
	$(LANE_ENV) /usr/bin/time -f "final %e s %M kB" $(OPENROAD) flow/scripts/6_final.tcl -log $(LANE)/logs/6_final.log > /dev/null \
	  || (tail -n 20 $(LANE)/logs/6_final.log; false)
	cat $(LANE)/reports/final.txt

KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The GDS is streamed again only when its inputs' content changes, never for new file dates after a
# checkout, since a new GDS is one that the level's sign-off has not judged (r15: stream.py checked
# out in a worktree streamed the lane again, and the top's 'levels' check failed on it).
$(LANE)/stamps/stream: $(LANE)/6_final.def flow/scripts/stream.py FORCE
	$(stamp)

$(LANE)/6_final.gds: $(LANE)/stamps/stream
	STREAM_TOP=fac_lane STREAM_DEF=$(LANE)/6_final.def STREAM_OUT=$@ STREAM_EMPTY_OK='^fakeram' \
	  STREAM_LEFS="$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef" STREAM_CELL_GDS="$(KIT_GDS)" \
	  $(PYTHON) flow/scripts/stream.py > $(LANE)/logs/6_stream.log 2>&1 || (tail -n 20 $(LANE)/logs/6_stream.log; false)
	tail -n 1 $(LANE)/logs/6_stream.log
