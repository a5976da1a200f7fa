source flow/common.tcl
source flow/report_timing.tcl
source flow/clock_common.tcl

open_clocked_stage cts

# GLOBAL ROUTE
# The router stops on overflow, so a congested placement ends the run here.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $flow_dir/reports/groute.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing groute_before_repair

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_by_class
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/groute.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing groute

save_stage groute
