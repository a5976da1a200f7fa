source flow/common.tcl

read_kit
read_verilog $flow_dir/synth/$top.v
link_design $top
read_constraints

# UTILIZATION AT SYNTHESIS
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set width [expr {0.216 * $outline_k}]
set height [expr {0.27 * $outline_k}]
set needed_k [expr {sqrt(($cell_area + $macro_area) / (0.52 * 0.216 * 0.27))}]
puts [format "Cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um (k = %d), utilization %.1f%%; 52%% needs k = %.1f" \
  $cell_area $macro_area $width $height $outline_k [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] $needed_k]

# OUTLINE
# The rows stop one row short of the north and south edges. Rows that ran to the edge put the cells'
# rails, wells and the M9 straps up to 63 nm past it (the outline check of the hand-off GDS).
set core_bottom [expr {$core_edge_rows * 0.27}]
set core_top [expr {$height - $core_edge_rows * 0.27}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $core_bottom $width $core_top] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACRO COLUMNS
# Both columns face their pins into the channel: the west one mirrored against the west edge, the
# east one upright across the channel. Each runs from the top: the Gram set's three macros, then its
# matched-filter buffer.
set west_column [concat [macros_of fakeram7_128x64 *set0*] [macros_of fakeram7_256x32 *buffer0*]]
set east_column [concat [macros_of fakeram7_128x64 *set1*] [macros_of fakeram7_256x32 *buffer1*]]
if {[llength $west_column] != 4 || [llength $east_column] != 4} {
  error "macro columns: found [llength $west_column] west and [llength $east_column] east, expected 4 each"
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set west_width 0.0
foreach inst $west_column {
  set west_width [expr {max($west_width, [microns [[$inst getMaster] getWidth]])}]
}
set east_x [snap_up [expr {$west_width + $macro_channel}] 0.054]

foreach {column x orientation} [list $west_column 0.0 MY $east_column $east_x R0] {
  set top_edge $core_top
  foreach inst $column {
    set y [snap_down [expr {$top_edge - [microns [[$inst getMaster] getHeight]]}] $macro_grid]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
    set top_edge [expr {$y - $macro_gap}]
  }
}

foreach inst [macros] {
  set box [$inst getBBox]
  puts [format "Macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# PINS
# Ports are spread evenly along their edge in the order given, scalars first and bus bits from the top
# bit down. On the west edge a pin goes on M6 where a macro lies behind it, since M4 is inside the macro.
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set scalars {}
    set bits {}
    foreach term [[block] getBTerms] {
      set name [$term getName]
      if {![string match $pattern $name]} continue
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        lappend bits [list $base $index $name]
      } else {
        lappend scalars $name
      }
    }
    lappend names {*}[lsort $scalars]
    foreach bit [lsort -index 1 -integer -decreasing [lsort -index 0 $bits]] {
      lappend names [lindex $bit 2]
    }
  }
  return $names
}

proc spread_pins {names edge} {
  global width height pin_edge_margin
  set count [llength $names]
  set length [expr {$edge eq "north" ? $width : $height}]
  set step [expr {($length - 2 * $pin_edge_margin) / $count}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$pin_edge_margin + ($i + 0.5) * $step}]
  }
  return $positions
}

proc behind_macro {y} {
  global macro_halo
  foreach inst [macros] {
    set box [$inst getBBox]
    if {[microns [$box xMin]] > 0.0} continue
    if {$y >= [microns [$box yMin]] - $macro_halo && $y <= [microns [$box yMax]] + $macro_halo} {
      return 1
    }
  }
  return 0
}

set west_ports [ordered_ports {gram_* mf_*}]
foreach name $west_ports y [lreverse [spread_pins $west_ports west]] {
  set layer [lindex $west_pin_layers [behind_macro $y]]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
}

set east_ports [ordered_ports {sym_*}]
foreach name $east_ports y [lreverse [spread_pins $east_ports east]] {
  place_pin -pin_name $name -layer $east_pin_layer -location [list $width $y] -force_to_die_boundary
}

# North edge, west to east: the core's scan ports, the core clock and reset, then the AHB side.
set north_ports [ordered_ports {scan_en test_mode}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain != $fabric_chain} {
    lappend north_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
lappend north_ports rst_n clk hclk hresetn
lappend north_ports {*}[ordered_ports {hsel htrans* hwrite hsize* hready haddr* hwdata* hreadyout hresp hrdata*}]
lappend north_ports "scan_in\[$fabric_chain\]" "scan_out\[$fabric_chain\]"
if {[llength [lsort -unique $north_ports]] != [llength $north_ports]} {
  error "north pins: a port is listed twice"
}
foreach name $north_ports x [spread_pins $north_ports north] {
  place_pin -pin_name $name -layer $north_pin_layer -location [list $x $height] -force_to_die_boundary
}

set placed [expr {[llength $west_ports] + [llength $east_ports] + [llength $north_ports]}]
set ports [llength [[block] getBTerms]]
puts "Pins: [llength $west_ports] west, [llength $east_ports] east, [llength $north_ports] north"
if {$placed != $ports} {
  error "pins: placed $placed of $ports ports"
}

# M7 RESERVATION
# Evenly spaced full-height stripes of equal whole numbers of M7 tracks hold the SoC's tracks.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [microns [$m7 getPitchX]]
set m7_offset [microns [$m7 getOffsetX]]
set period [expr {$width / $m7_reserved_stripes}]
if {$m7_reserved_tracks % $m7_reserved_stripes} {
  error "M7 reservation: $m7_reserved_tracks tracks do not divide into $m7_reserved_stripes stripes"
}
set stripe_tracks [expr {$m7_reserved_tracks / $m7_reserved_stripes}]
for {set stripe 0} {$stripe < $m7_reserved_stripes} {incr stripe} {
  set first [expr {int(ceil(($stripe * $period - $m7_offset) / $m7_pitch))}]
  set left [expr {$m7_offset + ($first - 0.5) * $m7_pitch}]
  set right [expr {$left + $stripe_tracks * $m7_pitch}]
  odb::dbObstruction_create [block] $m7 [dbu [expr {max($left, 0.0)}]] 0 [dbu $right] [dbu $height]
}
puts [format "M7 reservation: %d stripes of %d tracks, %.3f um each, period %.3f um, %.1f%% of the width" \
  $m7_reserved_stripes $stripe_tracks [expr {$stripe_tracks * $m7_pitch}] $period \
  [expr {100.0 * $stripe_tracks * $m7_pitch / $period}]]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# GUIDES
# Only registers keep their module's name after flat synthesis, so a region holds those, and their
# logic follows them.
proc guide {name pattern box} {
  set cells {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    puts "Guide $name: no cell matches $pattern"
    return
  }
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  lassign $box left bottom right top
  odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
  foreach inst $cells {
    $region addInst $inst
  }
  puts [format "Guide %s: %d cells in %.3f %.3f %.3f %.3f" $name [llength $cells] $left $bottom $right $top]
}

proc cell_area {pattern} {
  set area 0.0
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# The symbol FIFO keeps to a strip against the east edge, symbol_fifo_spread times as wide as its
# registers need.
set strip [snap_up [expr {max($symbol_fifo_spread * [cell_area $symbol_fifo_pattern] / ($core_top - $core_bottom), 5.0)}] 0.054]
guide symbol_fifo $symbol_fifo_pattern [list [expr {$width - $strip}] $core_bottom $width $core_top]

# The update stage sits in the middle of the field east of the macro columns, so that the lanes gather
# round it and the bypass back into them stays short.
set field_left [expr {$east_x + $west_width + $macro_halo}]
set field_right [expr {$width - $strip}]
set update_area [expr {$update_spread * [cell_area $update_pattern]}]
set update_width [expr {$update_full_width ? $field_right - $field_left : sqrt($update_area)}]
set update_height [expr {$update_area / $update_width}]
set centre_x [expr {($field_left + $field_right) / 2}]
set centre_y [expr {$height / 2}]
guide update $update_pattern [list [expr {$centre_x - $update_width / 2}] [expr {$centre_y - $update_height / 2}] \
  [expr {$centre_x + $update_width / 2}] [expr {$centre_y + $update_height / 2}]]

save_stage floorplan
