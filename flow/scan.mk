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
