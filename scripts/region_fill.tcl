source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/place.def"}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc um2 {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($::unit * $::unit)}]
}

# AREAS
# The rows open to cells: the core less the macros with their halos. Fill is left out.
set core [$block getCoreArea]
set open [um2 $core]
set halo [expr {round($macro_halo * $unit)}]
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dict set regions [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set open [expr {$open - double([$box xMax] - [$box xMin] + 2 * $halo) * ([$box yMax] - [$box yMin] + 2 * $halo) / ($unit * $unit)}]
}

# CELLS BY PLACE
set inside [dict create]
set outside 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($unit * $unit)}]
  lassign [$inst getLocation] x y
  set found ""
  dict for {name box} $regions {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set found $name
      break
    }
  }
  if {$found eq ""} {
    set outside [expr {$outside + $area}]
  } else {
    if {![dict exists $inside $found]} {
      dict set inside $found 0.0
    }
    dict set inside $found [expr {[dict get $inside $found] + $area}]
  }
}

set rest $open
dict for {name box} $regions {
  lassign $box left bottom right top
  set area [expr {double($right - $left) * ($top - $bottom) / ($unit * $unit)}]
  set rest [expr {$rest - $area}]
  set cells [expr {[dict exists $inside $name] ? [dict get $inside $name] : 0.0}]
  puts [format "%-12s %8.1f um2 of cells in %8.1f um2, %5.1f%%" $name $cells $area [expr {100.0 * $cells / $area}]]
}
puts [format "%-12s %8.1f um2 of cells in %8.1f um2, %5.1f%%" outside $outside $rest [expr {100.0 * $outside / $rest}]]
