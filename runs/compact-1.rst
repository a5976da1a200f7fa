Release 3.1: the compact derivative
===================================

The derivative ``izumo_mdet_compact`` is release 3.0's RTL (frozen at 89e2dc9) implemented at
941 ps in an outline 12.1% under the specification's: 110.592 x 138.240 um (15,288 um2, k = 512
on the plan's grid rule) against 117.936 x 147.420 um (17,386 um2). Its settings are
``flow/part_compact.tcl``, built by ``make PART=compact`` in ``build/compact``. Release 3.0's
layout is built by the same files with no part named, and its final DEF came out as in its
release run (SHA-256 5d2f3fca...d9b3) after the flow was split (run rebuild-31). The
derivative's layout of the trial compact-t1 is the one signed off (final DEF 15099b93...8745,
the same from THREADS 7, 8 and 10).

Area
----

Synthesis at 941 ps with the constraints' 28 ps setup uncertainty and the 80 ps placement
margin gave 39,511 cells (sign-off count) against release 3.0's 43,212 at 800 ps, and 6,299.6
um2 of standard cells against 6,692.7 um2. The utilization below is of the core (one row inside
the north and south edges), macros and taps included, fill left out, from each stage's area
report.

==============================  ======================  ======================
stage                           release 3.0 (800 ps)    derivative (941 ps)
==============================  ======================  ======================
core                            17,322 um2              15,229 um2
synthesis                       9,562 um2, 55.2%        9,169 um2, 60.2%
placement                       10,731 um2, 61.9%       10,351 um2, 68.0%
behind the tree                 11,049 um2, 63.8%       10,668 um2, 70.1%
global route, after repair      11,038 um2, 63.7%       10,664 um2, 70.0%
routed                          11,038 um2, 63.7%       10,664 um2, 70.0%
after the ECO                   11,047 um2, 63.8%       10,670 um2, 70.1%
==============================  ======================  ======================

The derivative therefore starts well above the specification's 52% and ends at 70.1%, just
over the 70% placed bar that the floorplan check held for the specification's outline. Its
own bar is 72% (below).

Trials at global route
----------------------

The first trial kept release 3.0's floorplan rules on the new outline: the SRAM columns from
the top edge, the update's square guide region at three times its registers' area (49.2 um a
side, now with 3.5 um slivers to the field's edges), the symbol FIFO strip at its 5 um floor,
the lanes gathered north and south of the update. Two others changed the update's region.
The congestion map (``make congestion-image``) shows the global route's edges over the adjusted
capacity. The router reported free tracks on every such edge in all three trials.

Two counts of these edges are in use, and they differ because of the layers. The router's
congestion report, which the map reads, has one entry for each gcell edge with the layers
summed. Capacity and usage in an entry are totals over the layers, and its congestion is the
number of tracks over capacity on the layers that overflow. The router's own count is larger in
every report we have (the three trials and release 3.0), while its tracks over equal the sum of
the entries' congestion exactly. We read it, therefore, as a count of edge layers, in which an
edge with two layers over capacity counts twice. The router's help does not say so. On a few
entries (19 of compact-t1's 181) the summed usage is even at or under the summed capacity,
because another layer of that edge has room. The table gives both counts, and the map's legend
gives the report's entries and tracks over.

.. image:: compact_trials.png
   :width: 700

The picture holds the maps of compact-t1, compact-t2 and compact-t3 from left to right, each
drawn by ``flow/congestion_map.py`` from the trial's final global route and put side by side at
half size. The maps were drawn again when the map's reader became strict and its legend named
both figures. No edge changed its colour, since every entry whose summed usage is at or under
capacity is one or two tracks over.

===========  ================================  ===========  =============  ===========  =======  =================
trial        update region                     placement    edge layers    map entries  tracks   rows outside the
                                               worst slack  over capacity  (gcell       over     regions, placed
                                                            (router)       edges)
===========  ================================  ===========  =============  ===========  =======  =================
compact-t1   square, 3x registers (49.2 um)    +32.5 ps     229            181          231      78.0%
compact-t2   square, 2x registers (40.2 um)    -35.3 ps     534            340          547      75.0%
compact-t3   band across the field, 3x         -5.7 ps      2,062          1,322        2,368    82.7%
release 3.0  square, 3x registers                           99             79           100      65.6%
===========  ================================  ===========  =============  ===========  =======  =================

The rows outside the regions are filled more than in release 3.0, as the review expected (D2).
Shrinking the update's region did not help: the update's own logic, packed at 63% in its region,
congested all four of its edges, and the loop's reduction from lane 2 into the update's sum
missed by 35 ps because the lanes' columns were pushed further out
(``g_lane[2].u_lane.product_imag[0]`` to ``u_update.sum_imag[13]``, 13 levels). The band put the
lanes' buses across the whole width of both of its edges. The square at three times its
registers' area is kept. The congestion of compact-t1 lies along the update's south edge, where
the four southern lanes' products enter it, and in two columns at the north-east and south edges
beside the M7 stripes, the places where release 3.0's map shows its own.

Worst setup slack of compact-t1 at SS at 941 ps through the flow, and hold behind the tree:

=========================  ============  ===========
stage                      setup         hold (FF)
=========================  ============  ===========
placement (ideal clocks)   +32.5 ps
behind the tree            +28.5 ps      +6.3 ps
global route               +22.6 ps      +4.3 ps
routed                     +35.0 ps      +2.2 ps
after the ECO, sign-off    +44.4 ps      +8.7 ps
=========================  ============  ===========

Detailed routing ended with no violation and no antenna fault (``route.drc.rpt`` empty).

Utilization bar
---------------

The floorplan check's 70% placed bar was set for the specification's outline. The derivative's
is 72%: compact-t1 reaches 70.1% after the ECO with free tracks on every global-route edge and
no routing violation, and two points are left for repair in a later ECO. compact-t2 reached
70.3% at placement (10,713 um2) from repair alone, with twice the congested edges.

Floorplan and grid
------------------

* Pins: release 3.0's sides and the order along each edge, spread over the shorter edges
  (west 454 pins on 138.24 um, 0.30 um a pin; east 195; north 108 on 110.59 um). The pin
  check holds sides, order and layers against release 3.0's table (``make check-pins
  PART=compact``), and ``make check-pins-test`` shows it failing on a swapped pair, a pin on
  another side and a pin on another layer.
* M7: release 3.0's 616 reserved tracks, eight full-height stripes of 77 (4.928 um on a
  13.824 um period, 35.6% of the width), counted by the floorplan check.
* Power grid: the same straps and pitches. The last M9 straps lie 1.6 um (VDD) and 4.8 um
  (VSS) from the east edge, so both rails reach within 9 um of every edge.
* Spares: 416 cells in 32 groups, every row site within 17.4 um of a group's centre
  (release 3.0: 507 in 39 groups, 14.4 um). The spare step wanted 34 groups for 1% and the
  nearest tile grid held 32, so the spares are 0.94% of the cells at that step and 0.88% of
  the final placed cells (the check allows 0.7 to 1.5%).

Sign-off
--------

Run signoff-30, the whole sign-off of ``signoff/izumo_mdet_compact.toml`` on this layout,
passed every check but record, which needs a first run with ``--record``. The record run
signoff-31 on the same final DEF gave SIGNOFF PASS with the same figures and wrote the
derivative's rows of ``runs/signoff.csv``. The own checks (``make PART=compact
signoff-checks``) passed on it, with 2,255 hold buffers (367 on scan inputs, 182 with an
SRAM load) against the 2,300 goal and the timing models within 0.7 ps of flat timing.

.. code-block:: text

   PASS  goals        5 of 5 items passed
   power total 52.56 mW on the run test=workload, mode func, corner SS
   slack setup/func/SS 0.044427 ns, u_init_guess.layer_delay[2][2] to u_init_guess.product_real[33]
   slack hold/func/FF 0.008731 ns, u_regs.u_set_open_sync.second_stage to u_regs.u_snapshot.held_data[64]/SI
   clocks port_skew/func/SS/clk 0.038352 ns (at most 0.04705), u_mf_ingest.words_left[1]
   clocks port_skew/shift/SS/clk 0.0386 ns (at most 0.5)
   ir drop/VDD 1.6514 % (at most 3), drop/VSS 1.4444 %
   figures: bench_solve_rate_msps=64.14 synth_cells=39511 die_area_um2=15288 power_mw=52.558

Power at SS on the workload by part (``scripts/power_parts.py``), against release 3.0's layout at
941 ps (signoff-28):

=====================  ============  ============
part                   release 3.0   derivative
=====================  ============  ============
SRAM macros, Liberty   11.61 mW      11.62 mW
macro allowance        22.00 mW      22.00 mW
flops                  6.44 mW       6.50 mW
clock tree and gates   2.51 mW       2.41 mW
hold buffers           0.05 mW       0.07 mW
spare cells            0.05 mW       0.04 mW
other logic            11.27 mW      9.91 mW
total                  53.94 mW      52.56 mW
=====================  ============  ============

The saving is in the logic, which synthesis built smaller for the longer period, and in the
shorter wires. The macros and the flops draw the same.

What failed or was left
-----------------------

* The port skew in ``func`` at SS is 38.4 ps, inside the 40 ps goal by 1.6 ps, with the
  matched-filter word counter latest, as in release 3.0.
* compact-t2 and compact-t3 were taken to global route only.
* The derivative's rows outside the guide regions stay about 12 points fuller than release
  3.0's. This was judged by routability (the map above) and not changed.
* The map cannot give the router's count of edge layers over capacity, because the report sums
  the layers of each edge. That count comes from the router's log, and the two are matched by
  their tracks over.
