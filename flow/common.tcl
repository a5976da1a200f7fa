source flow/settings.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
set top $::env(TOP)
set_thread_count $::env(THREADS)

proc read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_libraries
}

# With corners given, each gets its own libraries: ss for setup, ff for hold, tt for clock slew.
proc read_libraries {{corners {}}} {
  if {![llength $corners]} {
    foreach lib $::env(SLOW_LIBS) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([dict get {ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS} $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  read_sdc $::flow_sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

proc open_stage {stage {corners {}}} {
  read_libraries $corners
  read_db $::flow_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::flow_dir/$stage.odb
  write_def $::flow_dir/$stage.def
}

# Options that only the tool at hand knows, from its make include; none for another tool.
proc tool_args {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc macros {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc macros_of {master pattern} {
  set found {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# A stage behind the clock tree: both timing corners, propagated clocks and port delays that count
# from the mean arrival at the registers.
proc open_clocked_stage {stage} {
  set ::clock_tree_built 1
  open_stage $stage $::timing_corners
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The timer takes the extracted wires only through a SPEF file.
proc extract_stage {stage} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::flow_dir/$stage.spef
  read_spef $::flow_dir/$stage.spef
}
