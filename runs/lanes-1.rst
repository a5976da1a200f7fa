Run lanes-1: keeping each lane's registers together round the update
====================================================================

Before (release 1.0 layout, ``make risks`` on its final database at SS): lanes 5 to 7 lie
compact south of the update, while lanes 0 to 4 have their banks south or east of the
update and their product registers north of it. The figures below are from the lanes
section of ``make risks`` as it now stands: the centres of each lane's bank, operand,
product and transport registers, the widest distance between two of those centres, the
routed wire of every signal net on the lane's registers, and the bypass slack from the
update's N register into the lane's operand register.

Attempt 1: a guide region for each lane's registers (``g_lane[k].u_lane.*``, 399 cells:
the bank, operand, transport, product and valid registers and the lane's clock gates),
found by name. Eight columns of a quarter of the field's width (15.9 um), lanes 0 to 3
north of the update and 4 to 7 south of it, each as tall as three times the lane's
register area (about 22 um), against the update's edge. Placement ended at -77.2 ps on
one path (sequencer to update; +14.0 ps in release 1.0), and repair behind the tree
reached +7.6 to +27.6 ps with the three SRAM clock variants tried on this placement
(plan, section Clock tree). At global route the
router reported congestion on 3,586 gcell edges (107 in release 1.0), 2,267 of them in
the band of lanes 4 to 7, and the lanes' own paths missed by up to 359 ps before repair
(product to product in lane 1, operand to product in lanes 1 and 6, the bypass into the
banks of lanes 1 to 3), against +24.8 ps in release 1.0. The router's placer closes a
guide region to every cell that is not in it: the lanes' multipliers and adders, which
have no name after flat synthesis, had to stand outside their own registers' columns.
Stopped at global route; not routed.

Attempt 2: the same columns run from the update to the north and south core edges
(6.7 times each lane's register area). Global placement stopped: the cells outside the
regions needed 4,446 um2 and the rows left to them 4,067 um2 (excerpt in
``tools/logs/lanes-2.txt``).

Attempt 3 (kept): no region. After the first global placement, each lane's cells are
gathered into its column and placement goes on incrementally from there
(``flow/lanes.tcl``, called from the global placement stage). A lane's cells are its 399
registers, by name, and the logic that only they read, found by query: a cell whose
outputs reach, through logic, only registers of lane k belongs to lane k (about 2,150
cells a lane; at synthesis 116 um2 of registers and 204 um2 of logic each). The four
lanes whose cells lie furthest north go into the columns north of the update, the others
south, each band in the order of the lanes' centres from west to east; inside its column
a lane keeps its arrangement, scaled down. Placement met timing with +48.6 ps before the
tree (+14.0 ps in release 1.0), the global route +23.0 ps before and after its repair
with 31 gcell edges in the congestion report, and the layout was signed off (run
signoff-11).

======  ========================  ========================  ====================  ==================
lane    widest distance           wire of the lane's        bypass slack          longest bypass
        between group             register nets                                   wire
        centres
======  ========================  ========================  ====================  ==================
        1.0 / 1.1                 1.0 / 1.1                 1.0 / 1.1             1.0 / 1.1
0       172.8 / 117.4 um          6,014.8 / 8,921.9 um      +223.5 / +261.2 ps    63.8 / 143.6 um
1       141.8 / 73.1 um           6,764.9 / 8,934.8 um      +277.4 / +234.5 ps    84.4 / 143.6 um
2       171.3 / 59.8 um           8,059.4 / 8,049.0 um      +281.8 / +346.9 ps    84.4 / 107.7 um
3       96.9 / 40.5 um            7,345.2 / 7,012.4 um      +317.7 / +242.4 ps    97.8 / 72.9 um
4       106.0 / 51.6 um           6,141.9 / 5,638.9 um      +288.9 / +248.9 ps    88.4 / 72.9 um
5       68.9 / 59.3 um            8,052.0 / 7,150.7 um      +278.5 / +334.0 ps    63.8 / 154.6 um
6       85.4 / 53.2 um            7,277.7 / 6,720.6 um      +291.6 / +333.2 ps    63.8 / 154.6 um
7       85.2 / 53.0 um            6,904.2 / 6,889.6 um      +233.7 / +345.3 ps    63.8 / 154.6 um
======  ========================  ========================  ====================  ==================

The loop's worst stage is +30.1 ps (M1, operand to product), then +36.4 ps (M2) and
+36.8 ps (S1), against +31.0, +36.1 (S1) and +47.4 ps (R) in release 1.0. The worst
bypass slack rose from +223.5 to +234.5 ps.

Reading: every lane's groups came closer; in lanes 2 to 7 bank, operand and products now
lie within about 25 um, and the widest distance is set by the transport registers, which
stay near the Gram read registers in the channel. Lanes 0 and 1 still have their banks
apart from their products (widest distances 117.4 and 73.1 um) after the incremental
placement. Every bank is also written from the initial guess's staging
registers and the sequencer's controls (fan-in query); whether that pull moves these two
banks was not measured. The wire of lanes 0 and 1 rose by about 2,200 to 2,900 um and
that of lanes 3 to 6 fell; the bypass nets now reach lanes on both sides of the update,
so the longest bypass wire rose to 154.6 um, with all bypass slack above +234 ps.

A variant of attempt 3 gathered the lanes twice, each time followed by incremental
placement (layout built to detailed routing after release 1.1, not kept): lane 0's bank
stayed at y = 31 um and its widest distance fell only to 111.3 um, lane 1's to 58.7 um,
lanes 2 to 7 ended within 36 to 56 um, and the routed setup slack fell from +30.1 to
+26.9 ps on the router's extraction. Gathering again does not hold lane 0 together, so
the variant was dropped.

Result: lanes gathered by query and incremental placement in release 1.1 (attempt 3);
no guide region. Lanes 0 and 1 stay listed as split.
