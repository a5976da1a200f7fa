source flow/common.tcl

# One corner a session: setup at SS, hold at FF, on the ECO's final database and extracted wires.
set corner $::env(PATH_CORNER)
set ::clock_tree_built 1
read_libraries $corner
read_db $flow_dir/final.odb
read_constraints
read_spef $flow_dir/views/$top.spef

set new_cells [get_cells {eco1_cell_* u_regs.bus_error*}]
set report $flow_dir/reports/eco1_paths_$corner.txt
if {$corner eq "ss"} {
  report_checks -path_delay max -through $new_cells -group_path_count 3 -format full_clock_expanded > $report
} else {
  report_checks -path_delay min -through $new_cells -group_path_count 3 -format full_clock_expanded > $report
}
puts "wrote $report"
