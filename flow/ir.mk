# SHIFT IR
# The shift load is judged as a whole and once for each scan group's own phase, each run in its own folder, and the
# table is read from their reports. Every run goes ahead after a failure, and the target fails at the end.
# IR_REVISION=overfall_mirror with FLOW_BUILD and IR_OUT of revision B judges B's database.
IR_CONFIGS = shift shift_group0 shift_group1 shift_group2 shift_group3
IR_REVISION ?= overfall
IR_OUT ?= build/signoff/ir
IR_OUTS = $(addprefix $(IR_OUT)_,$(patsubst shift_%,%,$(IR_CONFIGS)))

.PHONY: ir-shift

ir-shift:
	@status=0; \
	for config in $(IR_CONFIGS); do \
	  signoff run signoff/overfall_$$config.toml -D flow_build=$(FLOW_BUILD) -D revision=$(IR_REVISION) --only power,ir \
	    -j $(THREADS) --out $(IR_OUT)_$${config#shift_} || status=1; \
	done; \
	$(PYTHON) flow/ir_table.py --chains $(FLOW_BUILD)/scan_chains.txt $(IR_OUTS) || status=1; \
	exit $$status
