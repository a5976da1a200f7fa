source flow/common.tcl

set stage $::env(STAGE)
read_libraries
read_db $flow_dir/$stage.odb

# Taps carry no logic.
write_verilog -remove_cells $tap_cell $flow_dir/$stage.v

# The equivalence check compares functional behaviour only: the scan outputs, which the chains rewired,
# are left out of this copy.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  odb::dbBTerm_destroy [[block] findBTerm "scan_out\[$chain\]"]
}
write_verilog -remove_cells $tap_cell $flow_dir/${stage}_functional.v
