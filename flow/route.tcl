source flow/common.tcl
source flow/report_timing.tcl

open_clocked_stage groute
estimate_parasitics -global_routing

# GATE
# Detailed routing takes most of the run, so it starts only from a global route that nearly meets timing.
set worst [sta::worst_slack -max]
puts [format "Setup slack on global routes: %.1f ps" $worst]
if {$worst < $route_gate_wns} {
  error [format "setup slack %.1f ps on global routes is under %.1f ps: detailed routing is not started" $worst $route_gate_wns]
}

# ANTENNAS
# The technology LEF of this kit has no antenna rules, so the count is expected to stay at 0.
set antennas [check_antennas]
puts "Antenna violations on global routes: $antennas"

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/reports/route.drc.rpt -droute_end_iter 64 -verbose 1

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $flow_dir/reports/route.antenna.rpt]
puts "Antenna violations on detailed routes: $antennas"

# The router's patches are lost once the wires are extracted, so the database is written first.
save_stage route

extract_stage route
report_stage_timing route
