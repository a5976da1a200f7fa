# OUTLINE
# The die is the core, 0.216k um wide and 0.27k um tall, so that both edges fall on the site and row grid.
# k is fixed from the standard-cell area A of the first synthesis and the 2,869 um2 of the eight macros
# at 52% utilization: k = sqrt((A + 2869) / (0.52 * 0.216 * 0.27)), rounded up.
# A = 6,147 um2 gives k = sqrt(9016 / 0.0303264) = 545.2, so k = 546 (117.936 x 147.420 um).
set outline_k 546

# MACROS
set macro_halo 2.0
set macro_channel 14.0
# Macro corners go on a grid that both the rows (0.27 um) and the M4 tracks of the pins (0.048 um) step on.
set macro_grid 2.16

# PINS
set west_pin_layers {M4 M6}
set east_pin_layer M4
set north_pin_layer M5
set pin_edge_margin 0.1

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
# The SoC takes one third of the M7 tracks over the whole outline for its own bus.
set m7_reserved_stripes 8
set m7_reserved_share [expr {1.0 / 3.0}]

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap_width 0.544
set m8_strap {-width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0}
set m9_strap {-width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0}

# PLACEMENT
set place_density 0.62
set symbol_fifo_pattern {u_output*}
set update_pattern {u_update*}
# Room for the update stage's logic beside its registers, as a multiple of their area.
set update_spread 3.0

# SCAN
set scan_chains 8
set fabric_chain 7
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
