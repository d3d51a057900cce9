NETLIST ?= build/ksp_slice/3_place.v
SCAN_CHAINS ?= build/ksp_slice/scan_chains.txt

.PHONY: scan-flush reset-xcheck

scan-flush:
	python3 scripts/scan_flush.py $(NETLIST) --chains $(SCAN_CHAINS) --work build/netlist_checks/scan_flush

reset-xcheck:
	python3 scripts/reset_xcheck.py $(NETLIST) --work build/netlist_checks/reset_xcheck
