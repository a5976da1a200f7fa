source flow/common.tcl

# The constraints are read here in a session of their own, so that the log shows every object
# that they name and the design lacks.
open_stage place

set faults {}

# CONSTRAINED ENDPOINTS
# rst_n is the only input without an input delay: it is asynchronous and bounded by set_max_delay.
# The first stage of the core reset synchronizer is the only register it reaches, and the only
# endpoint that the timer may list as unconstrained for that reason.
set asynchronous_inputs {rst_n}
set asynchronous_endpoints {u_reset_sync.stages[0]$_DFF_P_/D}
file mkdir $flow_dir/reports
check_setup -verbose > $flow_dir/reports/ci_check_setup.txt
set handle [open $flow_dir/reports/ci_check_setup.txt]
set warning ""
foreach line [split [read $handle] "\n"] {
  set item [string trim $line]
  if {[string match "Warning:*" $line]} {
    set warning $line
    if {![string match "*missing set_input_delay*" $line] && ![string match "*unconstrained endpoint*" $line]} {
      lappend faults "check_setup: $line"
    }
  } elseif {[string match "*missing set_input_delay*" $warning] && $item ne ""} {
    if {$item ni $asynchronous_inputs} {
      lappend faults "check_setup: input $item has no input delay"
    }
  } elseif {[string match "*unconstrained endpoint*" $warning] && $item ne ""} {
    if {$item ni $asynchronous_endpoints} {
      lappend faults "check_setup: endpoint $item is unconstrained"
    }
  }
}
close $handle

# MACROS
set core [[block] getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set placed_macros [macros]
foreach inst $placed_macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $placed_macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $placed_macros]} {incr j} {
    set a [[lindex $placed_macros $i] getBBox]
    set b [[lindex $placed_macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [[lindex $placed_macros $i] getName] and [[lindex $placed_macros $j] getName] overlap"
    }
  }
}
if {[catch {check_placement} message]} {
  lappend faults "check_placement: $message"
}

# SUPPLY PINS
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "check_power_grid $net: $message"
  }
}

foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] faults"
}
puts "CI checks passed"
