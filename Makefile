include flow/config.mk

PYTHON ?= python3
DESIGN_FIELD = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open("design.json"))$(1); print(" ".join(value) if isinstance(value, list) else value)')

export DESIGN_TOP ?= $(call DESIGN_FIELD,["top"])
export SYNTH_FILES ?= $(call DESIGN_FIELD,["files"])
export SDC ?= $(firstword $(call DESIGN_FIELD,["flow"]["sdc"]))
export SHIFT_SDC ?= constraints/shift.sdc
export FLOW_BUILD ?= build/flow
export SYNTH_DIR = $(FLOW_BUILD)/synth
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
export TMPDIR ?= /tmp

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
SIGNOFF = signoff run signoff/overfall.toml

# SETTINGS BY STAGE
KIT_SETTINGS = TECH_LEF STDCELL_LEF IO_LEF BONDPAD_LEF MACRO_LEFS SLOW_STDCELL_LIB SLOW_IO_LIB \
	SLOW_MACRO_LIBS DONT_USE_CELLS
SYNTH_SETTINGS = DESIGN_TOP SYNTH_FILES LATCH_MAP ABC_SCRIPT ABC_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF
FLOORPLAN_SETTINGS = CORE_UTILIZATION CELL_GROWTH NOTCH_WIDTH NOTCH_HEIGHT CORE_MARGIN IO_OFFSET IO_FILLERS \
	SUPPLY_PAD_GAP MACRO_HALO EDGE_CHANNEL BANK_COLUMN_GAP BANK_CHANNEL BANK_BACK_GAP RAM_CHANNEL RAM_GAP \
	PADS_WEST PADS_NORTH PADS_SOUTH_CORE PADS_SOUTH_NOTCH PADS_EAST_NOTCH PADS_EAST_CORE
PDN_SETTINGS = MACROS RING_WIDTH RING_SPACING RING_OFFSET RAIL_WIDTH TOP1_STRAP_WIDTH TOP1_STRAP_PITCH \
	TOP2_STRAP_WIDTH TOP2_STRAP_PITCH MACRO_STRAP_WIDTH MACRO_STRAP_PITCH PAD_BAR_WIDTH PAD_BAR_MIN_WIDTH PAD_BAR_INSET PAD_BAR_GAP PAD_BAR_CLEARANCE NOTCH_ROUTE_MARGIN
SCAN_SETTINGS = SCAN_FLOP SCAN_EXCLUDE SCAN_ENABLE_PIN
PLACE_SETTINGS = SDC PLACE_DENSITY SIGNAL_LAYERS TIMING_DERATE TIMING_CLASSES
CHAINS_SETTINGS = SHIFT_SDC SCAN_FLOP
CTS_SETTINGS = SDC FAST_STDCELL_LIB FAST_IO_LIB FAST_MACRO_LIBS SIGNAL_LAYERS TIMING_DERATE CTS_ROOT_BUFFER CTS_BUFFERS \
	CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CLOCK_LEAF_SLEW CLOCK_LEAF_PASSES SRAM_CLOCK_LEAD SRAM_LEAD_CELL SRAM_LEAD_STEP \
	SRAM_LEAD_TRIM_CELL OUTPUT_CLOCK_MUX EAST_TRUNK_BUFFER EAST_TRUNK_STEP TDO_CLOCK_INVERTER SETUP_MARGIN HOLD_MARGIN \
	HOLD_BUFFER_PERCENT REPAIR_SCAN_FLOPS SLEW_MARGIN CAP_MARGIN
OUTPUT_LINK_SETTINGS = SDC SIGNAL_LAYERS TIMING_DERATE SETUP_MARGIN OUTPUT_HOLD_MARGIN OUTPUT_HOLD_CELL
TEST_CLOCK_SETTINGS = SHIFT_SDC FAST_STDCELL_LIB FAST_IO_LIB FAST_MACRO_LIBS SIGNAL_LAYERS TIMING_DERATE \
	TEST_CLOCK_BUFFER TEST_CLOCK_WIRE TEST_DELAY_CELL SHIFT_HOLD_MARGIN_SLOW SHIFT_HOLD_MARGIN_FAST HOLD_BUFFER_PERCENT
ROUTE_SETTINGS = SIGNAL_LAYERS ROUTE_LAYER_ADJUSTMENTS ANTENNA_CELL FILL_CELLS ROUTE_ITERATIONS ANTENNA_ROUNDS
ECO_SETTINGS = $(ROUTE_SETTINGS) SDC FAST_STDCELL_LIB FAST_IO_LIB FAST_MACRO_LIBS TIMING_DERATE REPAIR_SCAN_FLOPS \
	SLEW_MARGIN CAP_MARGIN HOLD_BUFFER_PERCENT RCX_RULES RCX_CUT_OHMS RCX_C_SLOW RCX_C_FAST ECO_ESTIMATE_C ECO_SETUP_MARGIN ECO_HOLD_MARGIN \
	CLOCK_LEAF_SLEW CTS_BUFFERS CTS_ROOT_BUFFER ECO_GROUP_SKEW SRAM_LEAD_TRIM_CELL \
	ECO_SLEW_MARGIN ECO_CAP_MARGIN RAM_PIN_SLEW RAM_PIN_BUFFER ECO_ROUND_COUNT \
	ECO_SHIFT_HOLD_MARGIN LINK_READY_SPLIT_BUFFER
GDS_SETTINGS = CELL_GDS

# ECO_ROUND_COUNT functional rounds, each on the extraction of the database before it. Each round repairs what the
# one before left on its new routes (r18b's one round left -0.16 ns and a RAM data pin's slew, r19's two -0.02 ns).
# Two rounds of shift hold follow, at the slow corner and then the fast one, each with that corner alone loaded.
ECO_ROUNDS = (source=route; EXTRACT_STAGE=route $(OPENROAD) flow/extract.tcl || exit 1; \
	for round in $$(seq 1 $(ECO_ROUND_COUNT)); do \
	  ECO_SOURCE=$$source ECO_TARGET=eco_round$$round $(OPENROAD) flow/eco.tcl || exit 1; \
	  EXTRACT_STAGE=eco_round$$round $(OPENROAD) flow/extract.tcl || exit 1; \
	  source=eco_round$$round; \
	done; \
	ECO_SOURCE=$$source ECO_TARGET=eco_shift_slow LIB_CORNER=slow $(OPENROAD) flow/eco_shift.tcl \
	&& EXTRACT_STAGE=eco_shift_slow $(OPENROAD) flow/extract.tcl \
	&& ECO_SOURCE=eco_shift_slow ECO_TARGET=eco LIB_CORNER=fast $(OPENROAD) flow/eco_shift.tcl \
	&& EXTRACT_STAGE=eco $(OPENROAD) flow/extract.tcl)

# A stage reruns only when the content of its input files or the values of its settings change. Each stage's
# inputs include the stamp of the stage before it. Stamps and logs go to FLOW_BUILD unless a folder is given.
# $(call stage,NAME,INPUT FILES,SETTINGS,COMMAND[,FOLDER])
define stage
	@mkdir -p $(or $(5),$(FLOW_BUILD))/logs
	@hash=$$( (cat $(2); echo '$(foreach name,$(KIT_SETTINGS) $(3),$(name)=$($(name)))') | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(or $(5),$(FLOW_BUILD))/$(1).stamp ] && [ "$$(cat $(or $(5),$(FLOW_BUILD))/$(1).stamp)" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(or $(5),$(FLOW_BUILD))/$(1).stamp; \
	  start=$$(date +%s); \
	  echo "$(1): running, log $(or $(5),$(FLOW_BUILD))/logs/$(1).log"; \
	  if ! $(4) > $(or $(5),$(FLOW_BUILD))/logs/$(1).log 2>&1; then \
	    tail -n 25 $(or $(5),$(FLOW_BUILD))/logs/$(1).log; \
	    echo "$(1): FAILED"; \
	    exit 1; \
	  fi; \
	  echo "$$hash" > $(or $(5),$(FLOW_BUILD))/$(1).stamp; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: all synth floorplan pdn scan place chains cts output_link test_clock shift_hold grt route eco eco_fix final views views-only gds gds-stream scan-chains picture early check-flow check-floorplan ci signoff clean

all: place

# STAGES
synth:
	@mkdir -p $(SYNTH_DIR)
	$(call stage,synth,$(filter %.sv %.v %.svh,$(SYNTH_FILES)) flow/synth.tcl flow/abc.script,$(SYNTH_SETTINGS),yosys -c flow/synth.tcl)
	@cat $(SYNTH_DIR)/cells.txt

floorplan: synth
	$(call stage,floorplan,$(FLOW_BUILD)/synth.stamp flow/setup.tcl flow/floorplan.tcl flow/pads.tcl flow/macros.tcl,$(FLOORPLAN_SETTINGS),$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(FLOW_BUILD)/floorplan.stamp flow/setup.tcl flow/pdn.tcl,$(PDN_SETTINGS),$(OPENROAD) flow/pdn.tcl)

scan: pdn
	$(call stage,scan,$(FLOW_BUILD)/pdn.stamp flow/setup.tcl flow/scan.tcl,$(SCAN_SETTINGS),$(OPENROAD) flow/scan.tcl)

place: scan
	$(call stage,place,$(FLOW_BUILD)/scan.stamp flow/setup.tcl flow/place.tcl flow/report.tcl $(SDC),$(PLACE_SETTINGS),$(OPENROAD) flow/place.tcl)
	@cat $(FLOW_BUILD)/reports/place_summary.txt

chains: place
	$(call stage,chains,$(FLOW_BUILD)/place.stamp flow/setup.tcl flow/chains.tcl $(SHIFT_SDC),$(CHAINS_SETTINGS),$(OPENROAD) flow/chains.tcl)
	@cat $(FLOW_BUILD)/reports/chains.txt

cts: chains
	$(call stage,cts,$(FLOW_BUILD)/chains.stamp flow/setup.tcl flow/corners.tcl flow/clock_groups.tcl flow/cts.tcl $(SDC),$(CTS_SETTINGS),$(OPENROAD) flow/cts.tcl)
	@$(MAKE) --no-print-directory $(FLOW_BUILD)/reports/cts_summary.txt

output_link: cts
	$(call stage,output_link,$(FLOW_BUILD)/cts.stamp flow/setup.tcl flow/output_link.tcl $(SDC),$(OUTPUT_LINK_SETTINGS),$(OPENROAD) flow/output_link.tcl)

test_clock: output_link
	$(call stage,test_clock,$(FLOW_BUILD)/output_link.stamp flow/setup.tcl flow/test_clock.tcl $(SHIFT_SDC),$(TEST_CLOCK_SETTINGS),$(OPENROAD) flow/test_clock.tcl)

shift_hold: test_clock
	$(call stage,shift_hold,$(FLOW_BUILD)/test_clock.stamp flow/setup.tcl flow/shift_hold.tcl $(SHIFT_SDC),$(TEST_CLOCK_SETTINGS),LIB_CORNER=fast $(OPENROAD) flow/shift_hold.tcl)

grt: shift_hold
	$(call stage,grt,$(FLOW_BUILD)/shift_hold.stamp flow/setup.tcl flow/corners.tcl flow/layer_rc.tcl flow/global_route.tcl $(SDC),$(ROUTE_SETTINGS) RCX_C_SLOW SDC TIMING_DERATE SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT REPAIR_SCAN_FLOPS SLEW_MARGIN CAP_MARGIN ROUTE_SETUP_MARGIN,$(OPENROAD) flow/global_route.tcl)
	@$(MAKE) --no-print-directory $(FLOW_BUILD)/reports/grt_summary.txt

route: grt
	$(call stage,route,$(FLOW_BUILD)/grt.stamp flow/setup.tcl flow/detail_route.tcl,$(ROUTE_SETTINGS),$(OPENROAD) flow/detail_route.tcl)
	@$(MAKE) --no-print-directory $(FLOW_BUILD)/reports/route_summary.txt

eco: route
	$(call stage,eco,$(FLOW_BUILD)/route.stamp flow/setup.tcl flow/corners.tcl flow/clock_groups.tcl flow/layer_rc.tcl flow/extract.tcl flow/eco.tcl flow/eco_record.tcl flow/eco_commit.tcl flow/eco_shift.tcl $(SDC) $(SHIFT_SDC),$(ECO_SETTINGS),$(ECO_ROUNDS))
	@$(MAKE) --no-print-directory $(FLOW_BUILD)/reports/eco_summary.txt

# A last round on the extracted database that only sizes cells (flow/eco_fix.tcl).
eco_fix: eco
	$(call stage,eco_fix,$(FLOW_BUILD)/eco.stamp flow/setup.tcl flow/corners.tcl flow/layer_rc.tcl flow/extract.tcl flow/eco_fix.tcl flow/eco_record.tcl flow/eco_commit.tcl $(SDC),$(ECO_SETTINGS) ECO_FIX_SETUP_MARGIN ECO_FIX_SLEW ECO_FIX_BUFFER,( ECO_TARGET=eco_fix $(OPENROAD) flow/eco_fix.tcl && EXTRACT_STAGE=eco_fix $(OPENROAD) flow/extract.tcl ))
	@$(MAKE) --no-print-directory $(FLOW_BUILD)/reports/eco_fix_summary.txt

final: eco_fix
	$(call stage,final,$(FLOW_BUILD)/eco_fix.stamp flow/setup.tcl flow/final.tcl,$(ROUTE_SETTINGS),$(OPENROAD) flow/final.tcl)

# Hand-off views of the final database in $(FLOW_BUILD)/views: parasitics and a timing view for each sign-off
# corner, one session a corner, the abstract, both netlists, the constraints of every mode and the filled GDS.
views: gds
	@$(MAKE) --no-print-directory views-only

views-only:
	LIB_CORNER=slow $(OPENROAD) flow/views.tcl > $(FLOW_BUILD)/logs/views_slow.log 2>&1
	LIB_CORNER=typ $(OPENROAD) flow/views.tcl > $(FLOW_BUILD)/logs/views_typ.log 2>&1
	LIB_CORNER=fast $(OPENROAD) flow/views.tcl > $(FLOW_BUILD)/logs/views_fast.log 2>&1
	cp $(GDS) $(FLOW_BUILD)/views/
	ls -l $(FLOW_BUILD)/views

# The seal ring comes from the kit's own generator. flow/fill.py adds Activ and GatPoly fill and fills Metal1 to
# Metal3 between the wires, and the kit's filler then fills the rest of the metal. The filler's own Activ and poly
# step is left out, since it does not finish on a die of this size.
GDS = $(FLOW_BUILD)/final/$(DESIGN_TOP).gds
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH_DIR) klayout -n sg13g2 -zz
gds: final
	$(call stage,gds,$(FLOW_BUILD)/final.stamp flow/gds.py flow/fill.py,$(GDS_SETTINGS),$(MAKE) --no-print-directory gds-stream)

gds-stream:
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000.0; exit}' $(FLOW_BUILD)/final/$(DESIGN_TOP).def); \
	$(KLAYOUT_KIT) -r $(KLAYOUT_TECH_DIR)/tech/scripts/sealring.py -rd width=$$die -rd height=$$die \
	  -rd output=$(FLOW_BUILD)/final/sealring.gds
	$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD)/final/$(DESIGN_TOP).def $(FLOW_BUILD)/final/sealring.gds \
	  $(FLOW_BUILD)/final/unfilled.gds
	$(PYTHON_EXE) flow/fill.py $(FLOW_BUILD)/final/unfilled.gds $(FLOW_BUILD)/final/partly_filled.gds
	$(KLAYOUT_KIT) -r $(KLAYOUT_TECH_DIR)/tech/scripts/filler.py -rd output_file=$(GDS) -rd no_activ \
	  $(FLOW_BUILD)/final/partly_filled.gds

# Timing and clock reports of a saved stage, in a session of their own.
$(FLOW_BUILD)/reports/%_summary.txt: $(FLOW_BUILD)/%.stamp flow/stage_report.tcl flow/clock_report.tcl
	@REPORT_STAGE=$* $(OPENROAD) flow/stage_report.tcl > $(FLOW_BUILD)/logs/$*_report.log 2>&1 \
	  || { tail -n 5 $(FLOW_BUILD)/logs/$*_report.log; echo "$* report: FAILED"; exit 1; }
	@cat $@

# The scan chain description is handed off with the design. The flow writes it after stitching, and this copies it
# into doc/ with the database's escapes taken out of the names.
scan-chains: chains
	sed -e 's/\\\[/[/g' -e 's/\\\]/]/g' $(FLOW_BUILD)/scan_chains.txt > doc/scan_chains.txt

# The pin list is handed off too. It is written from the final database, with each pad's timing as the func and
# shift constraints give it.
pin-list: final
	$(OPENROAD) flow/pin_list.tcl

picture: place
	klayout -zz -r flow/picture.py -rd def_file=$(FLOW_BUILD)/place.def -rd picture=$(FLOW_BUILD)/place.png

# CHECKS
check-flow: place
	$(OPENROAD) flow/check_flow.tcl

check-floorplan: place
	$(OPENROAD) flow/check_floorplan.tcl

early: place
	$(SIGNOFF) --early $(FLOW_BUILD)/place.odb --out build/signoff/early

# Every part runs, and the target fails at the end if any part failed.
ci:
	@status=0; \
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci || status=1; \
	$(PYTHON) model/test_model.py || status=1; \
	BUILD=build/assertions JOBS=$(THREADS) bash tests/run_assertions.sh || status=1; \
	$(MAKE) --no-print-directory check-flow || status=1; \
	$(MAKE) --no-print-directory early || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

# The whole sign-off: every stage to the GDS, then the sign-off command with every check, the shift IR runs and the
# project's own scripts. Every part runs, and the target fails at the end if any part failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: gds
	@mkdir -p build/signoff
	@status=0; \
	$(SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full > build/signoff/full.log 2>&1 || status=1; \
	cat build/signoff/full.log; \
	$(MAKE) --no-print-directory ir-shift || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW_BUILD) build/signoff/ci build/signoff/early

include flow/signoff.mk
include flow/ir.mk

# RC FIT
# Per-layer wire RC for the global route stage, fitted to the extraction of a routed build (after make eco, which
# writes route_slow.spef). It rewrites flow/layer_rc.tcl, estimates the global routes again with it and writes the
# residue to $(RC_FIT_DIR)/rc_fit.txt.
RC_FIT_DIR ?= $(FLOW_BUILD)/rc_fit
RC_FIT_RUN ?= $(FLOW_BUILD)
# The slow extraction is scaled by RCX_C_SLOW on capacitance alone. Builds up to r18b scaled both by 1.11: give
# RC_FIT_C_SCALE=1.11 RC_FIT_R_SCALE=1.11 for those.
RC_FIT_C_SCALE ?= $(RCX_C_SLOW)
RC_FIT_R_SCALE ?= 1.0
RC_FIT = $(PYTHON) flow/rc_fit.py --dir $(RC_FIT_DIR) --spef $(FLOW_BUILD)/route_slow.spef \
	--c-scale $(RC_FIT_C_SCALE) --r-scale $(RC_FIT_R_SCALE)

.PHONY: rc-fit
rc-fit:
	mkdir -p $(RC_FIT_DIR)
	RC_FIT_DIR=$(RC_FIT_DIR) $(OPENROAD) flow/rc_fit.tcl > $(RC_FIT_DIR)/measure.log 2>&1
	$(RC_FIT) --run "$(RC_FIT_RUN)" fit
	RC_FIT_DIR=$(RC_FIT_DIR) RC_FIT_CHECK=flow/layer_rc.tcl $(OPENROAD) flow/rc_fit.tcl > $(RC_FIT_DIR)/check.log 2>&1
	$(RC_FIT) report

# RESULTS
# doc/results.rst is written from what make signoff left: the sign-off report, the shift IR runs, the own checks and
# the final DEF, with the layout check's log that make signoff keeps in CHECKS_BUILD. The run's name and commit must
# be given, for example make results RESULTS_RUN=r19 RESULTS_COMMIT=abc1234.
RESULTS_SIGNOFF ?= build/signoff

.PHONY: results
results:
	@test -n "$(RESULTS_RUN)" -a -n "$(RESULTS_COMMIT)" || { echo "results: give RESULTS_RUN and RESULTS_COMMIT"; exit 1; }
	$(PYTHON) flow/results.py --run "$(RESULTS_RUN)" --commit "$(RESULTS_COMMIT)" --signoff $(RESULTS_SIGNOFF)/full \
	  --ir $(addprefix $(RESULTS_SIGNOFF)/ir_,$(patsubst shift_%,%,$(IR_CONFIGS))) --checks $(CHECKS_BUILD) \
	  --layout-log $(CHECKS_BUILD)/check_layout.log --flow $(FLOW_BUILD) --top $(DESIGN_TOP) --revision D \
	  $(if $(RESULTS_KIT_DRC),--kit-drc $(RESULTS_KIT_DRC)) --out doc/results.rst
