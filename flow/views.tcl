source flow/common.tcl

set view $::env(VIEW)
set views_dir $flow_dir/views
file mkdir $views_dir

proc read_final {} {
  read_db $::flow_dir/final.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc read_mode {mode spef} {
  set ::clock_tree_built 1
  read_spef $spef
  foreach file [dict get $::mode_constraints $mode] {
    read_sdc $file
  }
}

switch $view {
  lef {
    read_final
    # The M7 stripes are blocked only for this block's own router. The top routes its bus in them,
    # so the abstract must leave them open.
    foreach obstruction [[block] getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
      }
    }
    write_abstract_lef $views_dir/$top.lef
  }
  spef {
    read_libraries
    read_final
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views_dir/$top.spef
  }
  sdc {
    set mode $::env(MODE)
    read_libraries
    read_final
    read_mode $mode $views_dir/$top.spef
    write_sdc $views_dir/$top.$mode.sdc
  }
  lib {
    # One corner a session: with several loaded, the fast view takes the slow clock-to-output.
    # The driving cells are left out, or the model counts the clock port's driver into every arc.
    set corner $::env(CORNER)
    foreach lib $::env([dict get {ss SLOW_LIBS ff FAST_LIBS} $corner]) {
      read_liberty $lib
    }
    read_final
    read_spef $views_dir/$top.spef
    set source [open $views_dir/$top.func.sdc]
    set target [open $views_dir/$top.func_no_drivers_$corner.sdc w]
    foreach line [split [read $source] "\n"] {
      if {![string match "set_driving_cell*" $line]} {
        puts $target $line
      }
    }
    close $source
    close $target
    read_sdc $views_dir/$top.func_no_drivers_$corner.sdc
    write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
  }
  default {
    error "unknown view $view"
  }
}
