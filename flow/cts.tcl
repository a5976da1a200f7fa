source flow/common.tcl
source flow/report_timing.tcl
source flow/clock_common.tcl
source flow/restitch.tcl
source flow/sync_pairs.tcl

open_stage place $timing_corners

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SYNCHRONIZERS
# The second stage of each two-flop synchronizer, with the cells between the stages (the gate of its
# synchronous reset), goes beside the first stage, and then onto the first stage's leaf, so that both
# stages share a leaf and a short net. The spot is the nearest one, in the first stage's row or the rows
# above and below, that overlaps no fixed cell, blockage or other pair. The pairs are held during
# legalization, because a legalizer left free moved one of them 3.1 um apart. The move follows the tree
# builder: made before it, the register tree came out one level shallower and 46 ps later on average at
# SS, and the symbol stream's ready path to the output gate missed by 28 ps at global route.
proc boxes_overlap {a b} {
  lassign $a xl yl xh yh
  lassign $b oxl oyl oxh oyh
  return [expr {$xl < $oxh && $oxl < $xh && $yl < $oyh && $oyl < $yh}]
}

# Rows stop at the macros, so a row is found by both coordinates.
proc row_at {x y} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}

# SRAM CLOCK GATES
# Each SRAM is clocked through a gate of its own. The tree builder would balance the gates as ordinary
# sinks and clock the SRAMs late, so the gates are taken off the clock before the tree is built and
# hung on the register tree afterwards.
set sram_gates {}
foreach inst [macros] {
  set iterm [$inst findITerm clk]
  set driver [output_driver [$iterm getNet]]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "no clock gate drives the clock pin of [$inst getName]"
  }
  set gate [$driver getInst]
  set gate_clock [$gate findITerm CLK]
  lappend sram_gates [list $iterm $gate [[$gate_clock getNet] getName]]
  $gate_clock disconnect
}

# TREES
# Bounds on skew and slew that the router adds to the tree builder come from the tool settings.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_leaf_size -apply_ndr none {*}[tool_args CTS_TOOL_ARGS]
report_cts -out_file $flow_dir/reports/cts.txt

set sync_pairs {}
if {$sync_pairs_together || $sync_pairs_joined} {
  set sync_pairs [sync_pairs [read_sync_levels $flow_dir/sync_levels.txt]]
}
if {$sync_pairs_together} {
  set obstacles {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach pair $sync_pairs {
    set box [[[block] findInst [lindex $pair 0]] getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set held {}
  foreach pair $sync_pairs {
    lassign $pair first second clock level end
    set anchor [[block] findInst $first]
    lappend held $anchor
    lassign [$anchor getLocation] x y
    set height [[$anchor getMaster] getHeight]
    set names [concat [lindex [sync_path_cells $first $end] 1] [list $second]]
    set width 0
    foreach name $names {
      incr width [[[[block] findInst $name] getMaster] getWidth]
    }
    # Spots in this row and the rows above and below, nearest first, each one site apart.
    set site [[row_at $x $y] getSpacing]
    set reach [dbu $sync_pair_distance]
    set near {}
    foreach obstacle $obstacles {
      lassign $obstacle xl yl xh yh
      if {$xh > $x - 2 * $reach && $xl < $x + 2 * $reach && $yh > $y - 2 * $height && $yl < $y + 3 * $height} {
        lappend near $obstacle
      }
    }
    set spots {}
    foreach row_y [list $y [expr {$y + $height}] [expr {$y - $height}]] {
      for {set step [expr {-$reach / $site}]} {$step <= $reach / $site} {incr step} {
        set spot_x [expr {$x + $step * $site}]
        set centre_x [expr {$spot_x + $width - [[[[block] findInst $second] getMaster] getWidth] / 2.0}]
        set apart [expr {abs($centre_x - $x - [[$anchor getMaster] getWidth] / 2.0) + abs($row_y - $y)}]
        if {$apart <= $reach} {
          lappend spots [list $apart $spot_x $row_y]
        }
      }
    }
    set chosen ""
    foreach spot [lsort -real -index 0 $spots] {
      lassign $spot apart spot_x spot_y
      set row [row_at $spot_x $spot_y]
      if {$row eq ""} continue
      set row_box [$row getBBox]
      set span [list $spot_x $spot_y [expr {$spot_x + $width}] [expr {$spot_y + $height}]]
      if {$spot_x < [$row_box xMin] || $spot_x + $width > [$row_box xMax]} continue
      set free 1
      foreach obstacle $near {
        if {[boxes_overlap $span $obstacle]} {
          set free 0
          break
        }
      }
      if {$free} {
        set chosen [list $spot_x $spot_y [$row getOrient] $span]
        break
      }
    }
    if {$chosen eq ""} {
      error "synchronizers: no free spot beside $first"
    }
    lassign $chosen spot_x spot_y orient span
    lappend obstacles $span
    foreach name $names {
      set inst [[block] findInst $name]
      $inst setLocation $spot_x $spot_y
      $inst setOrient $orient
      $inst setPlacementStatus FIRM
      lappend held $inst
      incr spot_x [[$inst getMaster] getWidth]
    }
  }

  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach pair $sync_pairs {
    lassign $pair first second
    set distance [centre_distance $first $second]
    puts [format "Synchronizer: %s beside %s, %.2f um" $second $first $distance]
    if {$distance > $sync_pair_distance} {
      error "synchronizers: $second stands $distance um from $first after legalization"
    }
  }
  estimate_parasitics -placement
}

# ONE LEAF A SYNCHRONIZER
# The tree builder clusters sinks by place and may still split a pair. The second stage then moves to
# the first stage's leaf, and a leaf buffer left with no load goes. This comes before the chains are
# stitched by leaf below, so that the moved flop's scan neighbours are taken from its new leaf.
foreach pair [expr {$sync_pairs_joined ? $sync_pairs : {}}] {
  lassign $pair first second
  set net [[[[block] findInst $first] findITerm CLK] getNet]
  set iterm [[[block] findInst $second] findITerm CLK]
  set old [$iterm getNet]
  if {$old eq $net} continue
  $iterm disconnect
  $iterm connect $net
  puts "Synchronizer: $second moved from leaf [$old getName] to [$net getName]"
  if {[llength [$old getITerms]] == 1} {
    set buffer [[lindex [$old getITerms] 0] getInst]
    puts "Synchronizer: [$buffer getName] drives nothing and is removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
  }
}

# ROOT BUFFERS AT THE PINS
# The tree builder may place a root buffer far from its clock pin (hclk's stood 70 um away). A timing
# model can give that unbuffered wire only as a pin capacitance, which put the read-back's hclk 2.2 to
# 2.7 ps late, so each root buffer is moved to its pin and legalized there.
foreach port {clk hclk} {
  set bterm [[block] findBTerm $port]
  set box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set root [$iterm getInst]
    if {![string match BUF* [[$root getMaster] getName]]} continue
    $root setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $root setPlacementStatus PLACED
    puts "Clock root: [$root getName] moved to the $port pin"
  }
}

# SRAM CLOCKS ON THE REGISTER TREE
# The gate is fed from the input of the tree buffer sram_gate_levels levels above the nearest ungated
# leaf driver (1 is the leaf driver itself), one level above the tap of release 2.1, and stands at the
# SRAM's clock pin with a strong buffer behind it, so that the gate's delay takes the place of one tree
# buffer's and the pin is clocked as early as before (plan, Clock tree). A lone gate cannot drive the
# macro's pin.
set count 0
foreach entry $sram_gates {
  lassign $entry iterm gate root_net
  set leaf [nearest_leaf_driver [pin_location $iterm] $root_net]
  if {$leaf eq ""} {
    error "no ungated leaf of $root_net for [[$iterm getInst] getName]"
  }
  set driver [$leaf getInst]
  for {set level 1} {$level < $sram_gate_levels} {incr level} {
    set above [output_driver [input_net $driver]]
    if {$above eq "" || ![string match BUF* [[[$above getInst] getMaster] getName]]} {
      error "no buffer $sram_gate_levels levels above the registers for [[$iterm getInst] getName]"
    }
    set driver [$above getInst]
  }
  [$gate findITerm CLK] connect [input_net $driver]

  lassign [pin_location $iterm] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_buffer_$count"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set gated_net [$iterm getNet]
  $iterm disconnect
  [input_iterm $buffer] connect $gated_net
  set net [odb::dbNet_create [block] "sram_clock_$count"]
  $net setSigType CLOCK
  [output_iterm $buffer] connect $net
  $iterm connect $net
  puts "SRAM clock: [[$iterm getInst] getName] through [$gate getName] and $sram_clock_buffer, fed like [$driver getName] ([[$driver getMaster] getName])"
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

# LATE BRANCHES
# The tree builder balances a clock gate as one sink, so the registers behind a gate with a deep
# branch arrive late: the b register file's slots up to 40 ps after the mean at SS, which sets the
# port skew in shift, where every flop is a port register. Loads added after balancing, such as the
# SRAM gates, can make a plain leaf late too. The head of a late branch (the gate behind which its
# registers hang, or else their leaf buffer) is fed from one tree level higher when its latest
# register lies more than late_branch_bar after the mean. A second round catches the branches that
# the first made late, and no head moves twice, since two levels put a branch as far before the mean
# (the Gram ingest's leaves 36 ps at SS). A head never moves onto a net fewer than
# late_branch_min_depth buffers below the port: a leaf buffer that hangs from the tree's first level
# is worth 60 to 80 ps on the extracted wires, against about 45 ps on the tree stage's estimate, and
# gates moved past one stood 41 to 59 ps before the mean. The SDC is read again, so that the port
# delays count from the new mean.
proc branch_arrivals {} {
  set branches [dict create]
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [string match fakeram* [get_property $cell ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set leaf [output_driver [[[[block] findInst [get_full_name $cell]] findITerm CLK] getNet]]
    if {$leaf eq ""} continue
    set head $leaf
    while {$head ne "" && [string match BUF* [[[$head getInst] getMaster] getName]]} {
      set head [output_driver [input_net [$head getInst]]]
    }
    if {$head eq "" || ![string match ICG* [[[$head getInst] getMaster] getName]]} {
      set head $leaf
    }
    dict lappend branches [[$head getInst] getName] $arrival
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $branches]
}

proc head_input {name} {
  set head [[block] findInst $name]
  if {[string match ICG* [[$head getMaster] getName]]} {
    return [$head findITerm CLK]
  }
  return [input_iterm $head]
}

set fed {}
set moved {}
for {set round 1} {$round <= $late_branch_rounds} {incr round} {
  lassign [branch_arrivals] mean branches
  dict for {name times} $branches {
    set latest [tcl::mathfunc::max {*}$times]
    if {$latest - $mean <= $late_branch_bar || $name in $moved} continue
    set input [head_input $name]
    set feed [output_driver [$input getNet]]
    if {$feed eq "" || ![string match BUF* [[[$feed getInst] getMaster] getName]]} continue
    if {[buffer_depth [input_net [$feed getInst]]] < $late_branch_min_depth} {
      puts [format "Late branch, round %d: %s, %.1f ps late, kept below %s" $round $name [expr {$latest - $mean}] \
        [[$feed getInst] getName]]
      lappend moved $name
      continue
    }
    $input disconnect
    $input connect [input_net [$feed getInst]]
    puts [format "Late branch, round %d: %s, %.1f ps late, fed like %s" $round $name [expr {$latest - $mean}] \
      [[$feed getInst] getName]]
    lappend moved $name
    lappend fed [$feed getInst]
  }
  estimate_parasitics -placement
}

# A tree buffer whose every branch moved up drives nothing now, and leaves the tree.
foreach buffer [lsort -unique $fed] {
  set net [[output_iterm $buffer] getNet]
  if {[llength [$net getITerms]] > 1} continue
  puts "Late branch: [$buffer getName] drives nothing and is removed"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
estimate_parasitics -placement

# WEAK BRANCH BUFFERS
# The tree builder may leave its weakest buffer at a node that heads several branches. Where the
# settings name a branch buffer, a tree buffer that drives at least branch_buffer_heads other tree
# buffers and is weaker (earlier in the list of clock buffers) is given that size. A buffer that
# drives clock gates is left alone: those branches were balanced on the gate, and a leaf buffer over
# seven gates made stronger put their registers 10 ps earlier, the layout's earliest (trial
# compact-j2). The
# derivative had one such node, a BUFx4 over six branches of the initial guess, the matched-filter
# ingest and the sequencer: it took 47 ps at SS, and the port registers below it stood 40 ps after
# the register mean, the worst of the layout.
if {$branch_buffer ne ""} {
  set limit [lsearch $clock_buffers $branch_buffer]
  if {$limit < 0} {
    error "branch buffer $branch_buffer is not one of the clock buffers"
  }
  set stronger [[ord::get_db] findMaster $branch_buffer]
  foreach inst [[block] getInsts] {
    set size [lsearch $clock_buffers [[$inst getMaster] getName]]
    if {$size < 0 || $size >= $limit} continue
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set heads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $load]} {
        incr heads
      }
    }
    if {$heads < $branch_buffer_heads} continue
    puts "Branch buffer: [$inst getName] ([[$inst getMaster] getName]) heads $heads branches, now $branch_buffer"
    $inst swapMaster $stronger
  }
  estimate_parasitics -placement
}

# PORT-FED CLOCK GATE
# The symbol stream's output gate takes its enable from sym_ready through two cells, and stands two tree
# levels below the root, about 180 ps ahead of the register that the port budget counts from. Where
# its enable holds less than port_gate_bar here, a buffer ahead of its clock pin clocks the gate, and
# the output registers behind it, later. Those registers stood about 28 ps ahead of the mean.
set path [lindex [find_timing_paths -to [get_pins $port_gate/ENA] -path_delay max] 0]
if {$path eq ""} {
  error "port-fed gate: no path to $port_gate/ENA"
}
set slack [get_property $path slack]
if {$slack < $port_gate_bar} {
  set clock_pin [[[block] findInst $port_gate] findITerm CLK]
  set net [$clock_pin getNet]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $port_gate_buffer] port_gate_clock_buffer]
  lassign [pin_location $clock_pin] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $clock_pin disconnect
  [input_iterm $buffer] connect $net
  set delayed [odb::dbNet_create [block] port_gate_clock]
  $delayed setSigType CLOCK
  [output_iterm $buffer] connect $delayed
  $clock_pin connect $delayed
  puts [format "Port-fed gate: %s, enable at %.1f ps, clocked through %s" $port_gate $slack $port_gate_buffer]

  # The gate's own tree may start with a root buffer beside the gate that drives one tree buffer and
  # nothing else, a stage that adds about 25 ps at SS without spreading the clock. With the buffer
  # ahead of the gate it put the output registers 31 to 46 ps after the register mean (42.2 ps of port
  # skew at SS in the skew check, run own-38). The root then drives that buffer's loads itself, and
  # the buffer leaves the tree. Removing the root instead left the gate's weak output to drive the
  # wire and gained nothing (40.5 ps).
  set gated [[[[block] findInst $port_gate] findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set root [[lindex $loads 0] getInst]
    set root_net [[output_iterm $root] getNet]
    set next {}
    foreach iterm [$root_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend next $iterm
      }
    }
    set single ""
    if {[llength $next] == 1} {
      set single [[lindex $next 0] getInst]
    }
    if {$single ne "" && [string match BUF* [[$single getMaster] getName]]} {
      set name [$single getName]
      set single_net [[output_iterm $single] getNet]
      set moved_loads {}
      foreach iterm [$single_net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend moved_loads $iterm
        }
      }
      [lindex $next 0] disconnect
      [output_iterm $single] disconnect
      odb::dbInst_destroy $single
      foreach iterm $moved_loads {
        $iterm disconnect
        $iterm connect $root_net
      }
      odb::dbNet_destroy $single_net
      puts "Port-fed gate: $name, the only load of the gated tree's root [$root getName], removed"
    }
  }
  estimate_parasitics -placement
}
read_sdc $flow_sdc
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
