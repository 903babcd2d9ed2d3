.PHONY: reset-check reset-check-fault

FLOW_HOME ?= /opt/orfs/flow

RESET_CHECK := build/reset_check
RESET_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Icarus drops the concurrent assertions of the RTL and skips the cell library's edge-sensitive ifnone
# paths. Neither changes the reset behaviour under test.
RESET_FLAGS := -g2012 -gsupported-assertions -Itb/reset

# build and run one testbench, given its work directory, testbench and root of the RTL copy
define reset_run
	@mkdir -p $(1)
	iverilog $(RESET_FLAGS) -o $(1)/$(2).vvp -s $(2) $(addprefix $(3)/,$(RESET_RTL)) $(RESET_MODELS) \
	  tb/reset/$(2).sv > $(1)/$(2)_build.log 2>&1 || (cat $(1)/$(2)_build.log; false)
	vvp -n $(1)/$(2).vvp > $(1)/$(2).log 2>&1; echo "vvp exit $$?" >> $(1)/$(2).log
endef

reset-check:
	$(call reset_run,$(RESET_CHECK)/rtl,urtica_fac_reset_tb,.)
	$(call reset_run,$(RESET_CHECK)/rtl,fac_lane_reset_tb,.)
	@grep -h -E '^(PASS|FAIL|INFO)' $(RESET_CHECK)/rtl/urtica_fac_reset_tb.log $(RESET_CHECK)/rtl/fac_lane_reset_tb.log
	@grep -qx 'vvp exit 0' $(RESET_CHECK)/rtl/urtica_fac_reset_tb.log \
	  && grep -q '^PASS urtica_fac reset check' $(RESET_CHECK)/rtl/urtica_fac_reset_tb.log \
	  && grep -qx 'vvp exit 0' $(RESET_CHECK)/rtl/fac_lane_reset_tb.log \
	  && grep -q '^PASS fac_lane reset check' $(RESET_CHECK)/rtl/fac_lane_reset_tb.log

# the check must fail on a copy whose m_axis_tvalid flop has lost its reset
RESET_FAULT := $(RESET_CHECK)/fault

reset-check-fault:
	@rm -rf $(RESET_FAULT)
	@mkdir -p $(RESET_FAULT)
	cp -r rtl $(RESET_FAULT)/rtl
	sed "/^ *main_valid_q <= 1'b0;$$/d" rtl/fac_out_slice.sv > $(RESET_FAULT)/rtl/fac_out_slice.sv
	@test "$$(diff rtl/fac_out_slice.sv $(RESET_FAULT)/rtl/fac_out_slice.sv | grep -c '^[<>]')" = 1 \
	  || (echo "FAIL the fault edit did not remove exactly one line of rtl/fac_out_slice.sv"; false)
	$(call reset_run,$(RESET_FAULT),urtica_fac_reset_tb,$(RESET_FAULT))
	@if grep -qx 'vvp exit 0' $(RESET_FAULT)/urtica_fac_reset_tb.log \
	    || grep -q '^PASS urtica_fac reset check' $(RESET_FAULT)/urtica_fac_reset_tb.log; \
	  then echo "reset check passed a design whose m_axis_tvalid flop has no reset"; false; \
	  elif ! grep -q '^FAIL m_axis_tvalid ' $(RESET_FAULT)/urtica_fac_reset_tb.log; \
	  then grep '^FAIL' $(RESET_FAULT)/urtica_fac_reset_tb.log; echo "reset check failed, but not on m_axis_tvalid"; false; \
	  else grep '^FAIL' $(RESET_FAULT)/urtica_fac_reset_tb.log; echo "reset check failed on the bad input, as it must"; fi
