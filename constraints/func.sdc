# CLOCKS
# The core period is the grade's, set ahead of this file.
create_clock -name clk -period $::core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/ports.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# GRAM STREAM
set gram_in [get_ports {gram_valid gram_data[*] gram_last}]
set_input_delay {*}$core -max 425 $gram_in
set_input_delay {*}$core -min 0 $gram_in
set_output_delay {*}$core -max 425 [get_ports gram_ready]
set_output_delay {*}$core -min 0 [get_ports gram_ready]

# MATCHED-FILTER STREAM
set mf_in [get_ports {mf_valid mf_data[*] mf_last}]
set_input_delay {*}$core -max 375 $mf_in
set_input_delay {*}$core -min 0 $mf_in
set_output_delay {*}$core -max 375 [get_ports mf_ready]
set_output_delay {*}$core -min 0 [get_ports mf_ready]

# SYMBOL STREAM
set sym_out [get_ports {sym_valid sym_data[*] sym_last}]
set_input_delay {*}$core -max 470 [get_ports sym_ready]
set_input_delay {*}$core -min 0 [get_ports sym_ready]
set_output_delay {*}$core -max 470 $sym_out
set_output_delay {*}$core -min 0 $sym_out

# AHB
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# TEST PORTS
# Chain 7 holds the hclk flops, chains 0 to 6 the clk flops.
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 470 $test_in
set_input_delay {*}$core -min 0 $test_in
set_input_delay {*}$fabric -max 470 -add_delay $test_in
set_input_delay {*}$fabric -min 0 -add_delay $test_in
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 470 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 470 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 470 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 470 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# CORE RESET
# rst_n is asynchronous to clk and enters only the first stage of the core reset synchronizer, so it
# carries no input delay. Its wire there is bounded to one core period, and hold has no meaning for it.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

source constraints/crossings.sdc
source constraints/derates.sdc
