# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PORTS
# Shift holds test_mode high. scan_en is left free, so that its buffer tree and the paths through
# the scan multiplexers are timed here.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# CORE PORTS
set core_in [get_ports {gram_valid gram_data[*] gram_last mf_valid mf_data[*] mf_last sym_ready
                        scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {gram_ready mf_ready sym_valid sym_data[*] sym_last
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out

# FABRIC PORTS
set fabric_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[7]}]
set fabric_out [get_ports {hreadyout hresp hrdata[*] scan_out[7]}]
set_input_delay {*}$fabric -max 2500 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 2500 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# SCAN ENABLE AND TEST MODE
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 2500 $test_in
set_input_delay {*}$core -min 0 $test_in
set_input_delay {*}$fabric -max 2500 -add_delay $test_in
set_input_delay {*}$fabric -min 0 -add_delay $test_in

# scan_en carries a delay on each clock, so that the enable pins of each domain are timed against
# their own clock. Its pairing with the registers of the other clock would fall under the crossing
# bound of one core period, which no shift needs: that pairing is bounded by the shift period instead.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# CORE RESET
# rst_n is asynchronous and enters only the first stage of the core reset synchronizer, as in func.
# Its wire there is bounded to the shift period, and hold has no meaning for it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

source constraints/crossings.sdc
source constraints/derates.sdc
