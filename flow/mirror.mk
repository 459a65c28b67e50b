# REVISION B: TILE MIRROR
# rtl/ stays revision A. The patches in eco/mirror/ are applied to a copy of the RTL, the model and the bench in
# MIRROR_SOURCE, which the mirror's design description and sign-off configuration read. The ECO's stages start
# from A's final database and write to MIRROR_BUILD, with the stage names of A's flow where A's scripts are used.
MIRROR_BUILD ?= build/mirror
MIRROR_SOURCE = $(MIRROR_BUILD)/src
MIRROR_PATCHES = $(sort $(wildcard eco/mirror/*.patch))
MIRROR_SYNTH_FILES = $(addprefix $(MIRROR_SOURCE)/,$(SYNTH_FILES))
MIRROR_NETLIST = $(MIRROR_BUILD)/synth/$(DESIGN_TOP).v
MIRROR_CHECK = $(PYTHON) flow/mirror_check.py --start $(FLOW_BUILD)/final/$(DESIGN_TOP).v --reference $(MIRROR_NETLIST) \
	--liberty $(SLOW_STDCELL_LIB) --new-flops $(MIRROR_NEW_FLOPS)
MIRROR_OPENROAD = FLOW_BUILD=$(MIRROR_BUILD) $(OPENROAD)
MIRROR_REPAIR_SETTINGS = $(ROUTE_SETTINGS) SDC FAST_STDCELL_LIB FAST_IO_LIB FAST_MACRO_LIBS TIMING_DERATE RCX_RULES \
	RCX_CUT_OHMS RCX_C_SLOW RCX_C_FAST ECO_ESTIMATE_C ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN \
	HOLD_BUFFER_PERCENT

.PHONY: mirror mirror-source mirror-synth mirror-edit mirror-repair mirror-final mirror-gds mirror-handoff

mirror: mirror-gds

mirror-source:
	@rm -rf $(MIRROR_SOURCE)
	@mkdir -p $(MIRROR_SOURCE)
	@cp -r rtl model tests $(MIRROR_SOURCE)/
	@for patch in $(MIRROR_PATCHES); do patch -s -p1 -d $(MIRROR_SOURCE) < $$patch || exit 1; done
	@echo "mirror-source: $(MIRROR_PATCHES) applied in $(MIRROR_SOURCE)"

# SYNTHESIS
# The patched copy is synthesized by A's own script. Its netlist is the reference for equivalence, and its
# registers must be A's and the new flops before the ECO goes on.
mirror-synth: mirror-source synth
	$(call stage,mirror_synth,$(filter %.sv %.v %.svh,$(MIRROR_SYNTH_FILES)) $(SYNTH_NETLIST) flow/synth.tcl flow/abc.script flow/mirror_names.py,$(SYNTH_SETTINGS) MIRROR_NEW_FLOPS MIRROR_MERGED,\
	  ( mkdir -p $(MIRROR_BUILD)/synth && SYNTH_FILES="$(MIRROR_SYNTH_FILES)" SYNTH_DIR=$(MIRROR_BUILD)/synth yosys -c flow/synth.tcl \
	  && $(PYTHON) flow/mirror_names.py --start $(SYNTH_NETLIST) --changed $(MIRROR_NETLIST) --new-flops $(MIRROR_NEW_FLOPS) \
	     --merged $(MIRROR_MERGED) ),$(MIRROR_BUILD))
	@cat $(MIRROR_BUILD)/synth/cells.txt

# EDIT
# The edit on A's final database, then the comparison of every register that it touches with the synthesis, and
# the same comparison on the plan review's faulty edit, which must fail.
mirror-edit: mirror-synth final
	$(call stage,mirror_edit,$(MIRROR_BUILD)/mirror_synth.stamp $(FLOW_BUILD)/final.stamp flow/setup.tcl flow/eco_record.tcl flow/mirror.tcl flow/mirror_commit.tcl flow/mirror_check.py flow/extract.tcl,$(ROUTE_SETTINGS) MIRROR_NEW_FLOPS CTS_CLUSTER_SIZE RCX_RULES RCX_CUT_OHMS RCX_C_SLOW RCX_C_FAST,\
	  ( MIRROR_TARGET=mirror_edit MIRROR_START=$(FLOW_BUILD)/final/$(DESIGN_TOP).odb MIRROR_START_CHAINS=$(FLOW_BUILD)/scan_chains.txt \
	  $(MIRROR_OPENROAD) flow/mirror.tcl \
	  && $(MIRROR_CHECK) --edited $(MIRROR_BUILD)/mirror_edit.v \
	  && $(MIRROR_CHECK) --edited $(MIRROR_BUILD)/mirror_edit.v --probe | grep '^MIRROR CHECK FAIL: ' \
	  && EXTRACT_STAGE=mirror_edit $(MIRROR_OPENROAD) flow/extract.tcl ),$(MIRROR_BUILD))

# REPAIR
# One round on the edit's own extraction, on the edit's cells and the nets that they drive. Its database takes
# A's name for the last routed stage, so that A's final and GDS steps serve B unchanged.
mirror-repair: mirror-edit
	$(call stage,eco,$(MIRROR_BUILD)/mirror_edit.stamp flow/setup.tcl flow/corners.tcl flow/layer_rc.tcl flow/eco_record.tcl flow/mirror_repair.tcl flow/mirror_commit.tcl flow/extract.tcl $(SDC),$(MIRROR_REPAIR_SETTINGS),\
	  ( MIRROR_TARGET=eco $(MIRROR_OPENROAD) flow/mirror_repair.tcl && EXTRACT_STAGE=eco $(MIRROR_OPENROAD) flow/extract.tcl ),$(MIRROR_BUILD))
	@$(MAKE) --no-print-directory FLOW_BUILD=$(MIRROR_BUILD) $(MIRROR_BUILD)/reports/eco_summary.txt

mirror-final: mirror-repair
	$(call stage,final,$(MIRROR_BUILD)/eco.stamp flow/setup.tcl flow/final.tcl flow/mirror_check.py,$(ROUTE_SETTINGS),\
	  ( $(MIRROR_OPENROAD) flow/final.tcl && $(MIRROR_CHECK) --edited $(MIRROR_BUILD)/final/$(DESIGN_TOP).v ),$(MIRROR_BUILD))

mirror-gds: mirror-final
	$(call stage,gds,$(MIRROR_BUILD)/final.stamp flow/gds.py flow/fill.py,$(GDS_SETTINGS),$(MAKE) --no-print-directory FLOW_BUILD=$(MIRROR_BUILD) gds-stream,$(MIRROR_BUILD))

# HAND-OFF
# Revision B's pin list and chain description, beside A's in doc/.
mirror-handoff: mirror-gds
	mkdir -p doc/mirror
	PIN_LIST_FILE=doc/mirror/pin_list.txt $(MIRROR_OPENROAD) flow/pin_list.tcl > $(MIRROR_BUILD)/logs/pin_list.log 2>&1
	sed -e 's/\\\[/[/g' -e 's/\\\]/]/g' $(MIRROR_BUILD)/scan_chains.txt > doc/mirror/scan_chains.txt

# CASES
# The mirror case is written by the patched case generator into eco/mirror/cases, which the mirror's bench reads
# beside tests/cases.
.PHONY: mirror-cases

mirror-cases: mirror-source
	$(PYTHON) $(MIRROR_SOURCE)/model/make_cases.py --folder eco/mirror/cases mirror
