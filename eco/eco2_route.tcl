source flow/common.tcl

# SCRATCH SESSION
# The router redraws neighbours of the nets that it routes, and the clock trunks with them. Here every
# net that the ECO did not touch becomes a special net, its wires special shapes, so the router sees
# them only as obstacles. The touched nets are routed, and their wires go back into the ECO's DEF.
read_kit
read_def $flow_dir/eco2_trimmed.def

set eco_nets [dict create]
set file [open $flow_dir/reports/eco2_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set eco_nets $name 1
}
close $file

set held 0
set shapes 0
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      error "net [$net getName] has no wires and was not touched"
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO 2 routing: $held nets held with $shapes shapes, [dict size $eco_nets] nets to route"

# ROUTES
# Below M6, so the SoC's M7 tracks and the clock trunks are not crossed.
set eco_layers M2-M5
set_routing_layers -signal $eco_layers -clock $eco_layers
global_route -guide_file $flow_dir/eco2.guide -verbose
detailed_route -output_drc $flow_dir/reports/eco2_route.drc.rpt -verbose 1
write_def $flow_dir/eco2_routed.def
