include = "signoff/izumo_mdet.toml"

# POWER INSIDE A LONG JOB
# The release bench's jobs test holds one job of 16 RBs and 168 subcarriers, in which one Gram set
# is solved throughout while the other loads the next job. Power is counted over that job's symbols
# 81 to 248 at 941 ps, 2,800 clk cycles, from the window that 'make long-job-window' prints.
[power]
workload = "test=jobs"
from_ns = 2236.757
to_ns = 4870.616
