# SYNCHRONIZER PAIRS
# Each level that the sign-off configuration lists as crossing through a two-flop synchronizer is
# followed to the registers that it reaches on another clock, or on any clock from a port. These are
# first stages, and each must feed exactly one register on its own clock, the second stage. Scan
# inputs are left out, because the chains join registers that merely lie side by side.

proc read_sync_levels {path} {
  set levels {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      lappend levels [string trim $line]
    }
  }
  close $file
  if {![llength $levels]} {
    error "synchronizers: no level in $path"
  }
  return $levels
}

proc register_clocks {} {
  set clock_of [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict set clock_of [get_full_name $cell] [get_full_name $clock]
    }
  }
  return $clock_of
}

# Registers and other ends that the given pins reach through logic, scan inputs left out.
proc data_loads {pins clock_of} {
  set registers {}
  set others {}
  foreach end [get_fanout -from $pins -endpoints_only -flat] {
    set cells [get_cells -quiet -of_objects $end]
    if {![llength $cells]} {
      lappend others [get_full_name $end]
      continue
    }
    if {[get_property $end lib_pin_name] eq "SI"} continue
    set name [get_full_name $cells]
    if {[dict exists $clock_of $name]} {
      lappend registers [list $name $end]
    } else {
      lappend others [get_full_name $end]
    }
  }
  return [list $registers $others]
}

# One entry a synchronizer: first stage, second stage, capture clock, level, and the second stage's
# data pin.
proc sync_pairs {levels} {
  set clock_of [register_clocks]
  set first_stages [dict create]
  foreach level $levels {
    set port [get_ports -quiet $level]
    if {[llength $port]} {
      set sources [list [list $port ""]]
    } else {
      # A register keeps its RTL name, followed by its bit and the kind of flop ($_DFF_P_).
      set sources {}
      dict for {name clock} $clock_of {
        if {[regsub {(\[[0-9]+\])*(\$.*)?$} $name ""] eq $level} {
          lappend sources [list [get_pins -of_objects [get_cells $name] -filter "direction == output"] $clock]
        }
      }
    }
    if {![llength $sources]} {
      error "synchronizers: no register or port holds $level"
    }
    foreach source $sources {
      lassign $source pins source_clock
      set found 0
      foreach load [lindex [data_loads $pins $clock_of] 0] {
        lassign $load name end
        if {[dict get $clock_of $name] eq $source_clock} continue
        dict set first_stages $name $level
        incr found
      }
      if {!$found} {
        error "synchronizers: [get_full_name [lindex $pins 0]] of $level reaches no register on another clock"
      }
    }
  }

  set pairs {}
  dict for {first level} $first_stages {
    set clock [dict get $clock_of $first]
    lassign [data_loads [get_pins -of_objects [get_cells $first] -filter "direction == output"] $clock_of] \
      registers others
    if {[llength $registers] != 1 || [llength $others]
        || [dict get $clock_of [lindex $registers 0 0]] ne $clock} {
      error "synchronizers: first stage $first of $level feeds [llength $registers] registers\
        and [llength $others] other ends, not one register on $clock"
    }
    lassign [lindex $registers 0] second end
    lappend pairs [list $first $second $clock $level $end]
  }
  return $pairs
}

# The cells on the worst path from a first stage to its second stage's data pin, in order.
proc sync_path_cells {first end} {
  set path [lindex [find_timing_paths -from [get_cells $first] -to $end -path_delay max] 0]
  if {$path eq ""} {
    error "synchronizers: no timed path from $first to [get_full_name $end]"
  }
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {![llength $cell]} continue
    set name [get_full_name $cell]
    if {$name ne $first && $name ne [get_full_name [get_cells -of_objects $end]] && $name ni $cells} {
      lappend cells $name
    }
  }
  return [list $path $cells]
}

proc centre {name} {
  set box [[[block] findInst $name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centre_distance {a b} {
  lassign [centre $a] x1 y1
  lassign [centre $b] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
