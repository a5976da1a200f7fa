source flow/common.tcl

# PATHS THROUGH THE ECO'S CELLS
# One mode, grade and corner a session, on the extracted wires of the final database, with the
# sign-off modes' constraints. The worst setup and hold paths through each used cell's output, and
# the worst of the block, are written to reports/eco2_paths_MODE_GRADE_CORNER.txt.
set mode $::env(PATHS_MODE)
set grade $::env(PATHS_GRADE)
set corner $::env(PATHS_CORNER)
set database [expr {[info exists ::env(PATHS_ODB)] ? $::env(PATHS_ODB) : "$flow_dir/final.odb"}]

set ::clock_tree_built 1
read_libraries [list $corner]
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(PATHS_SPEF)
foreach file [dict get $mode_constraints $mode] {
  if {[string match constraints/grade_*.sdc $file]} {
    set file constraints/grade_$grade.sdc
  }
  read_sdc $file
}

set out [open $flow_dir/reports/eco2_paths_${mode}_${grade}_$corner.txt w]
puts $out "cell\tpin\tsetup_ps\tsetup_end\thold_ps\thold_end"

proc worst_through {through check} {
  set path [lindex [find_timing_paths -path_delay $check -through $through -group_path_count 1] 0]
  if {$path eq ""} {
    return [list unconstrained -]
  }
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set file [open eco/eco2-spares.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] function name pins
  set inst [[block] findInst $name]
  set master [$inst getMaster]
  set pin [expr {[$master isSequential] ? "QN" : "Y"}]
  if {![string match spare_* $name]} {
    set pin D
  }
  set through [get_pins "[string map {\\ {}} $name]/$pin"]
  puts $out [join [concat $name $pin [worst_through $through max] [worst_through $through min]] \t]
}
close $file

puts $out [format "block\tworst\t%.1f\t-\t%.1f\t-" [sta::worst_slack -max] [sta::worst_slack -min]]
close $out
