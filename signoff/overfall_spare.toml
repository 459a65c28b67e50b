include = ["signoff/overfall.limits.toml", "signoff/overfall_common.toml"]
name = "overfall-spare"
design = "eco/mirror/design.json"
patience = 4

[vars]
flow_build = "build/spare"

# FROZEN
# Revision C is revision B's final database with spare-cell islands in its filler space. Every spare and tie cell
# is named spare_<row>_<column>_<kind><n>, and so are the tie nets.
[frozen]
start = "build/mirror/final/overfall.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "logic", "clock_tree"]
except = ["spare_*"]
reason = "The islands add spare gates, flops, buffers, delays, diodes and tie cells, all named spare_*, with tie nets of the same names, and nothing of revision B changes. base_layers is left out because the spare cells stand on former filler sites and every filler is taken out and placed again."

# EXTRA BENCH
# As revision B's: a scan shift in the middle of a march, and the second reset seed.
[[extra_bench]]
top = "overfall_tb"
files = ["build/mirror/src/tests/overfall_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_hold", "+test=resets +seed=2"]

# GOALS
# 48 islands of 21 cells. The check counts no antenna diode (as for B), so the islands add 19 cells each, 912 in
# all. The stage routes only the 240 tie nets (its record in build/spare/reports/spare_edits.txt), and the detailed
# router moved the wires of 309 neighbours as it cleared them in r25, so the cap is two and a half times the record.
[[goal]]
figure = "cells_added"
min = 912
max = 912

[[goal]]
figure = "nets_rerouted"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
