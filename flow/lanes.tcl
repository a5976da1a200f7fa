# LANES
# After flat synthesis only registers keep their unit's name. A lane's logic is found by query: a
# cell belongs to lane k when every register, SRAM and port that its outputs reach through logic
# is a register of lane k.

proc register_lane {name} {
  if {[regexp {^g_lane\\\[(\d+)\\\]\.u_lane\.} $name -> lane]} {
    return $lane
  }
  return other
}

# The owners that a cell's outputs reach: lane numbers, 'other', 'macro' or 'port'.
proc reached_owners {inst} {
  global reached
  set name [$inst getName]
  if {[info exists reached($name)]} {
    return $reached($name)
  }
  set reached($name) {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      lappend found port
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      set master [$cell getMaster]
      if {[$master isBlock]} {
        lappend found macro
      } elseif {[$master isSequential]} {
        lappend found [register_lane [$cell getName]]
      } else {
        lappend found {*}[reached_owners $cell]
      }
    }
  }
  set found [lsort -unique $found]
  set reached($name) $found
  return $found
}

# The cells of each lane: registers by name, logic by what it reaches. Returns a dict lane -> cells.
proc lane_cells {} {
  global reached
  array unset reached
  set lanes [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[$master isSequential]} {
      set lane [register_lane [$inst getName]]
    } else {
      set owners [reached_owners $inst]
      set lane [expr {[llength $owners] == 1 ? [lindex $owners 0] : "other"}]
    }
    if {[string is integer -strict $lane]} {
      dict lappend lanes $lane $inst
    }
  }
  return $lanes
}

proc centre_of {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# Moves each lane's cells into a column against the update: the four lanes whose cells lie furthest
# north go north of it, the others south, each band in the order of the lanes' centres from west to
# east. Within its column a lane keeps the arrangement that placement gave it, scaled down.
proc gather_lanes {field_left field_right update_bottom update_top core_bottom core_top} {
  set lanes [lane_cells]
  set keyed {}
  dict for {lane cells} $lanes {
    lappend keyed [list $lane {*}[centre_of $cells]]
  }
  set by_y [lsort -real -decreasing -index 2 $keyed]
  set half [expr {[llength $by_y] / 2}]
  set north [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set south [lsort -real -index 1 [lrange $by_y $half end]]
  set width [expr {($field_right - $field_left) / $half}]
  set report {}
  foreach band [list $north $south] bottom [list $update_top $core_bottom] top [list $core_top $update_bottom] {
    set column 0
    foreach item $band {
      set lane [lindex $item 0]
      set cells [dict get $lanes $lane]
      set left [expr {$field_left + $column * $width}]
      set box [list [dbu $left] [dbu $bottom] [dbu [expr {$left + $width}]] [dbu $top]]
      set x_min inf
      set y_min inf
      set x_max -inf
      set y_max -inf
      foreach inst $cells {
        lassign [$inst getLocation] x y
        set x_min [expr {min($x_min, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set x_max [expr {max($x_max, $x)}]
        set y_max [expr {max($y_max, $y)}]
      }
      set span_x [expr {max($x_max - $x_min, 1)}]
      set span_y [expr {max($y_max - $y_min, 1)}]
      lassign $box box_left box_bottom box_right box_top
      foreach inst $cells {
        lassign [$inst getLocation] x y
        set new_x [expr {round($box_left + double($x - $x_min) / $span_x * ($box_right - $box_left - [[$inst getMaster] getWidth]))}]
        set new_y [expr {round($box_bottom + double($y - $y_min) / $span_y * ($box_top - $box_bottom - [[$inst getMaster] getHeight]))}]
        $inst setLocation $new_x $new_y
      }
      lappend report [format "lane %d: %d cells from %.1f x %.1f um into %.3f %.3f %.3f %.3f" $lane [llength $cells] \
        [microns $span_x] [microns $span_y] $left $bottom [expr {$left + $width}] $top]
      incr column
    }
  }
  return $report
}

# Holds the lanes' registers in place (FIRM) for an incremental placement, or frees them (PLACED).
proc hold_lane_registers {status} {
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isSequential] && [register_lane [$inst getName]] ne "other"} {
      $inst setPlacementStatus $status
    }
  }
}
