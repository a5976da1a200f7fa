source flow/common.tcl

read_libraries
read_db $flow_dir/eco_shift.odb

save_stage final

# NETLISTS
# Taps and fill carry no logic.
write_verilog -remove_cells [concat $tap_cell $filler_cells] $flow_dir/final.v
