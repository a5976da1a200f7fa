# OUTLINE
# The die is the core, 0.216k um wide and 0.27k um tall, so that both edges fall on the site and row grid.
# k is fixed from the standard-cell area A of the first synthesis and the 2,869 um2 of the eight macros
# at 52% utilization: k = sqrt((A + 2869) / (0.52 * 0.216 * 0.27)), rounded up.
# A = 6,147 um2 gives k = sqrt(9016 / 0.0303264) = 545.2, so k = 546 (117.936 x 147.420 um).
set outline_k 546
# Rows left out along the north and south edges, so that no cell shape reaches past the outline.
set core_edge_rows 1

# MACROS
set macro_halo 2.0
set macro_channel 14.0
# Macro corners go on a grid that both the rows (0.27 um) and the M4 tracks of the pins (0.048 um) step on.
set macro_grid 2.16
# Stacked macros stand one grid step apart. Abutting, the wire into a pin at a macro's bottom edge
# broke M4 spacing to the obstruction of the macro below.
set macro_gap 2.16

# PINS
set west_pin_layers {M4 M6}
set east_pin_layer M4
set north_pin_layer M5
set pin_edge_margin 0.1

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
# The SoC takes one third of the M7 tracks over the whole outline for its own bus: 616 tracks, eight
# full-height stripes of 77 on the specification's outline.
set m7_reserved_stripes 8
set m7_reserved_tracks 616

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap_width 0.544
# At a pitch of 20 um the top 18 um of the die had no VDD strap on M8, and the SRAM in the
# north-west corner dropped 4.2% at SS. At 10 um both rails reach within 9 um of every edge.
set m8_strap {-width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0}
set m9_strap {-width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0}

# PLACEMENT
set place_density 0.62
# The placed share of the core (fill left out) that the floorplan check allows.
set placed_utilization_max 0.70
set symbol_fifo_pattern {u_output*}
# The symbol FIFO's strip against the east edge, as a multiple of the width its registers need.
set symbol_fifo_spread 2.0
set update_pattern {u_update*}
# Room for the update stage's logic beside its registers, as a multiple of their area.
set update_spread 3.0
# The update's region is a square in the middle of the field, or a band across the field's width.
set update_full_width 0
# The registers of lane k, and whether global placement gathers each lane into a column.
set lanes 8
set gather_lanes 1
set lane_pattern {g_lane\\\[LANE\\\].u_lane.*}

# SCAN
set scan_chains 8
# Height of the bands in which the leaves of a chain are ordered once the tree is built.
set leaf_band 5.4
set fabric_chain 7
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# SYNCHRONIZERS
# Before the tree, each synchronizer's second stage is placed beside its first, and the stages' centres
# must then lie within this distance (x + y, um).
set sync_pairs_together 1
set sync_pair_distance 3.0
# Right after the tree builder, the second stage of a pair that the builder split moves onto its first
# stage's leaf, before the chains are stitched leaf by leaf.
set sync_pairs_joined 1

# CLOCK TREE
# Setup is repaired at SS, hold at SS and FF.
set timing_corners {ss ff}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# Clock wires are estimated on M5 (19 ohm/um), not at the platform's blend of 51 ohm/um.
set clock_wire_layer M5
# Leaves of 64 pins reached 78.5 ps of clock slew at TT against the limit of 60 ps.
set clock_leaf_size 24
# Each SRAM's clock gate is fed from the tree three levels above the buffers that drive the
# registers, and drives a strong buffer at the SRAM's pin, so that the SRAM is clocked before the flops
# that write it (plan, Clock tree). Both stand at the pin, so that the tree drives the long wire.
set sram_gate_levels 4
set sram_clock_buffer BUFx16f_ASAP7_75t_L
# A branch whose latest register lies more than this after the register mean at SS, on the tree's
# estimated wires, is fed one tree level higher. One level is worth about 20 to 45 ps there, and the
# extracted wires put the gated branches about 10 ps later than the estimate.
set late_branch_bar 20
set late_branch_rounds 2
set late_branch_min_depth 3
# A tree buffer weaker than this that drives at least branch_buffer_heads tree buffers takes this
# size behind the late branches; empty leaves the tree builder's sizes (release 3.0's layout).
set branch_buffer ""
set branch_buffer_heads 3
# The symbol stream's output gate is clocked one buffer later where its enable from sym_ready holds
# less than this setup slack (ps) at SS behind the tree. Release 3.2's layout read +21.8 ps there and
# +24.6 ps at sign-off without it (run timing-32c), under the 800 ps grade's goal of +25 ps.
set port_gate {u_output.u_output_gate.u_cell}
set port_gate_bar 35
set port_gate_buffer BUFx4_ASAP7_75t_L
# HOLD MARGINS
# Hold slack that repair keeps in hand on top of the 8 ps uncertainty, by class of end: scan inputs,
# SRAM inputs and the other ends. Each is the 99th percentile of how far the flow's slack after the
# tree's repair lay above sign-off's at FF, over the ends within 30 ps of zero (run hold-1: 4.7, 4.5
# and 7.2 ps; the largest 9.3, 8.5 and 9.8 ps). The routed ECO repairs the few that still miss on
# extracted wires. A flat 12 ps before took 9,172 hold buffers.
set hold_margins {scan 5 sram 5 other 8}
set setup_margin 10

# GLOBAL ROUTE
set routing_adjustment 0.25
# Detailed routing starts only from a global route with no overflow and at most this much negative slack at SS.
set route_gate_wns -20

# FILL
# Plain fillers only: they carry nothing but the rails, so they can go in after detailed routing.
set filler_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ECO
# With hold no longer repaired on global routes, the routed ECO sets the final hold margin. At 5 ps
# the Gram and matched-filter port inputs ended at +5.5 ps in the flow and +1.9 ps at sign-off (FF,
# signoff-19), so 9 ps keeps about 5 ps at sign-off for a top whose flat timing reads the block
# a little worse than the block alone.
#
# Setup is repaired where the extracted slack at SS is under the ECO's setup margin, the 800 ps
# grade's goal of +25 ps and 5 ps more. Repaired only where it failed, the routed layout of release
# 3.2 passed the ECO untouched and read +22.0 ps at sign-off (run timing-32a).
set eco_setup_margin 30
set eco_hold_margin 9
# Port budgets count from the register nearest the mean clock arrival, chosen when the constraints
# are read. Read before the extracted wires, that register arrived 7 ps before sign-off's and the ECO
# saw the symbol stream's ready paths 8 ps better than sign-off (run timing-32b), so the ECO reads the
# constraints again once the wires are loaded.
set eco_budgets_extracted 1

# GRADE
# Release 3.0's layout is implemented at the 1.25 GHz grade.
set flow_grade 1g25

# PART
# A derivative's settings file, named by the make variable PART, overrides the values above.
if {[info exists ::env(PART_SETTINGS)] && $::env(PART_SETTINGS) ne ""} {
  source $::env(PART_SETTINGS)
}

# MODES
# The layout is timed at its grade, whose period file comes first.
set mode_constraints [list \
  func [list constraints/grade_$flow_grade.sdc constraints/func_scan_off.sdc constraints/func.sdc] \
  shift [list constraints/grade_$flow_grade.sdc constraints/shift.sdc]]
