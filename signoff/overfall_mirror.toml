include = ["signoff/overfall.limits.toml", "signoff/overfall_common.toml"]
name = "overfall-mirror"
design = "eco/mirror/design.json"
patience = 4

[vars]
flow_build = "build/mirror"

# FROZEN
# Revision B is a functional ECO on revision A's final database. Netlist, logic and clock tree change with the
# function, and the base layers change because the new cells take sites that fillers held.
[frozen]
start = "build/flow/final/overfall.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "netlist, logic and clock_tree are left out because the mirror adds six flops, their load logic, the issue mux, the page column XORs, the IDCODE gates and the swath end inverter, with repair buffers on the nets that they load, and each new flop is a new sink of a clock leaf. base_layers is left out because revision A has no spare cells, so the new cells stand on former filler sites and every filler is taken out and placed again. The check counts no filler as a cell added, removed or moved (revision A's own ECO stage, judged from its routed database, gave cells_removed 0), so no filler is excepted, and the ECO removes no start cell."

# EXTRA BENCH
# A scan shift in the middle of a march, and the second reset seed, which makes way for the mirror run among the
# main bench's twelve runs.
[[extra_bench]]
top = "overfall_tb"
files = ["build/mirror/src/tests/overfall_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_hold", "+test=resets +seed=2"]

# GOALS
# The ECO's edit list holds 32 cells and reroutes 78 nets (the record of flow/mirror.tcl). Its repair may add a
# buffer on each start net that the edit loads past the fanout limit (nine in r22b) and two for slew. The check
# counts no antenna diode, but it counts the neighbours that the detailed router moves while it clears the new
# routes: 36 on top of the scripts' 81 nets in r22, so the nets get half as many again. No start cell moves, goes or
# changes size.
[[goal]]
figure = "cells_added"
max = 45

[[goal]]
figure = "nets_rerouted"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
