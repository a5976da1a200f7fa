source flow/common.tcl

# DATABASE AT SS
# The final database with its extracted wires, or an earlier stage on estimated wires, with ideal
# clocks before the tree.
set stage [expr {[info exists ::env(RISKS_STAGE)] ? $::env(RISKS_STAGE) : "final"}]
read_libraries
read_db $flow_dir/$stage.odb
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
if {$stage eq "final"} {
  read_spef $flow_dir/views/$top.spef
}
foreach file [dict get $mode_constraints func] {
  read_sdc $file
}
if {$stage ne "final"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set suffix [expr {$stage eq "final" ? "" : "_$stage"}]
set report [open $flow_dir/reports/risks$suffix.txt w]
puts $report "Stage $stage, setup at SS"

proc registers {pattern} {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    error "no pins match $pattern"
  }
  return $pins
}

# Routed length of the longest net on a path, through the router's own wire.
proc longest_wire {path} {
  set longest 0.0
  set name ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set sta_net [get_nets -quiet -of_objects $pin]
    if {![llength $sta_net]} continue
    set net [[block] findNet [get_full_name $sta_net]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set length [microns [[$net getWire] getLength]]
    if {$length > $longest} {
      set longest $length
      set name [$net getName]
    }
  }
  return [list $longest $name]
}

proc worst_path {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "no path between the given registers"
  }
  return [lindex $paths 0]
}

proc line {label path} {
  lassign [longest_wire $path] length net
  set wire [expr {$net eq "" ? "not routed" : [format "%6.1f um (%s)" $length $net]}]
  set text [format "%-34s slack %7.1f ps  arrival %6.1f ps  longest wire %s" \
    $label [get_property $path slack] [get_property $path arrival] $wire]
  puts $::report $text
  puts $text
}

# RECURRENCE LOOP
# Operand capture to operand capture is eight stages: M1, M2, R, SB, S1, S2, N and SAT/BYP.
puts $report "Recurrence loop, worst stage at SS"
set stages {
  M1      {g_lane[*].u_lane.operand[*]$_DFF_P_/CLK}   {g_lane[*].u_lane.product_*[*]$_DFF_P_/D}
  M2      {g_lane[*].u_lane.product_r*[*]$_DFF_P_/CLK} {g_lane[*].u_lane.product_real[*]$_DFF_P_/D}
  R       {g_lane[*].u_lane.product_real[*]$_DFF_P_/CLK} {u_update.sum_real[*]$_DFF_P_/D}
  SB      {u_update.sum_*[*]$_DFF_P_/CLK}             {u_update.residual_*[*]$_DFF_P_/D}
  S1      {u_update.residual_*[*]$_DFF_P_/CLK}        {u_update.low_*[*]$_DFF_P_/D}
  S2      {u_update.low_*[*]$_DFF_P_/CLK}             {u_update.scaled_*[*]$_DFF_P_/D}
  N       {u_update.scaled_*[*]$_DFF_P_/CLK}          {u_update.result_value[*]$_DFF_P_/D}
}
foreach {stage from to} $stages {
  line "stage $stage" [worst_path [registers $from] [registers $to]]
}

# ONE-CYCLE PATH
# The N register through saturation and the bypass mux into each lane's operand register.
puts $report "\nN register to the operand register of each lane at SS"
set result [registers {u_update.result_value[*]$_DFF_P_/CLK}]
for {set lane 0} {$lane < 8} {incr lane} {
  line "SAT/BYP lane $lane" [worst_path $result [registers "g_lane\[$lane\].u_lane.operand\[*\]\$_DFF_P_/D"]]
}

# GRAM READ
puts $report "\nGram read at SS"
line "SRAM to read register" [worst_path [get_pins u_gram_store.*.u_macro/clk] \
  [registers {u_gram_store.read_row_*[*]$_DFF_P_/D}]]
for {set lane 0} {$lane < 8} {incr lane} {
  line "read register to lane $lane transport" [worst_path \
    [registers {u_gram_store.read_row_*[*]$_DFF_P_/CLK}] \
    [registers "g_lane\[$lane\].u_lane.transport\[*\]\$_DFF_P_/D"]]
}

# MATCHED-FILTER READ
puts $report "\nMatched-filter read at SS"
line "SRAM to read word" [worst_path [get_pins u_mf_store.*.u_macro/clk] \
  [registers {u_mf_store.read_word*/D}]]

# INITIAL GUESS
puts $report "\nInitial guess at SS"
line "product b x dinv" [worst_path [all_registers -clock_pins] [registers {u_init_guess.product_*[*]$_DFF_P_/D}]]

# PORTS
# Each interface's worst path from its inputs and to its outputs, with the neighbours' delays.
puts $report "\nPorts at SS"
foreach {label pattern} {
  "Gram stream in"        {gram_valid gram_data[*] gram_last}
  "matched filter in"     {mf_valid mf_data[*] mf_last}
  "symbol ready in"       {sym_ready}
  "AHB in"                {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}
} {
  line $label [lindex [find_timing_paths -from [get_ports $pattern] -path_delay max -group_path_count 1] 0]
}
foreach {label pattern} {
  "Gram ready out"        {gram_ready}
  "matched-filter ready"  {mf_ready}
  "symbol stream out"     {sym_valid sym_data[*] sym_last}
  "AHB out"               {hreadyout hresp hrdata[*]}
} {
  line $label [lindex [find_timing_paths -to [get_ports $pattern] -path_delay max -group_path_count 1] 0]
}

# SRAM CLOCKS
# The clock arrival at each SRAM and what its place in the tree costs or gives: setup slack into its
# inputs and out of it into the read registers.
puts $report "\nSRAM clocks at SS: arrival, worst input setup and worst read setup"
foreach inst [macros] {
  set name [$inst getName]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set input_path [lindex [find_timing_paths -to $inputs -path_delay max -group_path_count 1] 0]
  set read_path [lindex [find_timing_paths -from [get_pins $name/clk] -path_delay max -group_path_count 1] 0]
  set text [format "%-36s clock %6.1f ps  input setup %6.1f ps  read %6.1f ps" \
    $name $arrival [get_property $input_path slack] [get_property $read_path slack]]
  puts $report $text
  puts $text
}

# SRAM CLOCK GATES
# Each gate samples its enable at its own clock input, ahead of the SRAM's pin.
puts $report "\nSRAM clock gates at SS: clock arrival at the gate and the SRAM, enable setup"
foreach inst [macros] {
  set name [$inst getName]
  set gate [get_cells [string map {u_macro u_clock_gate.u_cell} $name]]
  set gate_name [get_full_name $gate]
  set gate_arrival [get_property [get_pins $gate_name/CLK] arrival_max_rise]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set enable_path [lindex [find_timing_paths -to [get_pins $gate_name/ENA] -path_delay max -group_path_count 1] 0]
  set text [format "%-36s gate %6.1f ps  SRAM %6.1f ps  enable setup %6.1f ps" \
    $gate_name $gate_arrival $arrival [get_property $enable_path slack]]
  puts $report $text
  puts $text
}

# LANES
# Each lane's register groups by the centre of their registers, the largest distance between two
# group centres, and the routed wire of every signal net that starts or ends on the lane's registers.
puts $report "\nLanes: centres of the bank, operand, product and transport registers, their widest distance and the wire of their nets"
set groups {bank bank operand operand product product_* transport transport}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pattern [string map [list LANE $lane] $lane_pattern]
  set sums [dict create]
  set nets [dict create]
  foreach inst [[block] getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set rest [string range [$inst getName] [expr {[string first ".u_lane." [$inst getName]] + 8}] end]
    foreach {group match} $groups {
      if {[string match "${match}*" $rest]} {
        lassign [$inst getLocation] x y
        dict lappend sums $group [list [microns $x] [microns $y]]
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict set nets [$net getName] $net
    }
  }
  set centres {}
  set text [format "lane %d " $lane]
  foreach {group match} $groups {
    if {![dict exists $sums $group]} {
      error "lane $lane: no $group register matches $pattern"
    }
    set points [dict get $sums $group]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    lappend centres [list $cx $cy]
    append text [format " %s (%5.1f, %5.1f)" $group $cx $cy]
  }
  set widest 0.0
  foreach first $centres {
    foreach second $centres {
      set distance [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
      set widest [expr {max($widest, $distance)}]
    }
  }
  set wire 0.0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      set wire [expr {$wire + [microns [[$net getWire] getLength]]}]
    }
  }
  append text [format "  widest %5.1f um  wire %7.1f um" $widest $wire]
  puts $report $text
  puts $text
}

# SYNCHRONIZERS
source flow/sync_pairs.tcl
puts $report "\nSynchronizers at SS: first and second stage, capture clock, centres apart (x + y) and settling slack"
set sync_pairs [sync_pairs [read_sync_levels $flow_dir/sync_levels.txt]]
set rule_lines {}
foreach pair $sync_pairs {
  lassign $pair first second clock level end
  lassign [sync_path_cells $first $end] path between
  set distance [centre_distance $first $second]
  set text [format "%-60s %-60s %-4s %6.1f um  slack %6.1f ps" $first $second $clock $distance \
    [get_property $path slack]]
  puts $report $text
  puts $text

  set leaves {}
  foreach stage [list $first $second] {
    set net [[[[block] findInst $stage] findITerm CLK] getNet]
    lappend leaves [expr {$net eq "NULL" ? "none" : [$net getName]}]
  }
  set cells {}
  foreach name $between {
    lappend cells "$name:[[[[block] findInst $name] getMaster] getName]"
  }
  lappend rule_lines [format "pair %-60s %6.2f um  leaves %s %s  between %d %s" $first $distance {*}$leaves \
    [llength $cells] [join $cells " "]]
}

# PLACEMENT RULE
# Read by scripts/check_sync.py: both stages on one leaf, their centres close, and between them no
# cell that the layout added.
puts $report "\nSynchronizer placement: centres apart, clock nets of both stages, cells between the stages"
foreach line $rule_lines {
  puts $report $line
  puts $line
}
puts $report "pairs [llength $rule_lines]"

close $report
