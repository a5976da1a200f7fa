source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/place.def"}]
set netlist $flow_dir/synth/$::env(TOP).v

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc um {dbu} {
  return [expr {double($dbu) / $::unit}]
}

proc verdict {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
# The core spans the die's width and stops core_edge_rows rows short of its north and south edges.
set inset [expr {round($core_edge_rows * 0.27 * $unit)}]
set ok [expr {[near $width [expr {0.216 * $outline_k}] 0.001] && [near $height [expr {0.27 * $outline_k}] 0.001]
              && [$die xMin] == [$core xMin] && [$die xMax] == [$core xMax]
              && [$core yMin] == [$die yMin] + $inset && [$core yMax] == [$die yMax] - $inset}]
verdict outline $ok [format "%.3f x %.3f um for k = %d, which needs %.3f x %.3f um and the core %d row(s) inside the north and south edges" \
  $width $height $outline_k [expr {0.216 * $outline_k}] [expr {0.27 * $outline_k}] $core_edge_rows]

# UTILIZATION
# The outline was sized for 52% at synthesis at release 1.0's RTL freeze, and release 2.0 keeps it to
# drop into release 1.2's place, so the share at synthesis is reported, not held to 52%. The placed
# design, with taps, scan, spares and buffers, must stay within 70%. Fill is left out.
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [area_of [$inst getMaster]]}]
}
set synth_area 0.0
set handle [open $netlist]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> cell]} {
    set master [[ord::get_db] findMaster $cell]
    if {$master ne "NULL" && ![$master isBlock]} {
      set synth_area [expr {$synth_area + [area_of $master]}]
    }
  }
}
close $handle
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
}
set synth_share [expr {($synth_area + $macro_area) / $core_area}]
set placed_share [expr {$placed_area / $core_area}]
verdict utilization [expr {$placed_share <= $placed_utilization_max}] \
  [format "%.1f%% at synthesis (52 at release 1.0's freeze, which sized the specification's outline), %.1f%% placed (at most %.0f)" \
    [expr {100 * $synth_share}] [expr {100 * $placed_share}] [expr {100 * $placed_utilization_max}]]

# MACROS
# West column: Gram set 0 top to bottom, then matched-filter buffer 0, mirrored and flush with the west
# edge. East column: set 1 and buffer 1, upright, across a channel of the planned width.
proc column {set_pattern buffer_pattern} {
  set gram {}
  set buffer {}
  foreach inst $::macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_128x64" && [string match $set_pattern $name]} {
      lappend gram $inst
    } elseif {$master eq "fakeram7_256x32" && [string match $buffer_pattern $name]} {
      lappend buffer $inst
    }
  }
  set gram [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gram]
  return [concat $gram $buffer]
}
set west [column *set0* *buffer0*]
set east [column *set1* *buffer1*]
set problems {}
if {[llength $macros] != 8 || [llength $west] != 4 || [llength $east] != 4} {
  lappend problems "found [llength $west] west and [llength $east] east of [llength $macros] macros"
}
set west_right 0
foreach {list orient} [list $west MY $east R0] {
  set previous ""
  foreach inst $list {
    if {[$inst getOrient] ne $orient} {
      lappend problems "[$inst getName] is [$inst getOrient], not $orient"
    }
    if {$previous ne "" && [[$inst getBBox] yMax] > [[$previous getBBox] yMin]} {
      lappend problems "[$inst getName] is not below [$previous getName]"
    }
    set previous $inst
  }
}
foreach inst $west {
  set box [$inst getBBox]
  if {[$box xMin] != [$core xMin]} {
    lappend problems "[$inst getName] is not flush with the west edge"
  }
  set west_right [expr {max($west_right, [$box xMax])}]
}
set east_left {}
foreach inst $east {
  lappend east_left [[$inst getBBox] xMin]
}
if {[llength [lsort -unique $east_left]] != 1} {
  lappend problems "the east column is not aligned"
}
set channel [um [expr {[lindex $east_left 0] - $west_right}]]
if {![near $channel $macro_channel 0.06]} {
  lappend problems [format "channel %.3f um, planned %.1f" $channel $macro_channel]
}
# On track: every M4 pin of a macro is centred on an M4 track.
set grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$grid getGridPatternY 0] m4_origin m4_count m4_step
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre - $m4_origin) % $m4_step} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
}
verdict macros [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : [format "two columns, channel %.3f um, on track" $channel]}]

# HALOS
# No cell may stand closer to a macro than the halo, which is at most 2 um.
set intruders 0
set halo [expr {round($macro_halo * $unit)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      break
    }
  }
}
verdict halos [expr {$macro_halo <= 2.0 && !$intruders}] [format "halo %.1f um, %d cells inside" $macro_halo $intruders]

# PINS
# Streams in on the west edge (M6 in front of a macro, M4 elsewhere), symbols out on the east edge,
# everything else on the north edge.
set wrong {}
set count {west 0 east 0 north 0}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set edge north
  if {[string match gram_* $name] || [string match mf_* $name]} {
    set edge west
  } elseif {[string match sym_* $name]} {
    set edge east
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      switch $edge {
        west {
          set front 0
          foreach macro $macros {
            set keep [$macro getBBox]
            if {[$keep xMin] == [$core xMin] && $y >= [um [$keep yMin]] - $macro_halo && $y <= [um [$keep yMax]] + $macro_halo} {
              set front 1
            }
          }
          set ok [expr {[$box xMin] == [$die xMin] && $layer eq [lindex $west_pin_layers $front]}]
        }
        east { set ok [expr {[$box xMax] == [$die xMax] && $layer eq $east_pin_layer}] }
        north { set ok [expr {[$box yMax] == [$die yMax] && $layer eq $north_pin_layer}] }
      }
      if {!$ok} {
        lappend wrong "$name ($layer)"
      }
    }
  }
  dict incr count $edge
}
verdict pins [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "off their edge or layer: [lrange $wrong 0 5]" : "[dict get $count west] west, [dict get $count east] east, [dict get $count north] north"}]

# ROUTING LAYERS
# Signals and clocks stop at M7; M8 and M9 carry the supplies.
proc top_of {range} {
  return [lindex [split $range -] end]
}
set m7_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach range [list $signal_layers $clock_layers] {
  if {[[$tech findLayer [top_of $range]] getRoutingLevel] > $m7_level} {
    lappend high $range
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $m7_level} {
        lappend high [$term getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getRoutingLevel] > $m7_level} {
      lappend high [$net getName]
      break
    }
  }
}
verdict routing_layers [expr {![llength $high]}] [expr {[llength $high] ? "above M7: [lrange $high 0 5]" : "signals $signal_layers, clocks $clock_layers"}]

# M7 RESERVATION
# Evenly spaced full-height stripes on M7 hold the SoC's tracks, equal whole numbers of tracks each,
# and no supply shape lies in them.
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend stripes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set stripes [lsort -integer -index 0 $stripes]
set covered 0
set problems {}
foreach stripe $stripes {
  lassign $stripe left right bottom top
  set covered [expr {$covered + $right - $left}]
  if {$bottom > [$die yMin] || $top < [$die yMax]} {
    lappend problems "a stripe does not span the height"
  }
}
set share [expr {double($covered) / [$die dx]}]
# A track counts where its centre line lies inside a stripe.
set grid [$block findTrackGrid [$tech findLayer M7]]
lassign [$grid getGridPatternX 0] m7_origin m7_count m7_step
set track_total 0
foreach stripe $stripes {
  lassign $stripe left right
  set first [expr {max(0, int(ceil(double($left - $m7_origin) / $m7_step)))}]
  set last [expr {min($m7_count - 1, int(floor(double($right - $m7_origin) / $m7_step)))}]
  set count [expr {$last - $first + 1}]
  incr track_total $count
  if {$count != $m7_reserved_tracks / $m7_reserved_stripes} {
    lappend problems "a stripe holds $count tracks"
  }
}
if {[llength $stripes] != $m7_reserved_stripes || $track_total != $m7_reserved_tracks} {
  lappend problems [format "%d stripes of %d tracks in all, not %d of %d" [llength $stripes] $track_total \
    $m7_reserved_stripes $m7_reserved_tracks]
}
set gaps {}
for {set i 1} {$i < [llength $stripes]} {incr i} {
  lappend gaps [expr {[lindex $stripes $i 0] - [lindex $stripes [expr {$i - 1}] 0]}]
}
if {[llength $gaps] && [tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps] > 2 * [[$tech findLayer M7] getPitchX]} {
  lappend problems "the stripes are not evenly spaced"
}
set m7 [$tech findLayer M7]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" && [$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set hits [expr {[[$via getTopLayer] getName] in {M7} || [[$via getBottomLayer] getName] in {M7}}]
      } else {
        set hits [expr {$layer ne "NULL" && [$layer getName] eq "M7"}]
      }
      if {!$hits} continue
      foreach stripe $stripes {
        lassign $stripe left right
        if {[$box xMax] > $left && [$box xMin] < $right} {
          lappend problems "[$net getName] has an M7 shape in a reserved stripe"
          break
        }
      }
    }
  }
}
set problems [lsort -unique $problems]
verdict m7_reservation [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : [format "%d stripes, %d tracks, %.1f%% of the width" [llength $stripes] $track_total [expr {100 * $share}]]}]

# THRESHOLD MIX
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  incr logic
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {$logic ? double($slvt) / $logic : 0.0}]
verdict slvt_share [expr {$slvt_share <= 0.25}] [format "%d of %d cells, %.1f%% (at most 25)" $slvt $logic [expr {100 * $slvt_share}]]

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI and QN of its flops to the gate that drives scan_out[k].
# Chain 7 holds only hclk flops, the others only clk flops, and every scan flop is in one chain.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [single_input $inst]
      if {$input eq ""} {
        return ""
      }
      set net [$input getNet]
    }
  }
  return ""
}

# Loads of a net, looking through the buffers and inverters that repair put in.
proc loads_of {net} {
  set loads {}
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock] && [single_input $inst] ne ""} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend loads $iterm
        }
      }
    }
    set frontier $next
  }
  return $loads
}

proc foreign_source {inst} {
  set here [clock_port [$inst findITerm CLK]]
  set frontier [list [$inst findITerm D]]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set clock [$source findITerm CLK]
        if {$clock ne "NULL" && [clock_port $clock] ne $here} {
          return 1
        }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set problems {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$term eq "NULL" || $out eq "NULL"} {
    lappend problems "chain $chain has no ports"
    continue
  }
  # The gate may stand behind the port's output buffer.
  set gate [[driver_of [$out getNet]] getInst]
  while {[single_input $gate] ne ""} {
    set gate [[driver_of [[single_input $gate] getNet]] getInst]
  }
  set expected [expr {$chain == $fabric_chain ? "hclk" : "clk"}]
  set net [$term getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    foreach iterm [loads_of $net] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    set name [$next getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      lappend problems "chain $chain loops or meets $name twice"
      break
    }
    dict set scan_flops $name 1
    set clock [clock_port [$next findITerm CLK]]
    if {$clock ne $expected} {
      lappend problems "chain $chain holds $name on '$clock'"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set reaches_gate 0
  if {$net ne "NULL"} {
    foreach iterm [loads_of $net] {
      if {[$iterm getInst] eq $gate} {
        set reaches_gate 1
      }
    }
  }
  if {!$length || !$reaches_gate} {
    lappend problems "chain $chain does not reach the gate of scan_out\[$chain\]"
  } elseif {[foreign_source $last]} {
    lappend problems "chain $chain ends on [$last getName], which reads the other clock"
  }
  lappend lengths $length
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
if {$loose} {
  lappend problems "$loose scan flops are in no chain"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    set reset [$inst findITerm RESETN]
    if {$reset eq "NULL"} {
      lappend problems "[$inst getName] is a register outside the scan"
    }
  }
}
verdict scan_chains [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "$scan_chains chains of $lengths flops"}]

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "All floorplan checks passed"
