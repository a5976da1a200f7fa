# CLOCK LEAVES AGAINST THE REGISTER MEAN
# Reads a layout's DEF with its SPEF (or, with no SPEF, the tree stage's estimated wires) at SS under
# the functional constraints, takes the clock arrival (latest, rising) at every clk register's clock
# pin, clock gates and SRAM macros left out, and prints each leaf net's registers as offsets from the
# mean of them all: the latest leaves first, then the earliest. It explains the port skew that the
# skew check and sign-off report, which measure port registers against the mean (or the register
# nearest it); it judges nothing. An optional SWAP list of instance and cell pairs is applied first,
# to see what a resized tree buffer would do on the same wires.
source flow/settings.tcl
if {[info exists ::env(PART_SETTINGS)] && $::env(PART_SETTINGS) ne ""} {
  source $::env(PART_SETTINGS)
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc constraints/grade_$flow_grade.sdc
read_sdc constraints/func_scan_off.sdc
read_sdc constraints/func.sdc
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
if {[info exists ::env(SWAP)]} {
  foreach {name cell} $::env(SWAP) {
    replace_cell [get_cells $name] $cell
    puts "swapped $name for $cell"
  }
}
report_worst_slack -max > /dev/null

set arrivals {}
set leaves [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref] || [string match fakeram* $ref]} continue
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $arrival
}
if {![llength $arrivals]} {
  error "leaf arrivals: no clk register found"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clk registers %d, mean arrival %.1f ps at SS" [llength $arrivals] $mean]
set rows {}
dict for {net times} $leaves {
  lappend rows [list $net [llength $times] [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
    [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}
puts [format "%-5s %-32s %9s %9s %9s" side leaf registers earliest latest]
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 15] {
  puts [format "late  %-32s %9d %+9.1f %+9.1f" {*}$row]
}
foreach row [lrange [lsort -real -increasing -index 2 $rows] 0 8] {
  puts [format "early %-32s %9d %+9.1f %+9.1f" {*}$row]
}
