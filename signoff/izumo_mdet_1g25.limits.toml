kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro powers for IR: the specification's figures at 1.0625 GHz, scaled to 1.25 GHz.
[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 3.53
macro_mw.fakeram7_256x32 = 2.35

# CLOCKS
# The 1.25 GHz grade: the core clock at 800 ps, the fabric and scan clocks as in the specification.

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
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
# The external delays of the specification, unchanged: they are the neighbours' delays, not shares of the period.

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
# Release 1.2's 16.6 cycles a solve at 0.800 ns, with at most 0.6% more cycles.

[[goal]]
figure = "bench_solve_rate_msps"
min = 75.0

# POWER
# Release 1.2's 64.45 mW at SS scaled to 1.25 GHz (75.8 mW), plus 8% for the sizing of the shorter period.

[[goal]]
figure = "power_mw"
max = 82.0

# OUTLINE
# The outline of release 1.2, so that the 1.25 GHz grade drops into the same place: 117.936 x 147.420 um.

[[goal]]
figure = "die_area_um2"
min = 17386.0
max = 17386.3
