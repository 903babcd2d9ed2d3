# hand-off package of both levels, from their final databases
.PHONY: handoff
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LANE := $(HANDOFF)/fac_lane
HANDOFF_TOP := $(HANDOFF)/urtica_fac
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func bist shift capture
HANDOFF_SCRIPTS := flow/scripts/handoff_corner.tcl $(PHYS_SCRIPTS)
HANDOFF_ENV = HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUT=$(@D)
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Logs and summary of the scan, BIST and TAP simulations of the final netlists, which go into the top's
# folder. handoff-sims is phony, so it is made through its summary, and again only when a final
# database, a chain file or the simulation script is newer.
HANDOFF_SIMS := build/handoff_sims
HANDOFF_SIMS_SUMMARY := $(HANDOFF_SIMS)/summary.txt

define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

# files of one level
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).v $(1).lef $(1)_scan_chains.json test_protocol.rst \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef $(1)_$(corner).lib $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode)_$(corner).sdc)))
HANDOFF_FILES := $(call handoff_files,fac_lane) $(call handoff_files,urtica_fac) $(HANDOFF)/handoff.rst

handoff: $(HANDOFF)/SHA256SUMS $(HANDOFF_WORK)/fac_lane_slack.txt $(HANDOFF_WORK)/urtica_fac_slack.txt

# checksums of exactly the listed files, so anything left from an earlier package goes
$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES) $(HANDOFF_SIMS_SUMMARY)
	rm -rf $(HANDOFF_TOP)/sims
	mkdir -p $(HANDOFF_TOP)/sims
	find $(HANDOFF_SIMS) -maxdepth 1 -type f -exec cp {} $(HANDOFF_TOP)/sims/ \;
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS ! -path './urtica_fac/sims/*' -printf '%P\n' | sort \
	  | comm -23 - <(printf '%s\n' $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) | sort) | xargs -r rm -v
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS
	@echo "$@: $$(wc -l < $@) files"

$(HANDOFF_SIMS_SUMMARY): $(TOP)/6_final.odb $(LANE)/6_final.odb $(TOP)/scan_chains.txt $(LANE)/scan_chains.txt scripts/netlist_sims.py
	$(MAKE) --no-print-directory handoff-sims || (rm -f $@; false)

$(HANDOFF)/handoff.rst: doc/handoff.rst
	$(handoff_copy)

$(HANDOFF)/%/test_protocol.rst: doc/test_protocol.rst
	$(handoff_copy)

# layout, and the netlist that the final stage writes beside its database
$(HANDOFF_LANE)/fac_lane.gds: $(LANE)/6_final.gds
	$(handoff_copy)

$(HANDOFF_TOP)/urtica_fac.gds: $(TOP)/6_final.gds
	$(handoff_copy)

$(HANDOFF_LANE)/fac_lane.v: $(LANE)/6_final.odb
	@mkdir -p $(@D)
	cp $(LANE)/6_final.v $@

$(HANDOFF_TOP)/urtica_fac.v: $(TOP)/6_final.odb
	@mkdir -p $(@D)
	cp $(TOP)/6_final.v $@

# The kit has one set of extraction rules and no corner models, so the final stage's single
# extraction stands for every corner. A second model in the rules would need an extraction each.
define handoff_spef
	@mkdir -p $(@D)
	@test $$(grep -c '^DensityModel' $(RCX_RULES)) -eq 1 \
	  || (echo "$(RCX_RULES) has more than one extraction model, extract each corner"; false)
	cp $< $@
endef

$(HANDOFF_LANE)/fac_lane_%.spef: $(LANE)/6_final.spef
	$(handoff_spef)

$(HANDOFF_TOP)/urtica_fac_%.spef: $(TOP)/6_final.spef
	$(handoff_spef)

# the lane's abstract and timing views are those the top was built and signed off with
$(HANDOFF_LANE)/fac_lane.lef: $(LANE_VIEWS)/fac_lane.lef
	$(handoff_copy)

$(HANDOFF_LANE)/fac_lane_%.lib: $(LANE_VIEWS)/fac_lane_%.lib
	$(handoff_copy)

# top abstract and timing views, one session a corner with the lane's view of that corner
HANDOFF_TOP_ENV = $(TOP_PHYS_ENV) $(HANDOFF_ENV) HANDOFF_DB=$(TOP)/6_final.odb HANDOFF_SPEF=$(TOP)/6_final.spef

$(HANDOFF_WORK)/stamps/urtica_fac_abstract: $(TOP)/6_final.odb flow/scripts/handoff_abstract.tcl $(PHYS_SCRIPTS) $(TOP_CONFIG) FORCE
	$(stamp)

$(HANDOFF_TOP)/urtica_fac.lef: $(HANDOFF_WORK)/stamps/urtica_fac_abstract
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_TOP_ENV) $(OPENROAD) flow/scripts/handoff_abstract.tcl -log $(HANDOFF_WORK)/logs/urtica_fac_abstract.log > /dev/null \
	  || (tail -n 20 $(HANDOFF_WORK)/logs/urtica_fac_abstract.log; false)

$(HANDOFF_WORK)/stamps/urtica_fac_timing: $(TOP)/6_final.odb $(TOP)/6_final.spef $(LANE_VIEW_FILES) flow/sdc/urtica_fac.sdc \
    flow/scripts/handoff_timing.tcl $(HANDOFF_SCRIPTS) $(TOP_CONFIG) FORCE
	$(stamp)

$(HANDOFF_TOP)/urtica_fac_%.lib: $(HANDOFF_WORK)/stamps/urtica_fac_timing
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_TOP_ENV) HANDOFF_CORNER=$* /usr/bin/time -f "top timing view $* %e s %M kB" \
	  $(OPENROAD) flow/scripts/handoff_timing.tcl -log $(HANDOFF_WORK)/logs/urtica_fac_timing_$*.log > /dev/null \
	  || (tail -n 20 $(HANDOFF_WORK)/logs/urtica_fac_timing_$*.log; false)

# Constraints of every mode at one corner a session, with the flow's port budgets counted from the
# reference registers that at_mean_arrival picks at that corner.
HANDOFF_LANE_ENV = $(LANE_ENV) $(HANDOFF_ENV) HANDOFF_DB=$(LANE)/6_final.odb HANDOFF_SPEF=$(LANE)/6_final.spef

$(HANDOFF_WORK)/stamps/fac_lane_sdc: $(LANE)/6_final.odb $(LANE)/6_final.spef flow/sdc/fac_lane.sdc flow/scripts/handoff_sdc.tcl \
    $(HANDOFF_SCRIPTS) $(LANE_CONFIG) FORCE
	$(stamp)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LANE)/fac_lane_$(mode)_%.sdc): $(HANDOFF_WORK)/stamps/fac_lane_sdc
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_LANE_ENV) HANDOFF_CORNER=$* $(OPENROAD) flow/scripts/handoff_sdc.tcl -log $(HANDOFF_WORK)/logs/fac_lane_sdc_$*.log > /dev/null \
	  || (tail -n 20 $(HANDOFF_WORK)/logs/fac_lane_sdc_$*.log; false)

$(HANDOFF_WORK)/stamps/urtica_fac_sdc: $(TOP)/6_final.odb $(TOP)/6_final.spef $(LANE_VIEW_FILES) flow/sdc/urtica_fac.sdc \
    flow/scripts/handoff_sdc.tcl $(HANDOFF_SCRIPTS) $(TOP_CONFIG) FORCE
	$(stamp)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/urtica_fac_$(mode)_%.sdc): $(HANDOFF_WORK)/stamps/urtica_fac_sdc
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_TOP_ENV) HANDOFF_CORNER=$* /usr/bin/time -f "top constraints $* %e s %M kB" \
	  $(OPENROAD) flow/scripts/handoff_sdc.tcl -log $(HANDOFF_WORK)/logs/urtica_fac_sdc_$*.log > /dev/null \
	  || (tail -n 20 $(HANDOFF_WORK)/logs/urtica_fac_sdc_$*.log; false)

# scan chains with the clock and edge of every element, from the chain file and the database
$(HANDOFF_WORK)/stamps/fac_lane_chains: $(LANE)/6_final.odb $(LANE)/scan_chains.txt flow/sdc/fac_lane.sdc flow/scripts/handoff_clocks.tcl \
    scripts/chain_definitions.py $(HANDOFF_SCRIPTS) $(LANE_CONFIG) FORCE
	$(stamp)

$(HANDOFF_LANE)/fac_lane_scan_chains.json: $(HANDOFF_WORK)/stamps/fac_lane_chains
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_LANE_ENV) HANDOFF_CORNER=typical HANDOFF_CLOCKS=$(HANDOFF_WORK)/fac_lane_clocks.tsv \
	  $(OPENROAD) flow/scripts/handoff_clocks.tcl -log $(HANDOFF_WORK)/logs/fac_lane_clocks.log > /dev/null \
	  || (tail -n 20 $(HANDOFF_WORK)/logs/fac_lane_clocks.log; false)
	$(PYTHON) scripts/chain_definitions.py --design fac_lane --chains $(LANE)/scan_chains.txt \
	  --clocks $(HANDOFF_WORK)/fac_lane_clocks.tsv --out $@

$(HANDOFF_WORK)/stamps/urtica_fac_chains: $(TOP)/6_final.odb $(TOP)/scan_chains.txt $(LANE)/scan_chains.txt $(LANE_VIEW_FILES) flow/sdc/urtica_fac.sdc \
    flow/scripts/handoff_clocks.tcl scripts/chain_definitions.py $(HANDOFF_SCRIPTS) $(TOP_CONFIG) FORCE
	$(stamp)

$(HANDOFF_TOP)/urtica_fac_scan_chains.json: $(HANDOFF_WORK)/stamps/urtica_fac_chains
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(HANDOFF_TOP_ENV) HANDOFF_CORNER=typical HANDOFF_CLOCKS=$(HANDOFF_WORK)/urtica_fac_clocks.tsv \
	  $(OPENROAD) flow/scripts/handoff_clocks.tcl -log $(HANDOFF_WORK)/logs/urtica_fac_clocks.log > /dev/null \
	  || (tail -n 20 $(HANDOFF_WORK)/logs/urtica_fac_clocks.log; false)
	$(PYTHON) scripts/chain_definitions.py --design urtica_fac --chains $(TOP)/scan_chains.txt \
	  --clocks $(HANDOFF_WORK)/urtica_fac_clocks.tsv --partition fac_lane=$(LANE)/scan_chains.txt --out $@

# The func constraints at the slow corner must give the same slacks from the hand-off file, read in
# sta on the package's netlist, as from the flow's file on the database. The written arrivals are
# rounded to a thousandth of a ps.
HANDOFF_CHECK_MODE := func
HANDOFF_CHECK_CORNER := slow

define handoff_slack
	@mkdir -p $(HANDOFF_WORK)/logs
	$(2) HANDOFF_CORNER=$(HANDOFF_CHECK_CORNER) HANDOFF_MODE=$(HANDOFF_CHECK_MODE) HANDOFF_REPORT=$@.flow \
	  $(OPENROAD) flow/scripts/handoff_slack.tcl -log $(HANDOFF_WORK)/logs/$(1)_slack_flow.log > /dev/null
	$(2) $(3) HANDOFF_CORNER=$(HANDOFF_CHECK_CORNER) HANDOFF_MODE=$(HANDOFF_CHECK_MODE) \
	  HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(HANDOFF_CHECK_MODE)_$(HANDOFF_CHECK_CORNER).sdc HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(HANDOFF_CHECK_CORNER).spef HANDOFF_REPORT=$@.handoff \
	  sta -no_init -exit flow/scripts/handoff_slack.tcl > $(HANDOFF_WORK)/logs/$(1)_slack_handoff.log 2>&1
	cat $@.flow $@.handoff > $@
	cat $@
	@paste -d ' ' $@.flow $@.handoff | awk '{half = NF / 2; for (i = 2; i <= half; i++) {flow = $$i; handoff = $$(i + half); \
	  if (flow ~ /^-?[0-9.]+,?$$/ && handoff ~ /^-?[0-9.]+,?$$/) {if (flow - handoff > 0.005 || handoff - flow > 0.005) bad++} \
	  else if (flow != handoff) bad++}} \
	  END {if (NR != 1 || bad) {print "hand-off constraints: " bad + 0 " results differ from the flow"; exit 1}}'
endef

$(HANDOFF_WORK)/fac_lane_slack.txt: $(HANDOFF_LANE)/fac_lane_$(HANDOFF_CHECK_MODE)_$(HANDOFF_CHECK_CORNER).sdc $(HANDOFF_LANE)/fac_lane.v \
    $(HANDOFF_LANE)/fac_lane_$(HANDOFF_CHECK_CORNER).spef flow/scripts/handoff_slack.tcl
	$(call handoff_slack,fac_lane,$(HANDOFF_LANE_ENV))

$(HANDOFF_WORK)/urtica_fac_slack.txt: $(HANDOFF_TOP)/urtica_fac_$(HANDOFF_CHECK_MODE)_$(HANDOFF_CHECK_CORNER).sdc $(HANDOFF_TOP)/urtica_fac.v \
    $(HANDOFF_TOP)/urtica_fac_$(HANDOFF_CHECK_CORNER).spef $(HANDOFF_LANE)/fac_lane_$(HANDOFF_CHECK_CORNER).lib flow/scripts/handoff_slack.tcl
	$(call handoff_slack,urtica_fac,$(HANDOFF_TOP_ENV),LANE_VIEWS=$(HANDOFF_LANE))
