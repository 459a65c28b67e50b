include = "signoff/$revision.toml"

[vars]
revision = "overfall"               # or overfall_mirror for revision B

# GROUP 0 PHASE
# test_mode falls once at the start of the shift_power run, so the phase counter starts at zero and group 0 takes the
# test_clk rising edges at 6.913 ns plus multiples of 40 ns. The window is the one test_clk period that holds the edge
# at 18006.913 ns and the falling edge after it, so no other group is clocked inside it. The chains hold only random
# fill by then.
[power]
mode = "shift"
workload = "test=shift_power"
from_ns = 18005
to_ns = 18015
