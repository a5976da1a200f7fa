source flow/common.tcl

# PATHS THROUGH THE ECO'S CELLS
# One mode, grade and corner a session, on the extracted wires of the final database, with the
# sign-off modes' constraints. The worst path through each used cell's output and the worst ends of
# the block are written to reports/eco2_paths_MODE_GRADE_CORNER.txt.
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

set check [expr {$corner eq "ss" ? "max" : "min"}]
set out [open $flow_dir/reports/eco2_paths_${mode}_${grade}_$corner.txt w]
puts $out "cell\tpin\t${check}_slack_ps\tstart\tend"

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
  set path [lindex [find_timing_paths -path_delay $check -through $through -group_path_count 1] 0]
  if {$path eq ""} {
    puts $out "$name\t$pin\tunconstrained\t-\t-"
    continue
  }
  puts $out [format "%s\t%s\t%.1f\t%s\t%s" $name $pin [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file

puts $out [format "block\tworst\t%.1f\t-\t-" [sta::worst_slack -$check]]
close $out
