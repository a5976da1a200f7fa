proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  return [[input_iterm $inst] getNet]
}

# The clock port that a net hangs from through buffers alone; empty behind a gate or an inverter.
proc buffered_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [input_net $inst]
  }
  return ""
}

# The number of buffers between a net and the clock port that it hangs from; 32 behind a gate or an
# inverter.
proc buffer_depth {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $depth
    }
    set driver [output_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 32
    }
    set net [input_net [$driver getInst]]
  }
  return 32
}

# The buffer nearest to a point among those that drive register clock pins of the given port directly.
proc nearest_leaf_driver {point port} {
  lassign $point x y
  set best ""
  set best_distance 0
  set seen {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [output_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[buffered_port $net] ne $port} continue
    lassign [pin_location $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  return $best
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# HOLD REPAIR BY CLASS
# Each class of end keeps its own margin (hold_margins). Repair runs from the smallest margin up:
# every end first, then for each larger margin the ends of the classes already served are set aside
# for hold, and put back at the end.
proc hold_class_pins {class} {
  set pins {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {$class eq "sram"} {
      if {![$master isBlock]} continue
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $name ne "clk" && [$iterm getNet] ne "NULL"} {
          lappend pins [get_pins "[$inst getName]/[string map {\[ \\[ \] \\]} $name]"]
        }
      }
    } elseif {$class eq "scan"} {
      if {[string match SDFH* [$master getName]]} {
        lappend pins [get_pins [$inst getName]/SI]
      }
    } else {
      error "ends of class $class are not listed; they are what the other classes leave"
    }
  }
  return $pins
}

proc repair_hold_by_class {} {
  set order [lsort -stride 2 -index 1 -real $::hold_margins]
  set aside {}
  set served {}
  set last ""
  foreach {class margin} $order {
    if {$last ne "" && $margin == $last} {
      lappend served $class
      continue
    }
    set last $margin
    if {[llength $served]} {
      foreach done $served {
        if {$done eq "other"} {
          error "hold margins: the class other must have the largest margin"
        }
        set pins [hold_class_pins $done]
        set_false_path -hold -to $pins
        lappend aside $pins
      }
      set served {}
    }
    puts "Hold repair: margin $margin ps, class $class and those with larger margins"
    repair_timing -hold -hold_margin $margin
    lappend served $class
  }
  foreach pins $aside {
    unset_path_exceptions -hold -to $pins
  }
}
