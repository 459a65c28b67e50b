include = ["signoff/overfall.limits.toml", "signoff/overfall_common.toml"]
name = "overfall-metal"
design = "eco/metal/design.json"
patience = 4

[vars]
flow_build = "build/metal"

# EXTRA BENCH
# As revision B's: a scan shift in the middle of a march, and the second reset seed.
[[extra_bench]]
top = "overfall_tb"
files = ["build/metal/src/tests/overfall_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_hold", "+test=resets +seed=2"]

# FROZEN
# Revision C1 is a metal-only ECO on revision C's final database: spare cells of C's islands take the new logic and
# flops by metal, and no cell is added, removed, moved or resized, fillers and antenna diodes included.
[frozen]
start = "build/spare/final/overfall.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "netlist, logic and clock_tree are left out because the change connects spare gates and three spare flops into the APB registers' logic, moves the loads of prdata[2:1], irq and the IDCODE bit 28 capture onto them, and puts the three flops on apb_pclk leaves and into a scan chain; the spares keep their spare_* names, so the three registers of the RTL stand in the netlist under spare names."

# GOALS
# Nothing of the base layers changes. The edit's own record lists 47 nets whose pins changed (build/metal/reports/
# metal_edits.txt). In r25 the detailed router moved the wires of 14 neighbours as it cleared them and three nets
# were taken out, so the cap is twice the record.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 94
