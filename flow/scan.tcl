source flow/common.tcl
source flow/scan_common.tcl

open_stage pdn

# SCAN ENABLE
# The RTL gates each scan_out with the internal scan enable (scan_en and test_mode), so that net is
# found at the scan_out gates.
lassign [scan_out_gate 0] gate data scan_enable
for {set chain 1} {$chain < $scan_chains} {incr chain} {
  if {[lindex [scan_out_gate $chain] 2] ne $scan_enable} {
    error "scan_out\[$chain\] is gated by another net than scan_out\[0\]"
  }
}
puts "Internal scan enable: [$scan_enable getName]"

# FLOP SWAP
# Each flop takes the scan flop of the same drive and threshold. SI stays open until the chains are
# stitched after the first placement.
set db [ord::get_db]
set swapped 0
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $name -> plain vt]} continue
  if {![dict exists $scan_swap $plain]} {
    error "no scan flop for $name"
  }
  set master [$db findMaster "[dict get $scan_swap $plain]_ASAP7_75t_$vt"]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [net_of $iterm]
    if {$net ne ""} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set instance_name [$inst getName]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] $master $instance_name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  incr swapped
}

set plain 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master isSequential] && ![is_scan_flop $inst] && ![string match ICG* [$master getName]]} {
    incr plain
    puts "Not in scan: [$inst getName] ([$master getName])"
  }
}
puts "Scan flops: $swapped swapped, $plain registers left out"

global_connect

save_stage scan
