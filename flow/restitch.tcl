# SCAN ORDER BY CLOCK LEAF
# The chains are first stitched after global placement, in placement order, before the clock tree
# exists. There neighbours often hang on different leaves, and a direct QN-to-SI wire between leaves
# then needs a hold buffer. Once the tree is built, the chains are stitched again so that a chain takes
# whole leaves one after the other: only where it passes from one leaf to the next do neighbours differ.
# The plan's rules stay: chain 7 takes the hclk flops and chains 0 to 6 the clk flops, in stripes of
# equal count from west to east in the order of their scan_in pins; a chain starts and ends near its
# pins on the north edge; none ends on a synchronizer's first stage.
source flow/scan_common.tcl

proc leaf_net {inst} {
  set net [net_of [$inst findITerm CLK]]
  if {$net eq ""} {
    error "[$inst getName] has no clock net"
  }
  return $net
}

# Leaves of a set of flops: {net x y members}, with the centre of their flops.
proc leaves_of {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[leaf_net $inst] getName] $inst
  }
  set leaves {}
  dict for {name members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [location $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    lappend leaves [list $name [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
  }
  return $leaves
}

# Leaves in U order: down the west half of the stripe and back up the east half, snaking across bands.
proc leaf_u_order {leaves} {
  set by_x [lsort -real -index 1 $leaves]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] descending {1 0} {
    set keyed {}
    foreach leaf $part {
      lappend keyed [list [expr {int(floor([lindex $leaf 2] / $::leaf_band))}] [lindex $leaf 1] $leaf]
    }
    set bands [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
    if {$descending} {
      set bands [lreverse $bands]
    }
    set forward 1
    foreach band $bands {
      set members [lsearch -all -inline -index 0 -integer $keyed $band]
      set members [lsort -real -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
      lappend order {*}[lmap item $members { lindex $item 2 }]
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# The flops of one leaf, each next the nearest to the one before, starting nearest to a point.
proc nearest_walk {flops x y} {
  set left $flops
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [location [lindex $left $i]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    lappend order $inst
    set left [lreplace $left $best $best]
    lassign [location $inst] x y
  }
  return $order
}

proc chain_order {flops start_x start_y} {
  set order {}
  set x $start_x
  set y $start_y
  foreach leaf [leaf_u_order [leaves_of $flops]] {
    set walk [nearest_walk [lindex $leaf 3] $x $y]
    lappend order {*}$walk
    lassign [location [lindex $walk end]] x y
  }
  return [safe_end $order]
}

# The flop whose QN a net carries, through buffers and inverters; empty if none.
proc source_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne ""} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] && ![is_spare $inst]} {
      return $inst
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return ""
    }
    set net [net_of $input]
  }
  return ""
}

# The net that feeds chain k's first flop, behind the scan_in port and its buffer.
proc chain_head_net {chain} {
  set port "scan_in\[$chain\]"
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst] || [is_spare $inst]} continue
    set net [net_of [$inst findITerm SI]]
    if {$net ne "" && [source_port $net] eq $port} {
      return $net
    }
  }
  error "no flop of chain $chain reads $port"
}

# The input of the gate ahead of scan_out[k] that the chain's last flop drives.
proc chain_tail_iterm {chain} {
  set net [[[block] findBTerm "scan_out\[$chain\]"] getNet]
  set gate ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan_out\[$chain\] has no driver"
    }
    set gate [$driver getInst]
    set input [single_input $gate]
    if {$input eq ""} break
    set net [net_of $input]
  }
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [net_of $iterm]
    if {$net ne "" && [source_flop $net] ne ""} {
      return $iterm
    }
  }
  error "scan_out\[$chain\]: no input of [$gate getName] comes from a scan flop"
}

# Buffers and inverters that drive nothing once the chains have moved.
proc remove_unloaded {} {
  set removed 0
  while 1 {
    set found {}
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [is_spare $inst]} continue
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
      set output [driver_of_inst $inst]
      if {$output eq ""} continue
      set net [net_of $output]
      if {$net ne "" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      if {$net ne "" && [$net getSigType] eq "CLOCK"} continue
      lappend found $inst
    }
    if {![llength $found]} break
    foreach inst $found {
      set net [net_of [driver_of_inst $inst]]
      odb::dbInst_destroy $inst
      if {$net ne "" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Writes the chains in the stitch stage's format (chain, clock, flops, first, last) to report_file,
# which the scan shift simulation and the hand-off scan description check against, and each chain's
# leaves to leaf_file.
proc restitch_by_leaf {report_file leaf_file} {
  lassign [scan_flops_by_clock] core_flops fabric_flops

  # Heads and tails as they stand, before any wire moves.
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    dict set heads $chain [chain_head_net $chain]
    dict set tails $chain [chain_tail_iterm $chain]
  }

  # Stripes of whole leaves: the clk flops sorted by the centre of their leaf, cut into equal counts.
  set sorted {}
  foreach leaf [lsort -real -index 1 [leaves_of $core_flops]] {
    lappend sorted {*}[lsort -command compare_x [lindex $leaf 3]]
  }
  set core_chains [core_chains_west_to_east]
  set members {}
  set count [llength $core_chains]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * [llength $sorted] / $count}]
    set last [expr {($stripe + 1) * [llength $sorted] / $count - 1}]
    dict set members [lindex $core_chains $stripe] [lrange $sorted $first $last]
  }
  dict set members $::fabric_chain $fabric_flops

  foreach inst [concat $core_flops $fabric_flops] {
    set si [$inst findITerm SI]
    if {[net_of $si] ne ""} {
      $si disconnect
    }
  }

  set report [open $report_file w]
  puts $report "chain\tclock\tflops\tfirst\tlast"
  set leaf_report [open $leaf_file w]
  puts $leaf_report "chain\tclock\tflops\tleaves\tleaf_changes"
  set all_changes 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set port [[[block] findBTerm "scan_in\[$chain\]"] getBBox]
    set order [chain_order [dict get $members $chain] [microns [$port xMin]] [microns [$port yMin]]]
    set previous [dict get $heads $chain]
    set changes 0
    set last_leaf ""
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [qn_net $inst]
      set leaf [[leaf_net $inst] getName]
      if {$last_leaf ne "" && $leaf ne $last_leaf} {
        incr changes
      }
      set last_leaf $leaf
    }
    set tail [dict get $tails $chain]
    $tail disconnect
    $tail connect $previous
    incr all_changes $changes
    set leaves [llength [lsort -unique [lmap inst $order { [leaf_net $inst] getName }]]]
    set clock [expr {$chain == $::fabric_chain ? "hclk" : "clk"}]
    puts $report "$chain\t$clock\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
    puts $leaf_report "$chain\t$clock\t[llength $order]\t$leaves\t$changes"
    puts "Chain $chain: [llength $order] flops on $clock over $leaves leaves, $changes changes of leaf"
  }
  close $report
  close $leaf_report
  set removed [remove_unloaded]
  puts "Scan order by leaf: $all_changes changes of leaf in all; $removed buffers left without load removed"
}

proc compare_x {a b} {
  set xa [lindex [location $a] 0]
  set xb [lindex [location $b] 0]
  return [expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}]
}
