# Release 3.0's layout is implemented at the 1.25 GHz grade and signs off at both. A derivative's
# settings may name another grade, which make passes on as FLOW_GRADE.
source constraints/grade_[expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : "1g25"}].sdc
source constraints/func.sdc

# TEST PORTS
# The flow leaves scan_en and test_mode free, so that the scan enable tree is built and timed.
# test_mode is static in both sign-off modes, which hold it by case analysis, so it starts no path.
set_false_path -from [get_ports test_mode]

# Each scan_out is gated by the internal scan enable, which makes it constant in functional sign-off,
# and its shift paths are timed in the shift mode. Here they would only count a shift path against
# the functional budget.
set_false_path -to [get_ports scan_out*]

# scan_en carries a delay on each clock, so that the enable pins of each domain are timed against
# their own clock. Its pairing with the registers of the other clock would fall under the crossing
# bound of one core period, and it is bounded by the shift period as in the shift mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# scan_en switches only in shift, whose clocks run at 10 ns with 2.5 ns port delays, and functional
# sign-off holds it low. Its paths here get the shift budget, so that repair does not size the enable
# tree for a core period that it never meets.
set_max_delay 7500 -from [get_ports scan_en]
