proc net_of {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc port_of {net} {
  foreach term [$net getBTerms] {
    return [$term getName]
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

# The port that drives a net, through buffers and inverters; empty if none.
proc source_port {net} {
  for {set depth 0} {$depth < 16 && $net ne ""} {incr depth} {
    set port [port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set input [single_input [$driver getInst]]
    if {$input eq ""} {
      return ""
    }
    set net [net_of $input]
  }
  return ""
}

# The gate that drives scan_out[k], with the input that the chain takes over and the internal scan enable.
proc scan_out_gate {chain} {
  set term [[block] findBTerm "scan_out\[$chain\]"]
  if {$term eq "NULL"} {
    error "scan_out\[$chain\] is not a port"
  }
  set driver [driver_of [$term getNet]]
  if {$driver eq ""} {
    error "scan_out\[$chain\] has no driver"
  }
  set gate [$driver getInst]
  set data ""
  set enable ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [net_of $iterm]
    if {$net eq ""} continue
    if {[source_port $net] eq "scan_in\[$chain\]"} {
      set data $iterm
    } else {
      set enable $net
    }
  }
  if {$data eq "" || $enable eq ""} {
    error "scan_out\[$chain\]: [$gate getName] is not scan_in\[$chain\] gated by the scan enable"
  }
  return [list $gate $data $enable]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Spare cells for metal fixes join no chain, and their outputs stay open.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# The clock port behind a register clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [net_of $iterm]
  for {set depth 0} {$depth < 32 && $net ne ""} {incr depth} {
    set port [port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {[string match ICG* [[$inst getMaster] getName]] && $clock ne "NULL"} {
      set net [net_of $clock]
    } else {
      set input [single_input $inst]
      if {$input eq ""} {
        return ""
      }
      set net [net_of $input]
    }
  }
  return ""
}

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

proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [net_of $iterm]
  if {$net eq ""} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Scan flops by the clock port behind their clock pin: {clk flops} {hclk flops}.
proc scan_flops_by_clock {} {
  set core {}
  set fabric {}
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst] || [is_spare $inst]} continue
    set clock [clock_port [$inst findITerm CLK]]
    switch -- $clock {
      clk { lappend core $inst }
      hclk { lappend fabric $inst }
      default { error "[$inst getName]: clock pin traces to '$clock', not to clk or hclk" }
    }
  }
  return [list $core $fabric]
}

# The chains of the clk flops, in the order of their scan_in pins from west to east.
proc core_chains_west_to_east {} {
  set chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    if {$chain == $::fabric_chain} continue
    set pin [[[block] findBTerm "scan_in\[$chain\]"] getBBox]
    lappend chains [list $chain [microns [$pin xMin]]]
  }
  return [lmap item [lsort -real -index 1 $chains] { lindex $item 0 }]
}
