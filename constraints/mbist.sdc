# BIST_EN is a clk_core flop that switches in operation, and no timing arc of the macros depends on it, so memory
# BIST is timed with the functional constraints, which already time the BIST ports.
source [file join [file dirname [info script]] func.sdc]
