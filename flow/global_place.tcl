source flow/common.tcl

open_stage scan

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

save_stage global_place
