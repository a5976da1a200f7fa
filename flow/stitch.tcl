source flow/common.tcl
source flow/scan_common.tcl

open_stage global_place

# FLOPS BY CLOCK
set core_flops {}
set fabric_flops {}
foreach inst [[block] getInsts] {
  if {![is_scan_flop $inst]} continue
  set clock [clock_port [$inst findITerm CLK]]
  switch -- $clock {
    clk { lappend core_flops $inst }
    hclk { lappend fabric_flops $inst }
    default { error "[$inst getName]: clock pin traces to '$clock', not to clk or hclk" }
  }
}
puts "Scan flops: [llength $core_flops] on clk, [llength $fabric_flops] on hclk"

# FIRST STAGES
# A flop that reads a flop of the other clock, or the asynchronous rst_n, through a few gates is taken
# for a synchronizer's first stage (or the holding register of a handshake), and no chain may end on one.
proc cone_clocks {inst} {
  set clocks {}
  set frontier [list [$inst findITerm D]]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set net [net_of $iterm]
      if {$net eq "" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set driver [driver_of $net]
      if {$driver eq ""} {
        if {[port_of $net] eq "rst_n"} {
          dict set clocks rst_n 1
        }
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set clock [$source findITerm CLK]
        if {$clock ne "NULL"} {
          dict set clocks [clock_port $clock] 1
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
  return [dict keys $clocks]
}

proc first_stage {inst} {
  set here [clock_port [$inst findITerm CLK]]
  foreach clock [cone_clocks $inst] {
    if {$clock ne $here} {
      return 1
    }
  }
  return 0
}

# ORDER BY PLACE
# A chain runs down the west half of its stripe and back up the east half, so that it starts and ends
# near the scan ports on the north edge. Inside each half it snakes across bands of four rows.
proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc snake {flops descending} {
  set band 1.08
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set row [expr {int(floor($y / $band))}]
    lappend keyed [list $row $x $inst]
  }
  set rows [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
  if {$descending} {
    set rows [lreverse $rows]
  }
  set order {}
  set forward 1
  foreach row $rows {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set members [lsort -real -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
    lappend order {*}[lmap item $members { lindex $item 2 }]
    set forward [expr {!$forward}]
  }
  return $order
}

proc u_order {flops} {
  set by_x [lsort -real -index 1 [lmap inst $flops { list $inst [lindex [location $inst] 0] }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { lindex $item 0 }]
  set east [lmap item [lrange $by_x $half end] { lindex $item 0 }]
  return [concat [snake $west 1] [snake $east 0]]
}

# Moves a first stage off the end of the chain.
proc safe_end {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $order $i]]} {
      set last [lindex $order $i]
      set order [lreplace $order $i $i]
      lappend order $last
      return $order
    }
  }
  error "every flop of a chain is a synchronizer's first stage"
}

# CHAINS
# Chain 7 takes the hclk flops. The clk flops are cut into vertical stripes of equal count, given to
# chains 0 to 6 in the order of their scan_in pins from west to east.
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $fabric_chain} continue
  set pin [[[block] findBTerm "scan_in\[$chain\]"] getBBox]
  lappend core_chains [list $chain [microns [$pin xMin]]]
}
set core_chains [lmap item [lsort -real -index 1 $core_chains] { lindex $item 0 }]

set by_x [lmap item [lsort -real -index 1 [lmap inst $core_flops { list $inst [lindex [location $inst] 0] }]] { lindex $item 0 }]
set stripe_count [llength $core_chains]
set members {}
for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
  set first [expr {$stripe * [llength $by_x] / $stripe_count}]
  set last [expr {($stripe + 1) * [llength $by_x] / $stripe_count - 1}]
  dict set members [lindex $core_chains $stripe] [lrange $by_x $first $last]
}
dict set members $fabric_chain $fabric_flops

proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [net_of $iterm]
  if {$net eq ""} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/scan_chains.txt w]
puts $report "chain\tclock\tflops\tfirst\tlast"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [safe_end [u_order [dict get $members $chain]]]
  lassign [scan_out_gate $chain] gate data scan_enable
  set previous [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[net_of $si] ne ""} {
      $si disconnect
    }
    $si connect $previous
    set previous [qn_net $inst]
  }
  $data disconnect
  $data connect $previous
  set clock [expr {$chain == $fabric_chain ? "hclk" : "clk"}]
  puts $report "$chain\t$clock\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
  puts "Chain $chain: [llength $order] flops on $clock"
}
close $report

save_stage stitch
