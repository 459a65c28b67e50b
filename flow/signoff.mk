CHECKS_BUILD ?= build/ownchecks

SCAN_SIM = FLOW_BUILD=$(FLOW_BUILD) CHECKS_BUILD=$(CHECKS_BUILD) THREADS=$(THREADS) PYTHON=$(PYTHON) \
	bash tests/scan/run_scan.sh
RESET_XCHECK = FLOW_BUILD=$(FLOW_BUILD) CHECKS_BUILD=$(CHECKS_BUILD) bash tests/xcheck/run_xcheck.sh
# check_layout.tcl exits with 2 after its own verdict, so any other failure is a script that stopped.
CHECK_LAYOUT = $(OPENROAD) flow/check_layout.tcl || { [ $$? -eq 2 ] || echo "LAYOUT CHECK FAIL: the script stopped"; false; }

.PHONY: signoff-scripts scan-sim reset-xcheck check-layout

# The scripts read the final netlist, database and chain description of FLOW_BUILD and build nothing of the flow.
# Every script runs, and the target fails at the end if any failed.
signoff-scripts:
	@status=0; \
	$(SCAN_SIM) || status=1; \
	$(RESET_XCHECK) || status=1; \
	$(CHECK_LAYOUT) || status=1; \
	exit $$status

scan-sim:
	@$(SCAN_SIM)

reset-xcheck:
	@$(RESET_XCHECK)

check-layout:
	@$(CHECK_LAYOUT)
