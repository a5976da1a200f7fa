source flow/common.tcl
source flow/scan_common.tcl

read_libraries
read_db $flow_dir/final.odb

set stitch_report $::env(STITCH_REPORT)
set description $::env(SCAN_DESCRIPTION)

# CELL FUNCTIONS
# The value of an output for given inputs, from the Liberty function of the cell.
proc output_value {inst output values} {
  set master [[$inst getMaster] getName]
  set port [lindex [get_lib_pins */$master/[[$output getMTerm] getName]] 0]
  set function [get_property $port function]
  if {$function eq ""} {
    error "[$inst getName]: $master has no function on [[$output getMTerm] getName]"
  }
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_]\w*|\S} $function] {
    if {[dict exists $values $token]} {
      append expression [dict get $values $token]
    } else {
      append expression [string map {* && + ||} $token]
    }
  }
  return [expr $expression]
}

proc input_names {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names [[$iterm getMTerm] getName]
    }
  }
  return $names
}

# 0 if the output follows the input named, 1 if it inverts it, with the other inputs high; empty if
# it does neither.
proc polarity {inst output input} {
  set values {}
  foreach name [input_names $inst] {
    dict set values $name 1
  }
  dict set values $input 0
  set low [output_value $inst $output $values]
  dict set values $input 1
  set high [output_value $inst $output $values]
  if {$low == $high} {
    return ""
  }
  return $low
}

# TRACING
# Walks back from a net through buffers and inverters. Returns what drives it (an input port, a scan
# flop or another cell) and the inversions passed on the way.
proc trace_back {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [$term getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none [$net getName] $inversions]
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      set inverts [expr {[[$driver getMTerm] getName] eq "QN"}]
      return [list flop $inst [expr {$inversions + $inverts}]]
    }
    set input [single_input $inst]
    if {$input eq "" || [[$inst getMaster] isSequential]} {
      return [list cell $inst $inversions]
    }
    set inverts [polarity $inst $driver [[$input getMTerm] getName]]
    if {$inverts eq ""} {
      return [list cell $inst $inversions]
    }
    incr inversions $inverts
    set net [net_of $input]
    if {$net eq ""} {
      return [list none "[$inst getName] input" $inversions]
    }
  }
  error "a chain of more than 64 buffers ends at [$net getName]"
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# STITCH REPORT
if {![file exists $stitch_report]} {
  error "no stitch report $stitch_report"
}
set source [open $stitch_report]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
if {[lindex $lines 0] ne "chain\tclock\tflops\tfirst\tlast"} {
  error "$stitch_report: unexpected header '[lindex $lines 0]'"
}
set stitched {}
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]]} {
    error "$stitch_report: cannot read '$line'"
  }
  dict set stitched [lindex $fields 0] [lrange $fields 1 end]
}
if {[dict size $stitched] != $scan_chains} {
  error "$stitch_report lists [dict size $stitched] chains, not $scan_chains"
}

# CHAINS
# Each chain is traced from scan_out[k] back through the output gate and from SI to SI until it
# reaches scan_in[k].
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

set problems {}
set owner {}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set term [[block] findBTerm "scan_out\[$chain\]"]
  if {$term eq "NULL"} {
    error "scan_out\[$chain\] is not a port"
  }
  lassign [trace_back [$term getNet]] kind gate outside
  if {$kind ne "cell"} {
    lappend problems "chain $chain: scan_out\[$chain\] is driven by $kind, not by a gate"
    continue
  }

  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [net_of $iterm] eq ""} continue
    set source [trace_back [net_of $iterm]]
    if {[lindex $source 0] eq "flop"} {
      lappend found [list $iterm $source]
    }
  }
  if {[llength $found] != 1} {
    lappend problems "chain $chain: [llength $found] inputs of [$gate getName] come from scan flops"
    continue
  }
  lassign [lindex $found 0] data source
  set gate_inverts [polarity $gate [output_of $gate] [[$data getMTerm] getName]]
  if {$gate_inverts eq ""} {
    lappend problems "chain $chain: [$gate getName] does not pass [[$data getMTerm] getName] with its enable high"
    continue
  }
  set tail [expr {[lindex $source 2] + $gate_inverts + $outside}]

  # Walking back, each flop is kept with the inversions between the stage behind it and its SI.
  set stages {}
  set broken 0
  while {[lindex $source 0] eq "flop"} {
    set flop [lindex $source 1]
    set name [$flop getName]
    if {[dict exists $owner $name]} {
      lappend problems "chain $chain: [plain_name $flop] appears again (first on chain [dict get $owner $name])"
      set broken 1
      break
    }
    dict set owner $name $chain
    set net [net_of [$flop findITerm SI]]
    if {$net eq ""} {
      lappend problems "chain $chain: [plain_name $flop] has no scan input"
      set broken 1
      break
    }
    set source [trace_back $net]
    lappend stages [list $flop [lindex $source 2]]
  }
  if {$broken} continue
  if {[lrange $source 0 1] ne [list port "scan_in\[$chain\]"]} {
    lappend problems "chain $chain: does not close, reaches [lrange $source 0 1] after [llength $stages] flops"
    continue
  }

  # From scan_in forward: the inversions in front of each SI, and at scan_out.
  set order {}
  set parity 0
  foreach stage [lreverse $stages] {
    lassign $stage flop in_front
    set parity [expr {($parity + $in_front) % 2}]
    lappend order [list $flop $parity]
  }
  set parity [expr {($parity + $tail) % 2}]

  set clocks [lsort -unique [lmap item $order { clock_port [[lindex $item 0] findITerm CLK] }]]
  if {[llength $clocks] != 1} {
    lappend problems "chain $chain: flops clocked from [join $clocks {, }]"
  }
  dict set chains $chain [list [lindex $clocks 0] $parity $order]
}

# AGAINST THE STITCH
dict for {chain traced} $chains {
  lassign $traced clock parity order
  lassign [dict get $stitched $chain] stitch_clock stitch_length stitch_first stitch_last
  set first [[lindex $order 0 0] getName]
  set last [[lindex $order end 0] getName]
  if {[llength $order] != $stitch_length} {
    lappend problems "chain $chain: traced [llength $order] flops, the stitch report gives $stitch_length"
  }
  if {$clock ne $stitch_clock || $first ne $stitch_first || $last ne $stitch_last} {
    lappend problems "chain $chain: traced $clock from $first to $last, stitched $stitch_clock from $stitch_first to $stitch_last"
  }
}

set unchained 0
foreach inst [[block] getInsts] {
  if {[is_scan_flop $inst] && ![is_spare $inst] && ![dict exists $owner [$inst getName]]} {
    incr unchained
  }
}
if {$unchained} {
  lappend problems "$unchained scan flops are on no chain"
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "SCAN: $problem"
  }
  error "scan description: [llength $problems] problems"
}

# DESCRIPTION
set target [open $description w]
puts $target "chain\tscan_in\tscan_out\tclock\tlength\tinverted\tfirst\tlast"
dict for {chain traced} $chains {
  lassign $traced clock parity order
  puts $target [join [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $clock [llength $order] $parity \
    [plain_name [lindex $order 0 0]] [plain_name [lindex $order end 0]]] "\t"]
}
puts $target ""
puts $target "chain\tposition\tflop\tcell\tinverted"
dict for {chain traced} $chains {
  set position 0
  foreach item [lindex $traced 2] {
    lassign $item flop inverted
    puts $target [join [list $chain [incr position] [plain_name $flop] [[$flop getMaster] getName] $inverted] "\t"]
  }
}
close $target
dict for {chain traced} $chains {
  puts "Chain $chain: [llength [lindex $traced 2]] flops on [lindex $traced 0], inverted [lindex $traced 1]"
}
