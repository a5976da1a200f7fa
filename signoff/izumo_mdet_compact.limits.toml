kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS, FUNCTIONAL

[[timing.port]]
name = ["gram_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["mf_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hresetn", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# PORT BUDGETS, SCAN SHIFT

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# DRIVERS AND LOADS

[[timing.port]]
name = ["sym_*"]
modes = ["func", "shift"]
load_ff = 15

[[timing.port]]
name = ["mf_*"]
modes = ["func", "shift"]
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT

[[goal]]
figure = "bench_solve_rate_msps"
min = 33.0

# OUTLINE
# A derivative at the specification's grade in an outline at least 12% under the specification's
# 17,386 um2 (52% starting utilization), with the same 1.25 height-to-width ratio and pin sides.

[[goal]]
figure = "die_area_um2"
max = 15300.0

# POWER
# At most release 3.0's 53.94 mW at 941 ps on the workload.

[[goal]]
figure = "power_mw"
max = 53.9
