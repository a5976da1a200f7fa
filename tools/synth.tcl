lassign $argv out_dir top file_list
file mkdir $out_dir

set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE)

# SOURCES
set handle [open $file_list]
set files [split [string trim [read $handle]] "\n"]
close $handle
read_rtl -top $top {*}$files

# REGISTERS
# Every register of the RTL keeps a flip-flop of its own name and polarity, so that the equivalence
# check and the sign-off register compare pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/flow.sdc

# PLACEMENT MARGIN
# At 800 ps, synthesis judged the lane products and the reduction met where placement found them 64
# to 97 ps short, having built narrow carry networks for them. The core clock is therefore built
# against the constraints' setup uncertainty plus a placement margin of 80 ps, near the middle of those
# misses, which left every loop stage 35 ps or more at placement for 0.4% more cell area.
set placement_margin 80
set handle [open constraints/func.sdc]
if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} [read $handle] -> setup_uncertainty]} {
  error "no setup uncertainty in constraints/func.sdc"
}
close $handle
set_clock_uncertainty -setup [expr {$setup_uncertainty + $placement_margin}] [get_clocks clk]

# CLOCK GATES
# An instantiated gate whose enable is constant would be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# BUILD
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 -format end > $out_dir/paths.txt
report_checks > $out_dir/worst_path.txt
write_netlist $out_dir/$top.v
