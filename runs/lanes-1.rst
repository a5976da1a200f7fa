Run lanes-1: keeping each lane's registers together round the update
====================================================================

Before (release 1.0 layout, ``make risks`` on its final database at SS): lanes 5 to 7 lie
compact south of the update, while lanes 0 to 4 have their banks south or east of the
update and their product registers north of it.

====  =========  ==================  ===============  ============  ==================
lane  registers  box of registers    wire of their    bypass slack  longest bypass
                                     nets                           wire
====  =========  ==================  ===============  ============  ==================
0     399        68.4 x 136.1 um     6,014.8 um       +223.5 ps     63.8 um
1     399        87.4 x 106.1 um     6,764.9 um       +277.4 ps     84.4 um
2     399        86.5 x 133.4 um     8,059.4 um       +281.8 ps     84.4 um
3     399        86.0 x 114.8 um     7,345.2 um       +317.7 ps     97.8 um
4     399        88.4 x 93.4 um      6,141.9 um       +288.9 ps     88.4 um
5     399        61.1 x 74.2 um      8,052.0 um       +278.5 ps     63.8 um
6     399        53.7 x 93.2 um      7,277.7 um       +291.6 ps     63.8 um
7     399        52.9 x 96.7 um      6,904.2 um       +233.7 ps     63.8 um
====  =========  ==================  ===============  ============  ==================

The loop's worst stage was +31.0 ps (M1, operand to product), then +36.1 ps (S1) and
+47.4 ps (R). The box spans the transport registers too, which the placer put in the
channel beside the Gram read registers.

Attempt 1: a guide region for each lane's registers (``g_lane[k].u_lane.*``, 399 cells:
the bank, operand, transport, product and valid registers and the lane's clock gates),
found by name. Eight columns of a quarter of the field's width (15.9 um), lanes 0 to 3
north of the update and 4 to 7 south of it, each as tall as three times the lane's
register area (about 22 um), against the update's edge. Placement met timing (+34 ps
before the tree at the worst, as before), and the tree +25.0 ps. At global route the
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

Result: no lane guide is in release 1.1. A guide that works with a placer whose regions
are closed must hold each lane's logic as well, which flat synthesis leaves unnamed, and
the clock tree and repair buffers of the lane, which no region may hold, need rows beside
it. A third attempt, with the lanes' logic found by its fan-in to each lane's registers
and gaps between the columns for the tree, was not made in this release. The lanes'
figures after release 1.1 are in ``runs/release-1.1.rst``.
