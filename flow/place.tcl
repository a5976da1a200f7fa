source flow/common.tcl
source flow/report_timing.tcl
source flow/lanes.tcl

open_stage spares

set_routing_layers -signal $signal_layers -clock $clock_layers

# INCREMENTAL PLACEMENT
# The chains add a short wire to every flop, so placement goes on from where the cells stand. The
# lanes' registers hold their columns, as in global placement.
hold_lane_registers FIRM
global_placement -incremental -timing_driven -density $place_density
hold_lane_registers PLACED

# PORT BUFFERS
# Every switching port meets a buffer and nothing else, so that the block presents one known pin
# load and drive at each port.
buffer_ports -inputs -outputs

# DESIGN RULES
# This buffers the internal scan enable and the resets, among other nets of high fanout.
estimate_parasitics -placement
repair_design

# SETUP REPAIR
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place

save_stage place
