source flow/common.tcl
source flow/lanes.tcl

open_stage scan

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

# LANES
# Left free, placement split lanes 0 to 4 across the update, with registers of one lane up to 100 um
# apart. Each lane's registers and logic are gathered into a column against the update, a quarter of
# the field wide, and placement goes on from there (run lanes-1). Guide regions served worse: the
# router's placer closes a region to every other cell, the lanes' unnamed logic and their buffers too.
# Left free in the incremental placement, the registers of lanes 0, 1 and 5 drifted up to 86 um apart
# again, so they are held in place while the logic follows (run grade-1).
if {$gather_lanes} {
  set field_left 0
  foreach inst [macros] {
    set field_left [expr {max($field_left, [microns [[$inst getBBox] xMax]] + $macro_halo)}]
  }
  set field_right [microns [[lindex [[[block] findRegion symbol_fifo] getBoundaries] 0] xMin]]
  set update [lindex [[[block] findRegion update] getBoundaries] 0]
  set core [[block] getCoreArea]
  foreach line [gather_lanes $field_left $field_right [microns [$update yMin]] [microns [$update yMax]] \
                  [microns [$core yMin]] [microns [$core yMax]]] {
    puts $line
  }
  # The lanes' registers hold their columns while their logic follows them.
  hold_lane_registers FIRM
  global_placement -incremental -timing_driven -density $place_density
  hold_lane_registers PLACED
}

save_stage global_place
