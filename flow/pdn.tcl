source flow/common.tcl

open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAP PLACES
# M7 straps, and so every via stack up to the M8 and M9 mesh, stand in the middle of the tracks that
# the SoC leaves to this block, once per reserved stripe.
set m7 [[ord::get_db_tech] findLayer M7]
set stripes {}
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend stripes [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set stripes [lsort -real -index 0 $stripes]
if {[llength $stripes] < 2} {
  error "M7 reservation: found [llength $stripes] stripes"
}
set period [expr {[lindex $stripes 1 0] - [lindex $stripes 0 0]}]
set free_left [lindex $stripes 0 1]
set free_right [expr {[lindex $stripes 0 0] + $period}]
set m7_spacing 0.5
set pair [expr {2 * $m7_strap_width + $m7_spacing}]
set m7_offset [expr {($free_left + $free_right - $pair) / 2}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_spacing -pitch $period -offset $m7_offset
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins run horizontally on M4, so only the M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# BOTH RAILS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
