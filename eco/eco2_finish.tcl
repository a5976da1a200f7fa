source flow/common.tcl
source flow/report_timing.tcl

# ECO DATABASE
# Written under the name that the flow's final stage reads, so that stage, the GDS and the views follow
# as for a release.
read_kit
read_def $flow_dir/eco2_route.def
check_placement -verbose
save_stage eco_shift
