source flow/common.tcl
source flow/report_timing.tcl

# ECO DATABASE
# Written under the name that the flow's final stage reads, so that stage, the GDS and the views follow
# as for a release.
read_kit
read_def $flow_dir/eco2_route.def

# SUPPLY PINS LAST
# Read from DEF, the supply terminals come first, where release 2.0's database has them after the
# signal ports, and the abstract lists its pins in the database's order. They are made again last.
foreach name {VDD VSS} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  set sig_type [$bterm getSigType]
  set io_type [$bterm getIoType]
  set special [$bterm isSpecial]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {
      list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $sig_type
  $bterm setIoType $io_type
  if {$special} {
    $bterm setSpecial
  }
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

check_placement -verbose
save_stage eco_shift
