source flow/common.tcl

# FINAL DATABASE AT SS
read_libraries
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_spef $flow_dir/views/$top.spef
foreach file [dict get $mode_constraints func] {
  read_sdc $file
}

set report [open $flow_dir/reports/risks.txt w]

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
  set text [format "%-34s slack %7.1f ps  arrival %6.1f ps  longest wire %6.1f um (%s)" \
    $label [get_property $path slack] [get_property $path arrival] $length $net]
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

close $report
