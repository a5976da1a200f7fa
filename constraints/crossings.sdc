# CLK AND HCLK
# Every signal between the two clocks passes a two-flop synchronizer or is held data of the counter
# handshake. The wires are bounded to one core period (the grade's, set ahead of this file), so
# that a synchronizer keeps its settling time and held data is stable before its enable arrives. Hold has no meaning between unrelated clocks.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
