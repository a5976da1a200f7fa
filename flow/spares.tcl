source flow/common.tcl

open_stage stitch

# SPARE GROUPS
set spare_reach 20.0      ;# um from any row site to the centre of a group
set spare_share 0.01      ;# of the standard cells placed
set spare_tile_use 0.25   ;# least share of a tile's area in free rows that earns the tile a group
# Kind, master and tie level of every cell of a group, in the order they are packed into one row. The
# kit has no 2:1 mux, so an AO22 with one of the group's inverters on its select stands in for one.
set spare_cells {
  tielo TIELOx1_ASAP7_75t_L  {}
  inv   INVx2_ASAP7_75t_L    low
  inv   INVx2_ASAP7_75t_L    low
  inv   INVx2_ASAP7_75t_L    low
  nor   NOR2x1_ASAP7_75t_L   low
  or    OR2x2_ASAP7_75t_L    low
  oai   OAI22x1_ASAP7_75t_L  low
  flop  SDFHx1_ASAP7_75t_L   low
  nand  NAND2x1_ASAP7_75t_L  high
  and   AND2x2_ASAP7_75t_L   high
  aoi   AOI22x1_ASAP7_75t_L  high
  mux   AO22x1_ASAP7_75t_L   high
  tiehi TIEHIx1_ASAP7_75t_L  {}
}

set db [ord::get_db]
set group_width 0
foreach {kind name level} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  incr group_width [$master getWidth]
}

proc is_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}}]
}

# INTERVALS
# Intervals of a row are lists {low high ...} in database units, and fields past the second are kept.
proc subtract {intervals cuts} {
  foreach cut $cuts {
    lassign $cut cut_low cut_high
    set kept {}
    foreach interval $intervals {
      lassign $interval low high
      if {$cut_high <= $low || $cut_low >= $high} {
        lappend kept $interval
        continue
      }
      if {$cut_low > $low} {
        lappend kept [lreplace $interval 0 1 $low $cut_low]
      }
      if {$cut_high < $high} {
        lappend kept [lreplace $interval 0 1 $cut_high $high]
      }
    }
    set intervals $kept
  }
  return $intervals
}

proc clip {intervals low high} {
  return [subtract $intervals [list [list -inf $low] [list $high inf]]]
}

# Adds a box to a dictionary of intervals by row, in every row that it overlaps.
proc mark {name box} {
  upvar #0 $name marks
  lassign $box left bottom right top
  set first [lindex $::levels 0]
  set y [expr {$first + max(0, ($bottom - $first) / $::row_height) * $::row_height}]
  for {} {$y < $top} {incr y $::row_height} {
    if {$y + $::row_height > $bottom && [dict exists $::segments $y]} {
      dict lappend marks $y [list $left $right]
    }
  }
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ROWS
# Row segments by their y, each {low high orient origin}.
set segments {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  lassign [$row getOrigin] origin y
  dict lappend segments $y [list [$box xMin] [$box xMax] [$row getOrient] $origin]
  set row_height [[$row getSite] getHeight]
  set site_width [$row getSpacing]
}
set levels [lsort -integer [dict keys $segments]]

# KEEP-OUTS
# Sites under a macro, its halo or a placement blockage are no sites; rows stop short of the macros
# already, and this holds where they may not.
set halo [dbu $macro_halo]
set keepout {}
foreach inst [macros] {
  lassign [box_of $inst] left bottom right top
  mark keepout [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
}
foreach blockage [[block] getBlockages] {
  mark keepout [box_of $blockage]
}

set site_runs {}
set free_area 0.0
foreach y $levels {
  set runs [subtract [dict get $segments $y] [expr {[dict exists $keepout $y] ? [dict get $keepout $y] : {}}]]
  dict set site_runs $y $runs
  foreach run $runs {
    set free_area [expr {$free_area + [microns [expr {[lindex $run 1] - [lindex $run 0]}]] * [microns $row_height]}]
  }
}

# Fixed cells (the taps) take their sites; each group takes its own as it is placed.
set occupied {}
foreach inst [[block] getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    mark occupied [box_of $inst]
  }
}

# The detailed placer keeps other cells out of a region, so a group whose point falls in a region's box
# is packed inside that box and joins the region, and any other group stays out of every region's box.
set fences {}
foreach region [[block] getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}

# PLACING A GROUP
# The group is packed into one run of free sites, at the legal spot nearest to the point, in the row's
# orientation. It is fixed there, because no wire holds a group to its point, and incremental global
# placement would carry it off.
set centres {}
set spares {}

proc fence_at {x y} {
  foreach fence $::fences {
    lassign [lindex $fence 1] left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return $fence
    }
  }
  return ""
}

proc place_group {x y} {
  global levels row_height site_width group_width site_runs occupied fences
  set fence [fence_at $x $y]
  set best ""
  set best_cost inf
  set by_distance [lmap level $levels { list [expr {abs($level + $row_height / 2.0 - $y)}] $level }]
  foreach item [lsort -real -index 0 $by_distance] {
    lassign $item dy level
    if {$dy >= $best_cost} break
    set runs [subtract [dict get $site_runs $level] [expr {[dict exists $occupied $level] ? [dict get $occupied $level] : {}}]]
    if {$fence ne ""} {
      lassign [lindex $fence 1] left bottom right top
      if {$level < $bottom || $level + $row_height > $top} continue
      set runs [clip $runs $left $right]
    } else {
      foreach other $fences {
        lassign [lindex $other 1] left bottom right top
        if {$level < $top && $level + $row_height > $bottom} {
          set runs [subtract $runs [list [list $left $right]]]
        }
      }
    }
    foreach run $runs {
      lassign $run low high orient origin
      set first [expr {$origin + int(ceil(double($low - $origin) / $site_width)) * $site_width}]
      set last [expr {$origin + int(floor(double($high - $group_width - $origin) / $site_width)) * $site_width}]
      if {$last < $first} continue
      set start [expr {$origin + round(($x - $group_width / 2.0 - $origin) / $site_width) * $site_width}]
      set start [expr {min(max($start, $first), $last)}]
      set cost [expr {hypot($start + $group_width / 2.0 - $x, $dy)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $level $start $orient]
      }
    }
  }
  if {$best eq ""} {
    error [format "spares: no room for a group near %.3f %.3f" [microns $x] [microns $y]]
  }
  lassign $best level start orient
  create_group [llength $::centres] $level $start $orient [expr {$fence eq "" ? "" : [lindex $fence 0]}]
  dict lappend occupied $level [list $start [expr {$start + $group_width}]]
  lappend ::centres [list [expr {$start + $group_width / 2.0}] [expr {$level + $row_height / 2.0}]]
}

proc create_group {group y x orient region} {
  set prefix spare_$group
  set ties [dict create \
    low [odb::dbNet_create [block] ${prefix}_low] \
    high [odb::dbNet_create [block] ${prefix}_high]]
  set counts {}
  foreach {kind name level} $::spare_cells {
    set master [[ord::get_db] findMaster $name]
    set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$number + 1}]
    set inst [odb::dbInst_create [block] $master ${prefix}_$kind$number]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$region ne ""} {
      $region addInst $inst
    }
    switch -- $kind {
      tielo { [$inst findITerm L] connect [dict get $ties low] }
      tiehi { [$inst findITerm H] connect [dict get $ties high] }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
          if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect [[[block] findBTerm clk] getNet]
          } else {
            $iterm connect [dict get $ties $level]
          }
        }
      }
    }
    # Pins are connected first, since dont_touch also locks them. The flop stays free, because a flop
    # under dont_touch stops the clock tree builder.
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    lappend ::spares $inst
    incr x [$master getWidth]
  }
}

# REACH
# The largest distance from a site of one run to the nearest centre, with that site's centre. Along a
# row the squared distance to each centre is a parabola in x; the farthest site stands beside a break
# of their lower envelope or at an end of the run.
proc run_worst {y low high origin} {
  global site_width centres
  set first [expr {int(ceil(double($low - $origin) / $site_width))}]
  set last [expr {int(floor(double($high - $origin) / $site_width)) - 1}]
  if {$last < $first} {
    return {0 0 0}
  }
  set parabolas [lsort -real -index 0 [lsort -real -index 1 [lmap centre $centres {
    list [lindex $centre 0] [expr {([lindex $centre 1] - $y) ** 2}]
  }]]]
  set hull {}
  set breaks {}
  foreach parabola $parabolas {
    lassign $parabola cx cc
    if {[llength $hull] && [lindex $hull end 0] == $cx} continue
    while {[llength $breaks]} {
      lassign [lindex $hull end] hx hc
      if {(($cc + $cx * $cx) - ($hc + $hx * $hx)) / (2.0 * ($cx - $hx)) > [lindex $breaks end]} break
      set hull [lrange $hull 0 end-1]
      set breaks [lrange $breaks 0 end-1]
    }
    if {[llength $hull]} {
      lassign [lindex $hull end] hx hc
      lappend breaks [expr {(($cc + $cx * $cx) - ($hc + $hx * $hx)) / (2.0 * ($cx - $hx))}]
    }
    lappend hull [list $cx $cc]
  }
  set candidates [list $first $last]
  foreach meet $breaks {
    set index [expr {int(floor(($meet - $origin) / $site_width - 0.5))}]
    foreach candidate [list $index [expr {$index + 1}]] {
      if {$candidate >= $first && $candidate <= $last} {
        lappend candidates $candidate
      }
    }
  }
  set worst {-1 0 0}
  foreach index [lsort -integer -unique $candidates] {
    set x [expr {$origin + ($index + 0.5) * $site_width}]
    set nearest inf
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y]
    }
  }
  return $worst
}

proc worst_site {} {
  set worst {-1 0 0}
  dict for {level runs} $::site_runs {
    set y [expr {$level + $::row_height / 2.0}]
    foreach run $runs {
      lassign $run low high orient origin
      set found [run_worst $y $low $high $origin]
      if {[lindex $found 0] > [lindex $worst 0]} {
        set worst $found
      }
    }
  }
  return $worst
}

# GRID
# The group count follows from the share. Tiles are laid at pitches from that count over the free area
# up to the one at which the corners of a square tile would lie beyond reach of its centre, and the
# grid whose tiles with enough free rows come nearest to the count is taken.
proc grid_tiles {pitch} {
  global core levels row_height site_runs spare_tile_use
  set columns [expr {max(1, round([microns [$core dx]] / $pitch))}]
  set tiers [expr {max(1, round([microns [$core dy]] / $pitch))}]
  set width [expr {double([$core dx]) / $columns}]
  set height [expr {double([$core dy]) / $tiers}]
  set tiles {}
  for {set tier 0} {$tier < $tiers} {incr tier} {
    for {set column 0} {$column < $columns} {incr column} {
      set left [expr {[$core xMin] + $column * $width}]
      set bottom [expr {[$core yMin] + $tier * $height}]
      set free 0.0
      foreach y $levels {
        if {$y < $bottom || $y + $row_height > $bottom + $height} continue
        foreach run [clip [dict get $site_runs $y] $left [expr {$left + $width}]] {
          set free [expr {$free + double([lindex $run 1] - [lindex $run 0]) * $row_height}]
        }
      }
      if {$free >= $spare_tile_use * $width * $height} {
        lappend tiles [list [expr {$left + $width / 2}] [expr {$bottom + $height / 2}]]
      }
    }
  }
  return [list $width $height $tiles]
}

set cells_before 0
foreach inst [[block] getInsts] {
  if {[is_standard_cell $inst]} {
    incr cells_before
  }
}
set group_size [expr {[llength $spare_cells] / 3}]
set wanted [expr {max(1, round($cells_before * $spare_share / $group_size))}]
set core [[block] getCoreArea]
set largest_pitch [expr {$spare_reach * sqrt(2.0)}]
set best_miss inf
for {set pitch [expr {min(sqrt($free_area / $wanted), $largest_pitch)}]} {$pitch <= $largest_pitch} {set pitch [expr {$pitch * 1.02}]} {
  set grid [grid_tiles $pitch]
  set miss [expr {abs([llength [lindex $grid 2]] - $wanted)}]
  if {$miss < $best_miss} {
    set best_miss $miss
    lassign $grid tile_width tile_height tiles
  }
}
puts [format "Spares: %d cells, %.0f um2 of free rows, %d groups wanted, %d tiles of %.3f x %.3f um" \
  $cells_before $free_area $wanted [llength $tiles] [microns $tile_width] [microns $tile_height]]

foreach tile $tiles {
  place_group {*}$tile
}
set grid_groups [llength $centres]

# COVERAGE
# Sites still beyond reach (beside macros, in corners of the core) each get a group of their own,
# placed at the farthest one, until none is left.
set worst [worst_site]
while {[lindex $worst 0] > [dbu $spare_reach]} {
  if {[llength $centres] >= 2 * $grid_groups} {
    error [format "spares: a site at %.3f %.3f is %.2f um from the nearest group" \
      [microns [lindex $worst 1]] [microns [lindex $worst 2]] [microns [lindex $worst 0]]]
  }
  place_group [lindex $worst 1] [lindex $worst 2]
  set worst [worst_site]
}

global_connect

# REPORT
set cells_after 0
foreach inst [[block] getInsts] {
  if {[is_standard_cell $inst]} {
    incr cells_after
  }
}
set share [expr {100.0 * [llength $spares] / $cells_after}]
set summary [format "%d spare cells in %d groups (%d on the grid, %d added for reach), %.2f%% of %d placed cells, grid pitch %.3f x %.3f um, worst site distance %.2f um (reach %.1f um)" \
  [llength $spares] [llength $centres] $grid_groups [expr {[llength $centres] - $grid_groups}] $share $cells_after \
  [microns $tile_width] [microns $tile_height] [microns [lindex $worst 0]] $spare_reach]

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/spares.txt w]
puts $report "name\tmaster\tx_um\ty_um"
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $report [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
puts $report $summary
close $report
puts "Spares: $summary"

save_stage spares
