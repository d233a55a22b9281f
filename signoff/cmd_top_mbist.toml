include = ["signoff/cmd_top.toml", "signoff/cmd_top_bumps.toml"]

# Power and IR drop in MBIST
# Run with --only power,ir. The window covers the march of the pin-started test in this run, which
# begins at cycle 1300 and ends at cycle 6536, so the traffic before and after it is not counted.
[power]
mode = "mbist"
workload = "test=mbist_pin,case=bist,seed=7"
from_ns = 1600.0
to_ns = 7600.0
