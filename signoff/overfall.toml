include = ["signoff/overfall.limits.toml", "signoff/overfall_common.toml"]
design = "design.json"
patience = 4

[vars]
flow_build = "build/flow"          # signoff run ... -D flow_build=build/OTHER judges another build

# EXTRA BENCH
# A scan shift in the middle of a march, kept out of the main bench's twelve runs.
[[extra_bench]]
top = "overfall_tb"
files = ["tests/overfall_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_hold"]
