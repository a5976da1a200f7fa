source flow/common.tcl

set view $::env(VIEW)
set views_dir $flow_dir/views
file mkdir $views_dir

proc read_final {} {
  read_db $::flow_dir/final.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The constraints of a mode at a grade: the flow's own, with the period file of the grade given.
proc read_mode {mode spef {grade ""}} {
  set ::clock_tree_built 1
  read_spef $spef
  foreach file [dict get $::mode_constraints $mode] {
    if {$grade ne "" && [string match constraints/grade_*.sdc $file]} {
      set file constraints/grade_$grade.sdc
    }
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

    # SUPPLY PINS
    # The grid's pins also take in the ends of the rails and straps at the die edge. The top connects
    # on M9 alone, so the abstract keeps only those shapes.
    set supply_layer M9
    foreach name {VDD VSS} {
      set term [[block] findBTerm $name]
      foreach bpin [$term getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $supply_layer} {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $term]
        foreach shape $shapes {
          odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus FIRM
      }
    }
    write_abstract_lef $views_dir/$top.raw.lef

    # OBSTRUCTIONS
    # The written obstructions also cover the implant layers of the cells and whole bands of M8 and
    # M9. We keep M1 to M7, add the M8 straps as they lie, and leave M9 to the supply pins.
    set kept_layers {M1 M2 M3 M4 M5 M6 M7}
    set m8_straps {}
    foreach name {VDD VSS} {
      foreach swire [[[block] findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
            lappend m8_straps [format "     RECT  %.3f %.3f %.3f %.3f ;" [microns [$box xMin]] \
              [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
          }
        }
      }
    }
    if {![llength $m8_straps]} {
      error "abstract: no M8 straps found on VDD or VSS"
    }

    set source [open $views_dir/$top.raw.lef]
    set target [open $views_dir/$top.lef w]
    set section ""
    set keep 1
    foreach line [split [string trimright [read $source] "\n"] "\n"] {
      if {[regexp {^  OBS\s*$} $line]} {
        set section obs
      } elseif {$section eq "obs" && [regexp {^  END\s*$} $line]} {
        puts $target "    LAYER M8 ;"
        puts $target [join $m8_straps "\n"]
        set section ""
        set keep 1
      } elseif {$section eq "obs" && [regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer in $kept_layers}]
      }
      if {$keep} {
        puts $target $line
      }
    }
    close $source
    close $target
    file delete $views_dir/$top.raw.lef
  }
  spef {
    read_libraries
    read_final
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views_dir/$top.spef
  }
  sdc {
    # Without GRADE the grade that the layout is implemented at, else the grade named.
    set mode $::env(MODE)
    set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
    read_libraries
    read_final
    read_mode $mode $views_dir/$top.spef $grade
    write_sdc $views_dir/$top[expr {$grade eq "" ? "" : "_$grade"}].$mode.sdc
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
    set derate {}
    foreach line [split [read $source] "\n"] {
      if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} {
        dict set derate $side $factor
      }
      if {![string match "set_driving_cell*" $line]} {
        puts $target $line
      }
    }
    close $source
    close $target
    if {[dict size $derate] != 2} {
      error "lib: the func constraints give no early and late derate"
    }
    read_sdc $views_dir/$top.func_no_drivers_$corner.sdc

    # The model carries the cell name of the hand-off set, not the flow's design name.
    set cell_name $::env(CELL_NAME)
    set model $views_dir/${cell_name}_$corner.lib
    write_timing_model -library_name ${cell_name}_$corner -cell_name $cell_name $model

    # OCV OF THE DELAY ARCS
    # The model writer derates the setup, hold and pulse checks but not the clock-to-output arcs or
    # the clock tree paths, which then came out 5% short of the flat timing. Their delays are scaled
    # here, early arcs (those with an sdf_cond, and the minimum clock tree path) by the early factor
    # and late ones by the late factor. Transitions are not derated, as in the flat timing.
    set source [open $model]
    set lines [split [string trimright [read $source] "\n"] "\n"]
    close $source
    set scaled 0
    set output {}
    set group {}
    set depth 0
    foreach line $lines {
      if {!$depth && ![regexp {^\s*timing\(\)\s*\{} $line]} {
        lappend output $line
        continue
      }
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth} continue

      set type ""
      regexp {timing_type\s*:\s*(\w+)} [join $group "\n"] -> type
      set early [expr {[string match *sdf_cond* [join $group]] || $type eq "min_clock_tree_path"}]
      set factor 1.0
      if {$type in {rising_edge falling_edge combinational min_clock_tree_path max_clock_tree_path}} {
        set factor [dict get $derate [expr {$early ? "early" : "late"}]]
        incr scaled
      }
      set table ""
      foreach line $group {
        if {[regexp {^\s*(\w+)\(.*\)\s*\{} $line -> name]} {
          set table $name
        } elseif {[string first "\}" $line] >= 0} {
          set table ""
        }
        if {$factor != 1.0 && $table in {cell_rise cell_fall} && [string first "\"" $line] >= 0} {
          set pieces [split $line "\""]
          for {set i 1} {$i < [llength $pieces]} {incr i 2} {
            set values [lmap value [split [lindex $pieces $i] ,] { format %.2f [expr {$value * $factor}] }]
            lset pieces $i [join $values ,]
          }
          set line [join $pieces "\""]
        }
        lappend output $line
      }
      set group {}
    }
    if {$depth || !$scaled} {
      error "lib: $model has an unclosed timing group or no delay arc"
    }
    set target [open $model w]
    puts $target [join $output "\n"]
    close $target
    puts "Derated $scaled delay arcs by [dict get $derate early] and [dict get $derate late]"
  }
  default {
    error "unknown view $view"
  }
}
