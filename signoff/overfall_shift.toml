include = "signoff/$revision.toml"

[vars]
revision = "overfall"               # or overfall_mirror for revision B

# SHIFT LOAD
# The window skips the first 16.6 us, while random fill is still entering the chains of up to 411 flops behind the
# reset zeros. It then holds 85 whole shift rounds of 40 ns.
[power]
mode = "shift"
workload = "test=shift_power"
from_ns = 16605
to_ns = 20005
