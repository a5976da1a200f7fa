source flow/common.tcl

set side $::env(READBACK_SIDE)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set cell_name $::env(CELL_NAME)
set result $::env(READBACK_RESULT)

switch $side {
  top {
    # TOP WITH THE MODEL
    # The top holds the block alone, with its ports named as the block's, so that the block's own
    # port constraints apply to it unchanged.
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
      read_lef $lef
    }
    read_lef $handoff_dir/$cell_name.lef
    foreach lib $::env(READBACK_CELL_LIBS) {
      read_liberty $lib
    }
    read_liberty $handoff_dir/${cell_name}_$corner.lib

    set master [[ord::get_db] findMaster $cell_name]
    if {$master eq "NULL"} {
      error "the abstract has no macro $cell_name"
    }
    if {![llength [get_lib_cells -quiet */$cell_name]]} {
      error "the timing model has no cell $cell_name"
    }
    set buses {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set name [$mterm getName]
      set direction [string tolower [$mterm getIoType]]
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses [list $base $direction] $bit
      } else {
        dict set buses [list $name $direction] {}
      }
    }
    set declarations {}
    set connections {}
    dict for {key bits} $buses {
      lassign $key name direction
      set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
    }
    set verilog [file join [file dirname $result] readback_top.v]
    set target [open $verilog w]
    puts $target "module readback_top ([join [lmap key [dict keys $buses] { lindex $key 0 }] {, }]);"
    puts $target [join $declarations "\n"]
    puts $target "  $cell_name u_block ([join $connections {, }]);"
    puts $target "endmodule"
    close $target

    read_verilog $verilog
    link_design readback_top
    foreach file [dict get $mode_constraints func] {
      read_sdc $file
    }
    # The model carries the block's own OCV, so the top's derates stay off it.
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$cell_name]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$cell_name]
  }
  flat {
    # FLAT BLOCK
    foreach lib $::env([dict get {ss SLOW_LIBS ff FAST_LIBS} $corner]) {
      read_liberty $lib
    }
    read_db $flow_dir/final.odb

    # The set's SPEF gives the cell name as its design, where the database keeps the flow's. Only the
    # header differs, so the timer's warning about it is expected.
    read_spef $handoff_dir/$cell_name.spef
    foreach file [dict get $mode_constraints func] {
      read_sdc $file
    }
  }
  default {
    error "unknown side $side"
  }
}

# CLOCKS
# Both sides count the port delays from the edge at the clock port and propagate the clocks from
# there, so the block's insertion delay is inside every figure on both sides.
set_propagated_clock [all_clocks]

# PORTS
proc value {object property} {
  set value [get_property $object $property]
  return [expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : ""}]
}

proc worst {pick values} {
  set values [lsearch -all -inline -not -exact $values ""]
  return [expr {[llength $values] ? [format %.2f [tcl::mathfunc::$pick {*}$values]] : "-"}]
}

set target [open $result w]
puts $target "port\tdirection\tclock\tsetup\thold\tlate_output\tearly_output\tcapacitance"
foreach item [lsort -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
  lassign $item name port
  set direction [get_property $port direction]
  set clock -
  set setup -
  set hold -
  set late -
  set early -

  if {$direction eq "input"} {
    # Setup is counted back from the capturing edge and hold on from the launching one, the clock
    # uncertainty included.
    set end [lindex [find_timing_paths -from $port -path_delay max] 0]
    if {$end ne ""} {
      set capture [get_property $end endpoint_clock]
      set clock [get_name $capture]
      set required [worst min [list [value $port required_max_rise] [value $port required_max_fall]]]
      if {$required ne "-"} {
        set setup [format %.2f [expr {[get_property $capture period] - $required}]]
      }
      set hold [worst max [list [value $port required_min_rise] [value $port required_min_fall]]]
    }
  } else {
    set late [worst max [list [value $port arrival_max_rise] [value $port arrival_max_fall]]]
    set early [worst min [list [value $port arrival_min_rise] [value $port arrival_min_fall]]]
  }

  # The model's pin capacitance stands against the block's own load on the port net, which leaves
  # out the external load of an output.
  if {$side eq "top"} {
    set capacitance [get_property [get_property [get_pins u_block/$name] liberty_port] capacitance]
  } else {
    set net [get_property $port net]
    set capacitance [get_property $net capacitance]
    if {$direction eq "output"} {
      set capacitance [expr {$capacitance - [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]}]
    }
  }
  puts $target [join [list $name $direction $clock $setup $hold $late $early [format %.3f $capacitance]] "\t"]
}

# INSERTION DELAY
# The model gives its clock tree paths as the latency inside its clock pins; the flat side gives the
# spread of its registers and the mean arrival that the port budgets count from.
puts $target ""
puts $target "clock\tearly_latency\tlate_latency\tmean_arrival"
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$side eq "top"} {
    with_output_to_variable text {report_clock_latency -include_internal_latency -clocks $clock -digits 2}
    set mean -
  } else {
    with_output_to_variable text {report_clock_latency -clocks $clock -digits 2}
    set ::clock_tree_built 1
    set mean [format %.2f [mean_clock_arrival $name]]
  }
  if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text -> early_latency late_latency]} {
    error "no latency for $name in:\n$text"
  }
  puts $target [join [list $name $early_latency $late_latency $mean] "\t"]
}
close $target
puts "Read-back $side $corner: [llength [get_ports *]] ports"
