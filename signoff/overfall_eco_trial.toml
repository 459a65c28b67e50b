include = "signoff/overfall.toml"

# FROZEN TRIAL
# Revision A's own ECO stage judged as if it were a frozen change: from the routed database to the final one, with
# every key kept and nothing excepted. It shows how the check counts the filler cells that the ECO takes out and
# places again, ahead of revision B's configuration.
[frozen]
start = "$flow_build/route.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
