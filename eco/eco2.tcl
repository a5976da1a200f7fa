source flow/common.tcl
source flow/scan_common.tcl
source flow/restitch.tcl
source flow/clock_common.tcl

# START
# Release 2.0's routed database. Nothing is placed, sized or removed: spare cells change their
# connections, and only the nets whose pins change lose their wires.
read_libraries
read_db $::env(ECO_BASE_ODB)

set reports $flow_dir/reports
file mkdir $reports
set touched [dict create]

proc find_cell {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the layout"
  }
  return $inst
}

# New nets are named eco2_*; every other net must stand in the layout already.
proc find_net {name} {
  set net [[block] findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco2_* $name]} {
    error "net $name is not in the layout"
  }
  return [odb::dbNet_create [block] $name]
}

# A net that only loses pins keeps its wires but the stubs to those pins; any other touched net is
# routed again.
set gained [dict create]
set lost [dict create]

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set box [$iterm getBBox]
    dict lappend ::lost [$old getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  dict set ::gained [$net getName] 1
}

# SPARE MAP
# One row a cell: its function, the cell, and pin=net pairs. A flop's CLK names its clock.
set map {}
set file [open eco/eco2-spares.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] function name pins
  lappend map [list $function $name $pins]
}
close $file

set new_flops {}
foreach row $map {
  lassign $row function name pins
  set inst [find_cell $name]
  set spare [is_spare $inst]
  if {$spare} {
    $inst setDoNotTouch 0
  }
  foreach pair $pins {
    lassign [split $pair =] pin net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name has no pin $pin"
    }
    if {$pin eq "CLK"} {
      lappend new_flops [list $inst $net_name]
      continue
    }
    reconnect $iterm [find_net $net_name]
  }
  # A used spare keeps no tie-off on an input but its scan pins, which the chains take below.
  if {$spare} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SE SI CLK}} continue
      if {[string match spare_* [$net getName]]} {
        error "$name/[[$iterm getMTerm] getName] is still tied"
      }
    }
  }
}

# CLOCKS AND CHAINS
# A new flop goes into a chain of its clock ahead of the nearest flop whose scan input comes from a
# flop on the same leaf, and takes that leaf, so its shift path needs no hold buffer. The flag
# register keeps its own clk leaf and looks only there; the synchronizer's flops move to hclk.
proc chain_of {inst} {
  set flop $inst
  for {set steps 0} {$steps < 4000} {incr steps} {
    set net [net_of [$flop findITerm SI]]
    set port [source_port $net]
    if {[string match scan_in* $port]} {
      return [string trim [string range $port 8 end] {[]}]
    }
    set flop [source_flop $net]
    if {$flop eq ""} {
      error "the chain of [$inst getName] breaks at [$net getName]"
    }
  }
  error "no scan input found behind [$inst getName]"
}

proc chain_neighbour {flop clock} {
  set own_leaf [net_of [$flop findITerm CLK]]
  lassign [location $flop] x y
  set best ""
  set best_distance inf
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst] || [is_spare $inst]} continue
    set leaf [net_of [$inst findITerm CLK]]
    if {$leaf eq "" || [buffered_port $leaf] ne $clock} continue
    if {$clock eq "clk" && $leaf ne $own_leaf} continue
    set previous [source_flop [net_of [$inst findITerm SI]]]
    if {$previous eq "" || [net_of [$previous findITerm CLK]] ne $leaf} continue
    lassign [location $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no $clock flop to join for [$flop getName]"
  }
  return [list $best $best_distance]
}

# Places in the chains are found first, while every chain still holds only release 2.0's flops.
set joins {}
foreach item $new_flops {
  lassign $item flop clock
  lassign [chain_neighbour $flop $clock] next distance
  lappend joins [list $flop $next $distance [chain_of $next]]
}

set chain_growth [dict create]
set scan_lines {}
foreach entry $joins {
  lassign $entry flop next distance chain
  set leaf [net_of [$next findITerm CLK]]
  if {[net_of [$flop findITerm CLK]] ne $leaf} {
    reconnect [$flop findITerm CLK] $leaf
  }
  reconnect [$flop findITerm SI] [net_of [$next findITerm SI]]
  reconnect [$flop findITerm SE] [net_of [$next findITerm SE]]
  reconnect [$next findITerm SI] [qn_net $flop]
  dict incr chain_growth $chain
  lappend scan_lines [format "Scan: %s joins chain %s ahead of %s on %s, %.1f um from it" \
    [$flop getName] $chain [$next getName] [$leaf getName] $distance]
}
puts [join $scan_lines \n]

# The chains as stitched behind the tree, each one longer by the flops that joined it.
set base_report [open $::env(ECO_BASE_SCAN)]
set chain_report [open $reports/scan_chains_cts.txt w]
foreach line [split [string trimright [read $base_report] "\n"] "\n"] {
  set fields [split $line \t]
  set chain [lindex $fields 0]
  if {[dict exists $chain_growth $chain]} {
    lset fields 2 [expr {[lindex $fields 2] + [dict get $chain_growth $chain]}]
  }
  puts $chain_report [join $fields \t]
}
close $base_report
close $chain_report

# RECORDS
# Tie nets and clock leaves count among the touched nets, since they lost a pin.
set used [lmap row $map { lindex $row 1 }]
set out [open $reports/eco2_map.txt w]
puts $out "function\tcell\tmaster\tx_um\ty_um\tfarthest_pin_um"
foreach row $map {
  lassign $row function name pins
  set inst [find_cell $name]
  lassign [location $inst] x y
  set farthest 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [pin_location $other] px py
      set farthest [expr {max($farthest, abs([microns $px] - $x) + abs([microns $py] - $y))}]
    }
  }
  puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%.1f" $function $name [[$inst getMaster] getName] $x $y $farthest]
}
close $out

# The spares left in each group, for the integration notes.
set left [dict create]
set taken [dict create]
foreach inst [[block] getInsts] {
  if {![regexp {^spare_(\d+)_([a-z]+)\d+$} [$inst getName] -> group kind] || $kind in {tielo tiehi}} continue
  if {[$inst getName] in $used} {
    dict lappend taken $group $kind
  } else {
    dict lappend left $group $kind
  }
}
set out [open $reports/eco2_spares_left.txt w]
puts $out "group\tused\tleft"
foreach group [lsort -integer [dict keys $left]] {
  set used_kinds [expr {[dict exists $taken $group] ? [lsort [dict get $taken $group]] : {}}]
  puts $out "$group\t[join $used_kinds ,]\t[join [lsort [dict get $left $group]] ,]"
}
close $out

# Stubs are cut in the DEF by eco/eco2_trim.py, which keeps every part of a wire that leads to a pin
# still on the net; each line gives the net, then the boxes of its lost pins and of its kept pins.
set route_out [open $reports/eco2_nets.txt w]
set trim_out [open $reports/eco2_trim.txt w]
set trimmed 0
foreach name [lsort [dict keys $touched]] {
  set net [[block] findNet $name]
  set wire [$net getWire]
  if {![dict exists $gained $name] && $wire ne "NULL"} {
    set kept {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $trim_out [join [list $name [join [lmap box [dict get $lost $name] { join $box , }] " "] \
      [join [lmap box $kept { join $box , }] " "]] \t]
    incr trimmed
    continue
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $route_out $name
}
close $route_out
close $trim_out
puts "ECO 2: [llength $map] cells connected, [dict size $touched] nets touched, $trimmed of them trimmed, the rest to route"

write_db $flow_dir/eco2_edit.odb
write_def $flow_dir/eco2_edit.def
