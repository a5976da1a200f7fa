source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/final.def"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner $::env(CHECK_CORNER)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env([dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]) {
  read_liberty $lib
}
read_def $def

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# UTILIZATION
# Cells, taps and macros over the core; fill is left out.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($unit * $unit)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($unit * $unit)}]
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {$utilization <= 100.0 * $placed_utilization_max}] \
  [format "%.1f%% of %.0f um2 (at most %.0f)" $utilization $core_area [expr {100.0 * $placed_utilization_max}]]

# TIMING
set ::clock_tree_built 1
# The grade that the layout is implemented at, whose period is the tighter bar.
read_sdc constraints/grade_$flow_grade.sdc
read_sdc constraints/func_scan_off.sdc
read_sdc constraints/func.sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
report_worst_slack -max > /dev/null

proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

proc slew {pin} {
  return [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

# PORT REGISTERS
# Registers that capture from an input or launch to an output. rst_n has only a maximum delay, and
# the test ports are held by case analysis, so they start no port path.
set held {rst_n scan_en test_mode clk hclk}
set at_ports {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $held} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat] {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
  dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
}

# SKEW AT THE PORT REGISTERS
# Each port register lies within 5% of the period or 30 ps, whichever is more, of its clock's mean
# arrival over all registers.
set worst_slew 0.0
set worst_slew_pin ""
proc note_slew {pin} {
  set value [slew $pin]
  if {$value > $::worst_slew} {
    set ::worst_slew $value
    set ::worst_slew_pin [get_full_name $pin]
  }
}

foreach clock {clk hclk} {
  set period [get_property [get_clocks $clock] period]
  set bar [expr {max(0.05 * $period, 30.0)}]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [string match fakeram* [get_property $cell ref_name]]} continue
    dict set arrivals [get_full_name $cell] [latency $pin]
    note_slew $pin
  }
  if {![dict size $arrivals]} {
    verdict skew_$clock 0 "no register is clocked"
    continue
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  set worst_name ""
  set ports 0
  set over 0
  dict for {name time} $arrivals {
    if {![dict exists $at_ports $name]} continue
    incr ports
    set off [expr {abs($time - $mean)}]
    if {$off > $bar} {
      incr over
    }
    if {$off > $worst} {
      set worst $off
      set worst_name $name
    }
  }
  puts [format "     %-24s %d registers, insertion mean %.1f ps, min %.1f, max %.1f" "latency_$clock" \
    [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  verdict "port_skew_$clock" [expr {$ports > 0 && $over == 0}] \
    [format "%d port registers, worst %.1f ps from the mean (at most %.1f), %d over, at %s" $ports $worst $bar $over $worst_name]
}

# CLOCK SLEW
# Only the typical corner is held to the 60 ps limit on register clock pins.
if {$corner eq "TT"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    note_slew [get_pins [$inst getName]/clk]
  }
  verdict clock_slew [expr {$worst_slew <= 60.0}] \
    [format "worst %.1f ps at %s, of register and SRAM clock pins (at most 60)" $worst_slew $worst_slew_pin]
}

if {$failures} {
  puts "$corner: $failures checks failed"
  exit 1
}
puts "$corner: skew, insertion and utilization checks passed"
