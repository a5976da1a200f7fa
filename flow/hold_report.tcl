source flow/common.tcl

# HOLD BY CLASS
# Reads one stage at one corner and writes the hold slack of every register and SRAM input, each
# with its class, and the hold buffers of the stage by the class of what they feed:
#   scan   scan inputs (SI) only
#   sram   an SRAM input among their loads
#   other  anything else (data inputs, output ports)
# HOLD_STAGE names the database, HOLD_CORNER the corner (ss or ff), HOLD_SPEF the extracted wires;
# without them the wires are estimated from the placement. One corner is loaded in a session, as
# in sign-off.
set stage $::env(HOLD_STAGE)
set corner $::env(HOLD_CORNER)
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]

set ::clock_tree_built 1
open_stage $stage [list $corner]
set_wire_rc -clock -layer $clock_wire_layer
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    return scan
  }
  return other
}

# ENDPOINTS
set out [open $flow_dir/reports/hold_${stage}_${corner}.tsv w]
puts $out "endpoint\tclass\tslack_ps"
set counted 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set sequential [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
  if {![$master isBlock] && !$sequential} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
    set mterm [[$iterm getMTerm] getName]
    if {[$master isBlock] && $mterm eq "clk"} continue
    if {!$sequential || $mterm in {D SI}} {
      set pin [get_pins [$inst getName]/[string map {\[ \\[ \] \\]} $mterm]]
      set slack [get_property $pin slack_min]
      if {$slack eq "" || abs($slack) > 1e9} continue
      puts $out [format "%s/%s\t%s\t%.2f" [$inst getName] $mterm [endpoint_class $iterm] $slack]
      incr counted
    }
  }
}
close $out
puts "Endpoints: $counted at $corner"
if {$counted == 0} {
  error "no timed endpoint found in $stage"
}

# SRAM CLOCKS
# Each SRAM's clock arrival at this corner and the worst hold slack into its inputs.
set sram_report [open $flow_dir/reports/hold_srams_${stage}_${corner}.txt w]
foreach inst [macros] {
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set path [lindex [find_timing_paths -to $inputs -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    error "$name: no hold path into its inputs"
  }
  set line [format "%-36s %s clock %6.1f ps  worst input hold %6.1f ps" $name $corner \
    [get_property [get_pins $name/clk] arrival_max_rise] [get_property $path slack]]
  puts $sram_report $line
  puts $line
}
close $sram_report

# HOLD BUFFERS
# A hold buffer's loads are followed through combinational cells to the register, SRAM and port
# pins that end its paths.
proc loads_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend found $load
      }
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      lappend found port
    }
  }
  return $found
}

proc ends_path {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc buffer_class {inst} {
  set classes {}
  set frontier [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach load [loads_of $cell] {
        if {$load eq "port"} {
          dict set classes other 1
        } elseif {[ends_path $load]} {
          dict set classes [endpoint_class $load] 1
        } elseif {![dict exists $seen [[$load getInst] getName]]} {
          dict set seen [[$load getInst] getName] 1
          lappend next [$load getInst]
        }
      }
    }
    set frontier $next
  }
  if {[llength $frontier]} {
    error "hold buffer [$inst getName]: its loads run deeper than 64 cells"
  }
  if {[dict exists $classes sram]} {
    return sram
  }
  if {[dict exists $classes other]} {
    return other
  }
  if {[dict exists $classes scan]} {
    return scan
  }
  error "hold buffer [$inst getName] reaches no load"
}

set buffers {scan 0 sram 0 other 0}
set placed 0
set listing [open $flow_dir/reports/hold_buffers_${stage}.tsv w]
puts $listing "buffer\tcell\tclass\tx_um\ty_um"
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  incr placed
  if {[string match hold* [$inst getName]]} {
    set class [buffer_class $inst]
    dict incr buffers $class
    lassign [$inst getLocation] x y
    puts $listing [format "%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] $class [microns $x] [microns $y]]
  }
}
close $listing
set report [open $flow_dir/reports/hold_buffers_${stage}.txt w]
set total [expr {[dict get $buffers scan] + [dict get $buffers sram] + [dict get $buffers other]}]
puts $report "stage $stage: $placed placed cells (no macros, taps or fill), $total hold buffers"
foreach class {scan sram other} {
  puts $report "hold buffers $class [dict get $buffers $class]"
}
close $report
puts "Hold buffers: $total ([dict get $buffers scan] scan, [dict get $buffers sram] sram, [dict get $buffers other] other)"
