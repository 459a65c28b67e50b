CHECKS_BUILD ?= build/ownchecks

SCAN_SIM = FLOW_BUILD=$(FLOW_BUILD) CHECKS_BUILD=$(CHECKS_BUILD) THREADS=$(THREADS) PYTHON=$(PYTHON) \
	bash tests/scan/run_scan.sh
RESET_XCHECK = FLOW_BUILD=$(FLOW_BUILD) CHECKS_BUILD=$(CHECKS_BUILD) bash tests/xcheck/run_xcheck.sh
# check_layout.tcl exits with 2 after its own verdict, so any other failure is a script that stopped. Its report is
# kept in CHECKS_BUILD for the results document.
CHECK_LAYOUT = mkdir -p $(CHECKS_BUILD) && { $(OPENROAD) flow/check_layout.tcl > $(CHECKS_BUILD)/check_layout.log 2>&1; \
	layout_status=$$?; grep -v '^\[' $(CHECKS_BUILD)/check_layout.log; [ $$layout_status -eq 0 ] \
	|| { [ $$layout_status -eq 2 ] || echo "LAYOUT CHECK FAIL: the script stopped"; false; }; }

# The pin list is written again from the final database and held to the pad settings and the constraints, and the
# check must fail on a copy of the list with two pads swapped and one delay changed.
PIN_LIST_CHECK = FLOW_BUILD=$(FLOW_BUILD) CHECKS_BUILD=$(CHECKS_BUILD) THREADS=$(THREADS) PYTHON=$(PYTHON) \
	bash tests/pin_list/run_check.sh
PIN_LIST_PROBE = CHECKS_BUILD=$(CHECKS_BUILD) PYTHON=$(PYTHON) bash tests/pin_list/probe.sh

# The kit's DRC decks on the layout around the kit's pads, bond pads, corners, pad-row fillers and RAMs, which the
# sign-off command holds as black boxes (flow/kit_drc.py). The probe must see the check fail on a copy of the GDS
# with one TopVia2 cut laid half over a VDD pad's own, and pass on the GDS around the same pad.
KIT_DRC = mkdir -p $(CHECKS_BUILD) && $(PYTHON_EXE) flow/kit_drc.py --gds $(GDS) --top $(DESIGN_TOP) \
	--out $(CHECKS_BUILD)/kit_drc --mp $(THREADS) --threads 1 > $(CHECKS_BUILD)/kit_drc.log 2>&1; \
	kit_status=$$?; sed -n '/^The kit/,$$p' $(CHECKS_BUILD)/kit_drc.log; grep '^kit_drc: FAIL' $(CHECKS_BUILD)/kit_drc.log; \
	[ $$kit_status -eq 0 ]
KIT_DRC_PROBE = GDS=$(GDS) DESIGN_TOP=$(DESIGN_TOP) CHECKS_BUILD=$(CHECKS_BUILD) PYTHON_EXE=$(PYTHON_EXE) \
	THREADS=$(THREADS) bash tests/kit_drc/probe.sh

.PHONY: signoff-scripts scan-sim reset-xcheck check-layout check-layout-probe check-pin-list kit-drc kit-drc-probe

# The scripts read the final netlist, database, GDS and chain description of FLOW_BUILD and build nothing of the flow.
# Every script runs, and the target fails at the end if any failed.
signoff-scripts:
	@status=0; \
	$(SCAN_SIM) || status=1; \
	$(RESET_XCHECK) || status=1; \
	$(CHECK_LAYOUT) || status=1; \
	$(MAKE) --no-print-directory check-layout-probe || status=1; \
	$(PIN_LIST_CHECK) || status=1; \
	$(PIN_LIST_PROBE) || status=1; \
	$(KIT_DRC) || status=1; \
	$(KIT_DRC_PROBE) || status=1; \
	exit $$status

kit-drc:
	@$(KIT_DRC)

kit-drc-probe:
	@$(KIT_DRC_PROBE)

check-pin-list:
	@$(PIN_LIST_CHECK)
	@$(PIN_LIST_PROBE)

scan-sim:
	@$(SCAN_SIM)

reset-xcheck:
	@$(RESET_XCHECK)

check-layout:
	@$(CHECK_LAYOUT)

# The layout check must fail on a copy of the final database with a wire above Metal5, a terminal off its bond
# pad and an unrouted net.
check-layout-probe:
	@mkdir -p $(CHECKS_BUILD)
	GOOD_DB=$(FLOW_BUILD)/final/$(DESIGN_TOP).odb BAD_DB=$(CHECKS_BUILD)/bad_layout.odb $(OPENROAD) tests/layout/bad_layout.tcl \
	  > $(CHECKS_BUILD)/bad_layout.log 2>&1
	@if CHECK_DB=$(CHECKS_BUILD)/bad_layout.odb $(OPENROAD) flow/check_layout.tcl > $(CHECKS_BUILD)/bad_layout_check.log 2>&1; then \
	  echo "LAYOUT PROBE FAIL: the check passed a bad database"; exit 1; fi
	@grep -E '^FAIL' $(CHECKS_BUILD)/bad_layout_check.log
	@for expected in 'signal wires lie on Metal1 to Metal5' 'only on its bond pad' 'is routed'; do \
	  grep -q "^FAIL .*$$expected" $(CHECKS_BUILD)/bad_layout_check.log \
	    || { echo "LAYOUT PROBE FAIL: no failure for '$$expected'"; exit 1; }; done
	@echo "LAYOUT PROBE PASS: the check failed the bad database on each fault"
