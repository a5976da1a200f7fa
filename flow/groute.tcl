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
# Hold is not repaired here. On global routes the clocks behind the clock gates of the Gram and
# matched-filter input registers and of the b register file come out 15 to 22 ps later at FF than
# extraction finds them, and a hold repair here padded those ends with some 2,000 buffers that
# sign-off did not need (run grade-1). Hold is repaired behind the tree and on the routed layout.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/groute.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing groute

save_stage groute
