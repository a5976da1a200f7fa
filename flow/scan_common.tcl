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
