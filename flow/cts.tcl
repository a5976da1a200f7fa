source flow/common.tcl
source flow/report_timing.tcl
source flow/clock_common.tcl
source flow/restitch.tcl

open_stage place $timing_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well before the registers.
# Their pins are taken off here and hung on the register tree once it is built.
set sram_pins {}
foreach inst [macros] {
  set iterm [$inst findITerm clk]
  lappend sram_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# TREES
# Bounds on skew and slew that the router adds to the tree builder come from the tool settings.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_leaf_size -apply_ndr none {*}[tool_args CTS_TOOL_ARGS]
report_cts -out_file $flow_dir/reports/cts.txt

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own, fed from the register tree: from the input of the buffer that
# stands sram_clock_levels levels above the registers, counted from the nearest ungated leaf driver
# (1 is the leaf driver itself). Fed like the leaf, as in release 1.0, the SRAMs were clocked about
# 50 ps after the flops that write them at FF, and their inputs took up to six hold buffers each
# (plan, Clock tree).
set count 0
foreach pair $sram_pins {
  lassign $pair iterm root_net
  set leaf [nearest_leaf_driver [pin_location $iterm] [$root_net getName]]
  if {$leaf eq ""} {
    error "no ungated leaf of [$root_net getName] for [[$iterm getInst] getName]"
  }
  set driver [$leaf getInst]
  for {set level 1} {$level < $sram_clock_levels} {incr level} {
    set above [output_driver [input_net $driver]]
    if {$above eq "" || ![string match BUF* [[[$above getInst] getMaster] getName]]} {
      error "no buffer $sram_clock_levels levels above the registers for [[$iterm getInst] getName]"
    }
    set driver [$above getInst]
  }
  set input [input_net $driver]
  set twin [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_buffer_$count"]
  # At the SRAM's clock pin, so that the tree buffer above drives the long wire and this buffer only
  # the short one into the pin; legalization moves it out of the macro's halo.
  lassign [pin_location $iterm] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  [input_iterm $twin] connect $input
  set net [odb::dbNet_create [block] "sram_clock_$count"]
  $net setSigType CLOCK
  [output_iterm $twin] connect $net
  $iterm connect $net
  puts "SRAM clock: [[$iterm getInst] getName] on $sram_clock_buffer fed like [$driver getName] ([[$driver getMaster] getName])"
  incr count
}
global_connect

# SCAN ORDER
restitch_by_leaf $flow_dir/reports/scan_chains_cts.txt $flow_dir/reports/scan_leaves_cts.txt

# CONSTRAINTS BEHIND THE TREE
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $flow_sdc
detailed_placement
estimate_parasitics -placement
report_clock_skew > $flow_dir/reports/cts.skew.txt
report_clock_latency >> $flow_dir/reports/cts.skew.txt

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_by_class

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts

save_stage cts
