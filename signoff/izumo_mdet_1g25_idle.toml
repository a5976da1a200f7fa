include = "signoff/izumo_mdet_1g25.toml"

# IDLE POWER
# The workload run ends with 400 clk cycles in which the core is enabled and no stream moves. Power
# is counted over that window, short of the run's last edges.
[power]
workload = "test=workload"
from_ns = 6170
to_ns = 6460
