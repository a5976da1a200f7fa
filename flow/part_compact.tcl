# THE COMPACT DERIVATIVE
# Settings of the derivative izumo_mdet_compact, read after flow/settings.tcl when make is given
# PART=compact. The RTL and function are release 3.0's; the layout is implemented at the
# specification's grade in an outline at least 12% under the specification's (plan, section
# "Release 3.1: the compact derivative at the specification's grade"). Make reads the first three
# values with sed: keep each on one line as 'set NAME VALUE'.
set cell_name izumo_mdet_compact
set flow_grade 1g0625

# OUTLINE
# The plan's grid rule with the largest k under the 15,300 um2 goal: k = 512, 110.592 x 138.240 um,
# 15,288 um2, 12.1% under the specification's 17,386 um2.
set outline_k 512

# M7 RESERVATION
# The carrier-aggregation bus does not shrink with the block: release 3.0's 616 tracks stay, eight
# stripes of 77 (35.6% of the new width), not a third of it (568).
set m7_reserved_stripes 8
set m7_reserved_tracks 616

# PLACEMENT
# The square update region (49.2 um, its registers' area three times over) and the symbol FIFO's strip
# are kept. A region of twice its registers' area (trial compact-t2) more than doubled the global
# route's congested edges round the update and left a lane's product 35 ps short at placement, and a
# band across the field (compact-t3) put 2,062 edges over capacity. The strip stays at its 5 um floor.
#
# The placed share that the floorplan check allows: the layout of trial compact-t1 ends at 70.1% with
# free tracks on every global-route edge and no routing violation, and two points more are left for
# repair in a later ECO.
set placed_utilization_max 0.72

# SYNCHRONIZERS
# As in release 3.0's layout, each second stage is placed beside its first before the tree, and joins
# its first stage's leaf right after it. Placed as they fell, five pairs stood 3.2 to 4.2 um apart
# (run own-35).
set sync_pairs_together 1
set sync_pairs_joined 1

# CLOCK TREE
# Behind the late branches, a tree buffer that drives three or more tree buffers is at least a BUFx8.
# The tree builder left a BUFx4 over six buffers (47 ps at SS), and the port registers below it stood
# 40 ps after the register mean: 40.3 ps of port skew in shift at sign-off against the 40 ps goal
# (trial compact-j1). With a BUFx8 there, sign-off read 26.4 ps in func and 27.9 ps in shift (trial
# compact-j3).
set branch_buffer BUFx8_ASAP7_75t_L

# ECO
# Port budgets are read again once the wires are extracted, so that the ECO times the ports from the
# same register as sign-off. Setup is repaired below 10 ps: the derivative signs off at 941 ps with
# no margin goal, and 10 ps covers the 8 ps by which the ECO's port paths read better than sign-off's
# before that correction (run timing-32b), in case the correction leaves part of it.
set eco_setup_margin 10
set eco_budgets_extracted 1
