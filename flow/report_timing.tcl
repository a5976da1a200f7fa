# TIMING REPORTS
proc report_stage_timing {stage} {
  set prefix $::flow_dir/reports/$stage
  file mkdir [file dirname $prefix]
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format json > $prefix.paths.json
  report_checks -path_delay max -group_path_count 5 -fields {fanout slew capacitance} > $prefix.paths.txt
  report_wns -digits 1 > $prefix.wns.txt
  report_tns -digits 1 >> $prefix.wns.txt
  report_worst_slack -max -digits 1 >> $prefix.wns.txt
  report_worst_slack -min -digits 1 > $prefix.hold.txt
  report_tns -min -digits 1 >> $prefix.hold.txt
  report_checks -path_delay min -group_path_count 5 -fields {fanout slew capacitance} > $prefix.hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.txt
  report_design_area > $prefix.area.txt
  report_cell_usage -verbose > $prefix.cells.txt
  check_setup -verbose > $prefix.check_setup.txt
}
