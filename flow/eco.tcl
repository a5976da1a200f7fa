source flow/common.tcl
source flow/report_timing.tcl

# One pass a mode: the functional pass reads the flow's constraints, the shift pass the shift mode's.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

open_clocked_stage $from
read_spef $flow_dir/$from.spef
if {$eco_budgets_extracted} {
  read_sdc $flow_sdc
}
report_stage_timing ${to}_before

# REPAIR ON EXTRACTED WIRES
# Only what fails or falls within the margins is repaired, and only the nets of changed cells are
# routed again. A routed layout that meets timing with its margins passes through unchanged. Hold is repaired only here and behind the tree, so an end
# that holds less than the ECO's margin counts as a miss: sign-off's extraction may take a few ps.
set setup_misses [expr {[sta::worst_slack -max] < $eco_setup_margin}]
set hold_misses [expr {[sta::worst_slack -min] < $eco_hold_margin}]
puts "ECO $to: setup [expr {$setup_misses ? "misses" : "met"}], hold [expr {$hold_misses ? "misses" : "met"}]"

if {$setup_misses || $hold_misses} {
  remove_fillers
  global_route -start_incremental
  if {$setup_misses} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down
  }
  if {$hold_misses} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_args ECO_HOLD_TOOL_ARGS]
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/reports/$to.drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}

save_stage $to

extract_stage $to
report_stage_timing $to
