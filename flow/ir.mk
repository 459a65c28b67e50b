# SHIFT IR
# The shift load is judged as a whole and once for each scan group's own phase, each run in its own folder, and the
# table is read from their reports. Every run goes ahead after a failure, and the target fails at the end.
IR_CONFIGS = shift shift_group0 shift_group1 shift_group2 shift_group3
IR_OUTS = $(addprefix build/signoff/ir_,$(patsubst shift_%,%,$(IR_CONFIGS)))

.PHONY: ir-shift

ir-shift:
	@status=0; \
	for config in $(IR_CONFIGS); do \
	  signoff run signoff/overfall_$$config.toml -D flow_build=$(FLOW_BUILD) --only power,ir -j $(THREADS) \
	    --out build/signoff/ir_$${config#shift_} || status=1; \
	done; \
	$(PYTHON) flow/ir_table.py --chains $(FLOW_BUILD)/scan_chains.txt $(IR_OUTS) || status=1; \
	exit $$status
