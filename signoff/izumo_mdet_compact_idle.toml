include = "signoff/izumo_mdet_compact.toml"

# IDLE POWER
# The workload run ends with 400 clk cycles in which the core is enabled and no stream moves. Power
# is counted over that window, short of the run's last edges.
[power]
workload = "test=workload"
from_ns = 7240
to_ns = 7580
