source flow/common.tcl
source flow/scan_common.tcl
source flow/restitch.tcl
source flow/clock_common.tcl
source flow/report_timing.tcl

# START
# Release 1.1's routed database, with its extracted wires, behind the clock tree.
set ::clock_tree_built 1
read_libraries $timing_corners
read_db $::env(ECO_BASE_ODB)
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $::env(ECO_BASE_SPEF)
report_stage_timing eco1_start

source $flow_dir/cones/cones.tcl
set reports $flow_dir/reports
set db [ord::get_db]

set start_status [dict create]
foreach inst [[block] getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# NEW LOGIC
proc find_net {reference} {
  lassign $reference kind name
  if {$kind eq "new"} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] $name]
    }
    return $net
  }
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the layout"
  }
  return $net
}

set touched [dict create]
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create [block] $master $name]
  foreach {pin reference} $pins {
    set net [find_net $reference]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend added $inst
}

# NEW REGISTER
# It takes the scan flop of its drive and threshold, as the flow's swap does, and joins the hclk chain
# and clock leaf of the nearest hclk flop later, once it has a place.
set new_flops {}
foreach register $eco_added {
  lassign $register name master_name pins
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> plain vt]} {
    error "no scan flop for $master_name"
  }
  set master [$db findMaster "[dict get $scan_swap $plain]_ASAP7_75t_$vt"]
  set flop [odb::dbInst_create [block] $master $name]
  foreach {pin reference} $pins {
    set net [find_net $reference]
    [$flop findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend added $flop
  lappend new_flops $flop
}

# CHANGED REGISTERS
set old_nets {}
foreach root $eco_roots {
  lassign $root name reference
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "register $name is not in the layout"
  }
  set d [$inst findITerm D]
  lappend old_nets [[$d getNet] getName]
  $d disconnect
  set net [find_net $reference]
  $d connect $net
  dict set touched [$net getName] 1
}

# DEAD LOGIC
# Gates that fed only the old next-state logic drive nothing now, and go with their nets.
set removed {}
set queue $old_nets
while {[llength $queue]} {
  set net [[block] findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend queue [$input getName]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# PLACES
# Each new cell goes to the mean of the pins that it connects, old cells first; repeated so that cells
# joined only to new ones follow them.
set places [dict create]
proc pin_point {iterm} {
  global places
  set inst [$iterm getInst]
  if {[dict exists $places [$inst getName]]} {
    return [dict get $places [$inst getName]]
  }
  if {[dict exists $::start_status [$inst getName]]} {
    return [pin_location $iterm]
  }
  return ""
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[[$iterm getMTerm] getName] in {SE SI CLK}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set point [pin_point $other]
        if {$point eq ""} continue
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}

foreach inst $added {
  if {![dict exists $places [$inst getName]]} {
    error "[$inst getName] connects to nothing placed"
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SCAN AND CLOCK OF THE NEW REGISTER
# It goes into the hclk chain ahead of the nearest hclk flop whose scan input comes from another flop
# on the same clock leaf, and takes that leaf, so the shift path between them needs no hold buffer.
foreach flop $new_flops {
  lassign [dict get $places [$flop getName]] x y
  set best ""
  set best_distance inf
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst] || $inst eq $flop} continue
    set clock [net_of [$inst findITerm CLK]]
    if {$clock eq "" || [buffered_port $clock] ne "hclk"} continue
    set si_net [net_of [$inst findITerm SI]]
    if {$si_net eq ""} continue
    set previous [source_flop $si_net]
    if {$previous eq "" || [net_of [$previous findITerm CLK]] ne $clock} continue
    lassign [pin_location [$inst findITerm CLK]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no hclk flop to join for [$flop getName]"
  }
  set clock [net_of [$best findITerm CLK]]
  set si_net [net_of [$best findITerm SI]]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect [net_of [$best findITerm SE]]
  [$flop findITerm SI] connect $si_net
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [qn_net $flop]
  foreach net [list $clock $si_net [qn_net $flop] [net_of [$best findITerm SE]]] {
    dict set touched [$net getName] 1
  }
  puts "Scan: [$flop getName] joins the hclk chain ahead of [$best getName] on [$clock getName],\
    [format %.1f [microns $best_distance]] um from it"
  set scan_neighbour [$best getName]
}

# The chains as stitched behind the tree, with the fabric chain one flop longer. Its first and last
# flops stay, since the new flop goes ahead of a flop whose scan input comes from another flop.
set base_report [open $::env(ECO_BASE_SCAN)]
set chain_report [open $reports/scan_chains_cts.txt w]
foreach line [split [string trimright [read $base_report] "\n"] "\n"] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq $fabric_chain} {
    lset fields 2 [expr {[lindex $fields 2] + [llength $new_flops]}]
  }
  puts $chain_report [join $fields \t]
}
close $base_report
close $chain_report

# LEGAL PLACES
# Every start cell is locked, so only the new cells move into free sites.
foreach inst [[block] getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[block] getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
check_placement -verbose
global_connect

# RECORDS
set out [open $reports/eco1_added.txt w]
puts $out "cell\tmaster\tx\ty\tmoved"
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $places [$inst getName]] px py
  puts $out "[$inst getName]\t[[$inst getMaster] getName]\t[format %.3f [microns $x]]\t[format %.3f [microns $y]]\t[format %.3f [microns [expr {abs($x - $px) + abs($y - $py)}]]]"
}
close $out
set out [open $reports/eco1_removed.txt w]
puts $out "cell\tmaster"
foreach cell $removed {
  puts $out [join $cell \t]
}
close $out
puts "ECO 1: [llength $added] cells added, [llength $removed] removed"

# ROUTES
# Every net whose pins changed loses its wires and is routed again.
set rerouted 0
set out [open $reports/eco1_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $out $name
  incr rerouted
}
close $out
puts "ECO 1: $rerouted nets to route"

global_route -end_incremental
detailed_route -output_drc $reports/route.drc.rpt -verbose 1

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage route

extract_stage route
report_stage_timing route
