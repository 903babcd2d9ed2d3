# top scan chains, stitched in the top's place step
.PHONY: top-scan-chains top-scan-flush top-scan-flush-fault
TOP_CHAINS := $(TOP)/scan_chains.txt
TOP_FLUSH := build/scan_flush/top
# the placed database in CI, the final one in make signoff
TOP_FLUSH_DB ?= $(TOP)/3_place.odb

top-scan-chains: $(TOP_FLUSH_DB)
	@test -s $(TOP_CHAINS) || (echo "FAIL $(TOP_CHAINS) is missing"; false)
	@awk '/^chain/ {count++} END {print count, "top chains in $(TOP_CHAINS)"}' $(TOP_CHAINS)

# the lanes are empty stubs here, their chains are flushed by lane-scan-flush
top-scan-flush: top-scan-chains
	/usr/bin/time -f "top scan flush %e s" \
	  python3 scripts/scan_flush.py --database $(TOP_FLUSH_DB) --chains $(TOP_CHAINS) --work $(TOP_FLUSH)

# The fault skips flop 120 of chain 107, which has eight lockups. The target passes only if that chain
# is reported broken, because a failure elsewhere would hide a missed fault.
TOP_FAULT_CHAIN := 107
TOP_FAULT_FLOP := 120

top-scan-flush-fault: top-scan-chains
	@mkdir -p build/scan_flush
	@if python3 scripts/scan_flush.py --database $(TOP_FLUSH_DB) --chains $(TOP_CHAINS) --work $(TOP_FLUSH)_fault \
	    --skip $(TOP_FAULT_CHAIN) $(TOP_FAULT_FLOP) > $(TOP_FLUSH)_fault.log 2>&1; \
	  then echo "scan flush passed a top chain that skips a flop"; false; \
	  elif grep -qE '^scan flush: chain $(TOP_FAULT_CHAIN) length .* [1-9][0-9]* errors$$' $(TOP_FLUSH)_fault.log; \
	  then grep -E 'now shifts|chain $(TOP_FAULT_CHAIN) length|FAIL' $(TOP_FLUSH)_fault.log; echo "scan flush failed on the broken top chain, as it must"; \
	  else cat $(TOP_FLUSH)_fault.log; echo "scan flush failed, but not on chain $(TOP_FAULT_CHAIN)"; false; fi

# capture with one clock port pulsed at a time, the lanes stubbed as in the flush
.PHONY: top-capture top-capture-fault
TOP_CAPTURE := build/capture/top

top-capture: top-scan-chains
	/usr/bin/time -f "top capture %e s" \
	  python3 scripts/capture_sim.py --database $(TOP_FLUSH_DB) --chains $(TOP_CHAINS) --work $(TOP_CAPTURE)

# The fault pulses jtag_tck in the capture of clk as well. The target passes only if the jtag_tck flops
# that this capture holds are reported changed, because a failure elsewhere would hide a missed fault.
TOP_CAPTURE_FAULT_CLOCK := clk
TOP_CAPTURE_FAULT_EXTRA := jtag_tck

top-capture-fault: top-scan-chains
	@mkdir -p build/capture
	@if python3 scripts/capture_sim.py --database $(TOP_FLUSH_DB) --chains $(TOP_CHAINS) --work $(TOP_CAPTURE)_fault \
	    --fault-pulse $(TOP_CAPTURE_FAULT_CLOCK) $(TOP_CAPTURE_FAULT_EXTRA) > $(TOP_CAPTURE)_fault.log 2>&1; \
	  then echo "capture passed with $(TOP_CAPTURE_FAULT_EXTRA) pulsed in the capture of $(TOP_CAPTURE_FAULT_CLOCK)"; false; \
	  elif grep -qE '^capture $(TOP_CAPTURE_FAULT_CLOCK): held $(TOP_CAPTURE_FAULT_EXTRA) [0-9]+ flops, [1-9][0-9]* errors$$' \
	    $(TOP_CAPTURE)_fault.log; \
	  then grep -E 'pulsed as well|held $(TOP_CAPTURE_FAULT_EXTRA)|FAIL' $(TOP_CAPTURE)_fault.log; \
	    echo "capture failed on the held $(TOP_CAPTURE_FAULT_EXTRA) flops, as it must"; \
	  else cat $(TOP_CAPTURE)_fault.log; \
	    echo "capture failed, but not on the $(TOP_CAPTURE_FAULT_EXTRA) flops held in the capture of $(TOP_CAPTURE_FAULT_CLOCK)"; false; fi

# scan shift through all chains, lanes included, and the TAP and BIST tests on the final netlists
.PHONY: handoff-sims
HANDOFF_SIMS ?= build/handoff_sims

handoff-sims: $(TOP)/6_final.odb $(LANE)/6_final.odb
	/usr/bin/time -f "handoff sims %e s" \
	  python3 scripts/netlist_sims.py --netlist $(TOP)/6_final.v --lane-netlist $(LANE)/6_final.v \
	  --chains $(TOP_CHAINS) --lane-chains $(LANE_CHAINS) --out $(HANDOFF_SIMS)
