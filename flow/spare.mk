# REVISION C: SPARE ISLANDS
# Revision C is revision B with spare-cell islands in its filler space, so its RTL, synthesis and bench are B's, and
# B's synthesized netlist is copied beside C's layout for the sign-off configuration.
# Its stages start from B's final database and write to SPARE_BUILD. The islands' database takes A's name for the
# last routed stage, so that A's final and GDS steps serve C unchanged.
SPARE_BUILD ?= build/spare
SPARE_OPENROAD = FLOW_BUILD=$(SPARE_BUILD) $(OPENROAD)
SPARE_SETTINGS = $(ROUTE_SETTINGS) MACRO_HALO SPARE_PITCH SPARE_OFFSET SPARE_RADIUS SPARE_REACH SPARE_TIE_LOADS \
	SPARE_UTILIZATION_LIMIT SPARE_RECIPE RCX_RULES RCX_CUT_OHMS RCX_C_SLOW RCX_C_FAST

.PHONY: spare spare-islands spare-final spare-gds spare-picture

spare: spare-gds

spare-islands: mirror-gds
	$(call stage,spare,$(MIRROR_BUILD)/final.stamp $(MIRROR_BUILD)/scan_chains.txt flow/setup.tcl flow/eco_record.tcl flow/spare.tcl flow/extract.tcl,$(SPARE_SETTINGS),\
	  ( SPARE_START=$(MIRROR_BUILD)/final/$(DESIGN_TOP).odb $(SPARE_OPENROAD) flow/spare.tcl \
	  && cp $(MIRROR_BUILD)/scan_chains.txt $(SPARE_BUILD)/scan_chains.txt \
	  && EXTRACT_STAGE=eco $(SPARE_OPENROAD) flow/extract.tcl ),$(SPARE_BUILD))
	@mkdir -p $(SPARE_BUILD)/synth && cp $(MIRROR_NETLIST) $(SPARE_BUILD)/synth/
	@cat $(SPARE_BUILD)/reports/spare_summary.txt
	@$(MAKE) --no-print-directory FLOW_BUILD=$(SPARE_BUILD) $(SPARE_BUILD)/reports/spare_report.txt

$(SPARE_BUILD)/reports/spare_report.txt: $(SPARE_BUILD)/spare.stamp flow/stage_report.tcl flow/clock_report.tcl
	@REPORT_STAGE=eco $(SPARE_OPENROAD) flow/stage_report.tcl > $(SPARE_BUILD)/logs/spare_report.log 2>&1 \
	  || { tail -n 5 $(SPARE_BUILD)/logs/spare_report.log; echo "spare report: FAILED"; exit 1; }
	@cp $(SPARE_BUILD)/reports/eco_summary.txt $@
	@cat $@

spare-final: spare-islands
	$(call stage,final,$(SPARE_BUILD)/spare.stamp flow/setup.tcl flow/final.tcl,$(ROUTE_SETTINGS),$(SPARE_OPENROAD) flow/final.tcl,$(SPARE_BUILD))

spare-gds: spare-final
	$(call stage,gds,$(SPARE_BUILD)/final.stamp flow/gds.py flow/fill.py,$(GDS_SETTINGS),$(MAKE) --no-print-directory FLOW_BUILD=$(SPARE_BUILD) gds-stream,$(SPARE_BUILD))

# PICTURE
# The islands over revision C's placement, for runs/.
spare-picture: spare-final
	klayout -zz -r flow/spare_picture.py -rd def_file=$(SPARE_BUILD)/final/$(DESIGN_TOP).def -rd picture=$(SPARE_BUILD)/islands.png

# HAND-OFF
# Revision C's pin list, chain description and island map, beside A's and B's in doc/.
.PHONY: spare-handoff
spare-handoff: spare-gds
	mkdir -p doc/spare
	PIN_LIST_FILE=doc/spare/pin_list.txt $(SPARE_OPENROAD) flow/pin_list.tcl > $(SPARE_BUILD)/logs/pin_list.log 2>&1
	sed -e 's/\\\[/[/g' -e 's/\\\]/]/g' $(SPARE_BUILD)/scan_chains.txt > doc/spare/scan_chains.txt
	cp $(SPARE_BUILD)/reports/spare_islands.txt doc/spare/islands.txt
