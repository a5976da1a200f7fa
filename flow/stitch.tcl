source flow/common.tcl
source flow/scan_common.tcl

open_stage global_place

# FLOPS BY CLOCK
lassign [scan_flops_by_clock] core_flops fabric_flops
puts "Scan flops: [llength $core_flops] on clk, [llength $fabric_flops] on hclk"

# CHAINS
# Chain 7 takes the hclk flops. The clk flops are cut into vertical stripes of equal count, given to
# chains 0 to 6 in the order of their scan_in pins from west to east.
set core_chains [core_chains_west_to_east]
set by_x [lmap item [lsort -real -index 1 [lmap inst $core_flops { list $inst [lindex [location $inst] 0] }]] { lindex $item 0 }]
set stripe_count [llength $core_chains]
set members {}
for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
  set first [expr {$stripe * [llength $by_x] / $stripe_count}]
  set last [expr {($stripe + 1) * [llength $by_x] / $stripe_count - 1}]
  dict set members [lindex $core_chains $stripe] [lrange $by_x $first $last]
}
dict set members $fabric_chain $fabric_flops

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
