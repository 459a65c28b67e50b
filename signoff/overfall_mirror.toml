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
except = ["FILLER_*"]
reason = "The ECO takes every filler cell out and places them again around the new cells, as revision A's own ECO stage does. netlist, logic and clock_tree are left out because the mirror adds six flops, their load logic, the page column XORs and the IDCODE gates, and each new flop is a new sink on its sibling's clock leaf. base_layers is left out because revision A has no spare cells, so the new cells stand on former filler sites."

# EXTRA BENCH
# A scan shift in the middle of a march, and the second reset seed, which makes way for the mirror run among the
# main bench's twelve runs.
[[extra_bench]]
top = "overfall_tb"
files = ["build/mirror/src/tests/overfall_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_hold", "+test=resets +seed=2"]

# GOALS
# The ECO's edit list holds 32 cells and reroutes 78 nets (flow/mirror.tcl's record). Repair on the new cells'
# nets and antenna diodes are allowed eight cells and sixteen nets more. No start cell moves, goes or changes size.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 94

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
