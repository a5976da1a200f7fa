include = "signoff/izumo_mdet.toml"

# POWER IN THE WORKLOAD'S RATE WINDOW
# The workload run's symbols 64 to 416, over which the bench measures the solve rate, 5,832 clk
# cycles at 941 ps, from the window that 'make sram-duty' prints. It sets the figure that the long
# job's power (signoff/izumo_mdet_longjob.toml) is compared with: both count a window of work alone,
# where the workload's own figure counts its whole run.
[power]
workload = "test=workload"
from_ns = 1465.137
to_ns = 6952.108
