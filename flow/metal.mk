# REVISION C1: METAL-ONLY ECO
# The patches in eco/metal/ go on top of revision B's patched copy, in METAL_SOURCE, which C1's design description
# and sign-off configuration read. The ECO starts from revision C's final database and writes to METAL_BUILD.
METAL_BUILD ?= build/metal
METAL_SOURCE = $(METAL_BUILD)/src
METAL_PATCHES = $(sort $(wildcard eco/metal/*.patch))

.PHONY: metal-source

metal-source: mirror-source
	@rm -rf $(METAL_SOURCE)
	@mkdir -p $(METAL_SOURCE)
	@cp -r $(MIRROR_SOURCE)/rtl $(MIRROR_SOURCE)/model $(MIRROR_SOURCE)/tests $(METAL_SOURCE)/
	@for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SOURCE) < $$patch || exit 1; done
	@echo "metal-source: $(METAL_PATCHES) applied in $(METAL_SOURCE)"

METAL_SYNTH_FILES = $(addprefix $(METAL_SOURCE)/,$(SYNTH_FILES))
METAL_NETLIST = $(METAL_BUILD)/synth/$(DESIGN_TOP).v
METAL_OPENROAD = FLOW_BUILD=$(METAL_BUILD) $(OPENROAD)

.PHONY: metal metal-synth metal-edit metal-report metal-final metal-gds

metal: metal-gds

METAL_MODES = func shift capture mbist

# SYNTHESIS
# The C1 copy is synthesized by A's own script. Its netlist is the reference for equivalence, and its registers
# must be B's and the three new flops.
metal-synth: metal-source mirror-synth
	$(call stage,metal_synth,$(filter %.sv %.v %.svh,$(METAL_SYNTH_FILES)) $(MIRROR_NETLIST) flow/synth.tcl flow/abc.script flow/mirror_names.py,$(SYNTH_SETTINGS) METAL_NEW_FLOPS METAL_MERGED,\
	  ( mkdir -p $(METAL_BUILD)/synth && SYNTH_FILES="$(METAL_SYNTH_FILES)" SYNTH_DIR=$(METAL_BUILD)/synth yosys -c flow/synth.tcl \
	  && $(PYTHON) flow/mirror_names.py --start $(MIRROR_NETLIST) --changed $(METAL_NETLIST) --new-flops $(METAL_NEW_FLOPS) \
	     --merged $(METAL_MERGED) ),$(METAL_BUILD))
	@cat $(METAL_BUILD)/synth/cells.txt

# EDIT
# The edit on C's final database, its routing and antenna fixes by spare diodes, saved as the last routed stage,
# so that A's final and GDS steps serve C1 unchanged.
metal-edit: metal-synth spare-gds
	$(call stage,metal_edit,$(METAL_BUILD)/metal_synth.stamp $(SPARE_BUILD)/final.stamp $(SPARE_BUILD)/scan_chains.txt flow/setup.tcl flow/eco_record.tcl flow/metal.tcl flow/extract.tcl,$(ROUTE_SETTINGS) CTS_CLUSTER_SIZE RCX_RULES RCX_CUT_OHMS RCX_C_SLOW RCX_C_FAST,\
	  ( METAL_START=$(SPARE_BUILD)/final/$(DESIGN_TOP).odb METAL_START_CHAINS=$(SPARE_BUILD)/scan_chains.txt \
	  $(METAL_OPENROAD) flow/metal.tcl && EXTRACT_STAGE=eco $(METAL_OPENROAD) flow/extract.tcl ),$(METAL_BUILD))

# REPORT
# No repair runs on a metal-only change. Timing and electrical figures of every mode and corner are read on the
# edit's own extraction, and the stage stops on a violation.
metal-report: metal-edit
	$(call stage,metal_report,$(METAL_BUILD)/metal_edit.stamp flow/setup.tcl flow/metal_report.tcl $(addprefix constraints/,$(addsuffix .sdc,$(METAL_MODES))),TIMING_DERATE CTS_CLUSTER_SIZE ANTENNA_CELL,\
	  ( status=0; for mode in $(METAL_MODES); do for corner in slow fast; do \
	    METAL_MODE=$$mode LIB_CORNER=$$corner $(METAL_OPENROAD) flow/metal_report.tcl > $(METAL_BUILD)/logs/metal_report_$${mode}_$$corner.log 2>&1 \
	      || { status=1; echo "metal report: $$mode $$corner failed, log $(METAL_BUILD)/logs/metal_report_$${mode}_$$corner.log"; }; \
	  done; done; cat $(METAL_BUILD)/reports/metal_report_*.txt > $(METAL_BUILD)/reports/metal_report.txt; exit $$status ),$(METAL_BUILD))
	@cat $(METAL_BUILD)/reports/metal_report.txt

metal-final: metal-report
	$(call stage,final,$(METAL_BUILD)/metal_report.stamp flow/setup.tcl flow/final.tcl,$(ROUTE_SETTINGS),$(METAL_OPENROAD) flow/final.tcl,$(METAL_BUILD))

metal-gds: metal-final
	$(call stage,gds,$(METAL_BUILD)/final.stamp flow/gds.py flow/fill.py,$(GDS_SETTINGS),$(MAKE) --no-print-directory FLOW_BUILD=$(METAL_BUILD) gds-stream,$(METAL_BUILD))

# PICTURE
# The spares that C1 uses and the nets that it connected, over its placement, for runs/.
metal-picture: metal-final
	klayout -zz -r flow/spare_picture.py -rd def_file=$(METAL_BUILD)/final/$(DESIGN_TOP).def \
	  -rd edits=$(METAL_BUILD)/reports/metal_edits.txt -rd picture=$(METAL_BUILD)/used_spares.png
	klayout -zz -r flow/spare_picture.py -rd def_file=$(METAL_BUILD)/final/$(DESIGN_TOP).def \
	  -rd edits=$(METAL_BUILD)/reports/metal_edits.txt -rd window=auto -rd picture=$(METAL_BUILD)/used_spares_detail.png

# HAND-OFF
# Revision C1's pin list and chain description, and the edit's record, beside the other revisions' in doc/.
.PHONY: metal-handoff
metal-handoff: metal-gds
	mkdir -p doc/metal
	PIN_LIST_FILE=doc/metal/pin_list.txt $(METAL_OPENROAD) flow/pin_list.tcl > $(METAL_BUILD)/logs/pin_list.log 2>&1
	sed -e 's/\\\[/[/g' -e 's/\\\]/]/g' $(METAL_BUILD)/scan_chains.txt > doc/metal/scan_chains.txt
	grep -v '^rerouted ' $(METAL_BUILD)/reports/metal_edits.txt > doc/metal/edits.txt
