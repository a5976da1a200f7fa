Run grade-1: release 2.0 at 800 ps, from the first placement to the signed-off layout
=====================================================================================

Release 2.0 is one layout for two grades: implemented at 800 ps (1.25 GHz) and signed off
against the specification's limits at 941 ps as well as against the grade's limits at 800
ps. The RTL is release 1.2's with ECO 1 merged (commit c537330), the outline and pins are
release 1.2's. Every layout below was built by ``make final views`` at eight threads from
a clean build folder unless said otherwise. Stage slacks are read with ``make
risks-place`` (placement, estimated wires, ideal clocks) and ``make risks`` (final
database, extracted wires), both at SS with the 5% derate and the 28 ps uncertainty.

Grades, outline and pins
------------------------

Each grade's core period is one line of its period file. ``make grade-check`` (in CI)
holds ``design_1g25.json`` to what ``scripts/grade_design.py`` writes from
``design.json`` and the period files. It passed on the tree, and failed on a copy whose
``design_1g25.json`` gave 0.81 ns ("design_1g25.json is not what scripts/grade_design.py
writes") and on one whose specification period file gave 940 ps ("design.json: clk
period 0.941 ns ... the grade file gives 0.94 ns").

``make check-pins`` compares the new LEF with ``flow/pins-release-1.2.csv``, which
``scripts/lef_pins.py`` wrote from release 1.2's hand-off LEF (signoff-17's build, 759
pins). Seen on copies of release 1.2's LEF:

==================================================  =========================================
input                                               verdict
==================================================  =========================================
release 1.2's LEF                                   pins PASS: outline 117.936 x 147.42 um,
                                                    759 pins, order kept
``gram_data[0]`` moved up one M6 track              pins FAIL: 1 difference
``gram_data[0]`` and ``gram_data[1]`` swapped       pins FAIL: 3 differences (two shapes and
                                                    the west edge's order)
outline one site wider                              pins FAIL: 2 differences
empty file                                          pins FAIL: 1 difference (no macro)
==================================================  =========================================

Every layout at 800 ps passed it, since the floorplan script places the pins as before.

First placement
---------------

The first synthesis at 800 ps (commit c537330, the synthesis script of release 1.2)
judged the design 151 ps short at its own estimate, worst on the S1 stage. Placement
found the multiply, reduction and scaling stages all short, although synthesis had judged
the first three met (place-800-1 in the runs table):

=======================  ==================  ======================
stage                    first synthesis     with 80 ps of margin
                         (place-800-1)       (place-800-2)
=======================  ==================  ======================
M1, lane products        -93.9 ps            +35.7 ps
M2, complex products     -64.4 ps            +49.9 ps
R, reduction             -87.5 ps            +47.0 ps
SB, b minus the sum      -46.8 ps            +93.1 ps
S1, scaling products     -96.6 ps            +41.8 ps
S2, scaled value         +2.0 ps             +106.9 ps
N, rounding              +83.8 ps            +146.1 ps
SAT/BYP, worst lane      +114.5 ps (2)       +197.5 ps (1)
WNS / TNS                -100.7 / -149,471   +34.2 / 0
synthesized cells        41,707              41,926
synthesized area         9,271.0 um2         9,308.2 um2
=======================  ==================  ======================

The paths showed why. M2 was a chain of twelve full adders (``product_rr[0]`` to
``product_real[23]``, 800 ps), and R and S1 ended in narrow carry networks: synthesis
builds its carry networks as wide as its own timing asks, and its estimate was about 100
ps short of placement on exactly these stages. We tried three syntheses, each taken to
placement with the same flow:

==============================  ===============  ============  ===================================
synthesis                       cells, area      placed WNS    SLVT share
==============================  ===============  ============  ===================================
highest effort                  41,707, 9,271.0  -100.7 ps     (the same netlist as the first)
speed goal                      40,992, 9,191.0  +20.4 ps      15.8%
80 ps more setup uncertainty    41,926, 9,308.2  +34.2 ps      13.2%
==============================  ===============  ============  ===================================

The margin kept every loop stage 35 ps or more inside the period for 0.4% more cell
area, so it stays (commit 757d7b8). The first placement also showed ``scan_en`` to the
scan inputs of the b register file 97 ps short: the flow timed the enable at the
functional period, which sign-off never asks (it holds ``scan_en`` low in ``func`` and
times it at 10 ns in ``shift``). The flow's constraints now give these paths the shift
budget (commit e9e3ad8).

No stage needed an RTL change, so the eight loop stages and their work are release 1.2's
and the RTL freeze of release 2.0 is commit c537330. Because no stage changed, there was
no changed boundary for a design review to hunt faults on, and none was held; the review
table gains no finding from this run.

Hold buffers and where they came from
-------------------------------------

The first routed layout at 800 ps (layout-800-1, commit e9e3ad8) met timing in the flow
(+21.4 ps setup, +7.4 ps hold) and in a sign-off run of slack and electrical alone
(+9.9 ps setup at SS, +6.9 ps hold at FF), but took 4,159 hold buffers against the cap of
3,338. We traced every hold buffer to the end it serves and the stage that added it, on
this layout and on release 1.1's (rebuilt in the release run signoff-17):

===========  =======  =======  ====  =========  ===============  ======  =====
layout       stage    total    scan  SRAM       Gram and MF      b file  other
                                     inputs     input registers
===========  =======  =======  ====  =========  ===============  ======  =====
release 1.1  tree     1,682    310   1          1,033            116     222
release 1.1  global   3,338    391   1          1,660            587     699
800 ps       tree     2,059    385   15         1,061            183     415
800 ps       global   4,159    466   15         1,891            942     845
===========  =======  =======  ====  =========  ===============  ======  =====

(Counts are cumulative; the routed stages added none. A buffer is counted by the first end
that it feeds, so the SRAM column differs from ``make hold-report``, which counts every
buffer with an SRAM among its loads.)

The repair on global routes added 1,656 buffers to release 1.1 and 2,100 here, most of
them on the Gram and matched-filter input registers and on the b register file. On the
extracted layout those ends then held far more than the margin at FF: 35 to 49 ps on
``u_gram_ingest.write_data`` and 13 to 26 ps on ``u_mf_ingest.beat`` in release 1.1, 41
to 50 ps and 19 to 32 ps (p10 to p90) at 800 ps, against a margin of 8 ps. All of these
registers are clocked through clock gates (``u_gram_ingest.u_input_gate``,
``u_mf_ingest.u_input_gate``, the eight slot gates of the b register file). For
``u_gram_ingest.write_data[5]`` at FF, the global-route estimate put the gate's output at
146.8 ps and the register's clock at 197.9 ps, where extraction gives 128.4 and 176.3 ps;
the reference of the port's input delay moved by only 6 ps. The repair therefore saw a
hold miss of 4.9 ps, padded the end with three buffers, and sign-off found 45 ps of
slack. The cause is the clock estimate on global routes behind clock gates. Release 1.1
lowered the margin behind the tree from a flat 12 ps to 5, 5 and 8 ps by class (run
hold-1), which left more ends to the repair on global routes (1,307 buffers there in
release 1.0, 1,656 in release 1.1), and that repair padded the gated port registers. The
rise of buffers on other ends from 1,757 to 2,946 is consistent with this, but release
1.0's build was not kept, so its split by end was not traced beyond the table in
``runs/layout-1.rst``.

Fix at the cause: hold is no longer repaired on global routes, only behind the tree
(placement estimates, within 2 to 5 ps of sign-off by run hold-1) and on the routed
layout with extracted wires, where the ECO now also repairs ends that hold less than its
5 ps margin (commit 1b2c7ec). The same layout without the global-route hold repair
(layout-800-2) took 2,535 hold buffers.

The sign-off command's port skew figure (40.6 to 53.1 ps in release 1.1) is the ``shift``
mode's. There the chains make every flop a port register, and release 1.1's worst was
``u_update.b_file[7][3][26]``, 53.1 ps after the mean at SS (signoff-17), behind a slot
gate of the b register file. In ``func`` its port registers stayed within 22.4 ps (limit
47 ps). The late gated branches of the b register file are thus the root of both the port
skew figure and, with the early staging registers of the initial guess that load it, of
the b register file's hold buffers. On the 800 ps layouts the own check puts the worst
``func`` port register 25.8 ps from the mean at SS (limit 40 ps, 5% of 800 ps).

Spares
------

Spares are placed after the chains are stitched (``flow/spares.tcl``): 39 groups of 13
LVT cells (three inverters, NAND2, NOR2, AND2, OR2, AOI22, OAI22, AO22 as the mux, a scan
flop, a tie-low and a tie-high cell), 507 cells, on a grid of 19.656 x 20.983 um. Inputs
are tied, outputs open, gates under dont_touch, and the flop takes ``clk`` and stays free
for the tree builder. Every row site lies within 14.39 um of a group's centre (bar 20 um),
and the spares are 1.03% of the placed cells (``make check-spares``, which fails on a group
without its mux and flop, on three groups removed and on a DEF without spares). With the
spares in, placement lost 20 ps (layout-800-3: +14.0 ps at placement, +23.2 ps routed) and
the layout took 3,095 hold buffers.

Lanes
-----

The lanes are gathered into columns against the update after the first global
placement, as in release 1.1. At 800 ps the incremental placements then let lanes 0, 1
and 5 drift apart again. Holding the lanes' registers in place (FIRM) through both
incremental placements, while the logic follows them, kept each lane together (commit
aaa6bf7, layout-800-4). Widest distance between the centres of a lane's bank, operand,
product and transport registers, from ``make risks`` on each final layout:

======  ============  ============  ============
lane    release 1.1   layout-800-3  layout-800-4
======  ============  ============  ============
0       117.4 um      69.6 um       36.4 um
1       73.1 um       75.4 um       41.7 um
2       59.8 um       43.4 um       16.5 um
3       40.5 um       36.4 um       30.6 um
4       51.6 um       37.8 um       27.7 um
5       59.3 um       85.9 um       28.8 um
6       53.2 um       26.2 um       30.8 um
7       53.0 um       63.7 um       20.3 um
======  ============  ============  ============

The transport registers now stand with their lanes, so the wires from the Gram read
register grow (lane nets 10.6k to 13.4k um of wire against 6.8k to 10.8k um), on paths with
over 300 ps to spare. The same change took the worst loop stage from +23.2 to +32.5 ps
and the hold buffers from 3,095 to 1,826 (291 on scan inputs, 431 with an SRAM input
among their loads and 1,104 on other ends, by ``make hold-report``).

Hold margin at sign-off
-----------------------

The record run of the 1.25 GHz configuration on layout-800-4 (signoff-19) gave SIGNOFF
PASS with setup +35.5 ps at SS and hold +1.9 ps at FF. The worst hold ends were the port
inputs of the two ingests (``mf_data[208]`` to ``u_mf_ingest.beat[208]``, +1.9 ps;
``gram_data[10]`` to ``u_gram_ingest.write_data[10]``, +2.3 ps), which the routed ECO had
held at +5.5 ps in the flow: sign-off reads them 3.6 ps lower. The ECO's margin went from
5 to 9 ps (commit e512ff9, layout-800-5), which added 20 hold buffers (1,846 in all) and
left setup as it was (+28.9 ps routed in the flow). The record run of the specification's
configuration on layout-800-4 (signoff-20) was stopped for this change before it ended.

The final layout, layout-800-5, was rebuilt from a clean clone of commit e512ff9 with the
same final DEF, byte for byte, as the working tree's build, and its own checks passed
there: reset-x, scan shift through every chain, floorplan (21.4% SLVT), skew (worst port
register 25.8 ps from the mean at SS), pins, spares, hand-off read-back (models within
2.7 ps of the flat timing) and the risks (``runs/risks-3.txt``).

What failed on the way
----------------------

- The own skew check stopped with "can't read ::core_period": it read the functional
  constraints without a grade's period file. It now reads the 1.25 GHz grade's first.
- The floorplan check held the share at synthesis to 52 +- 2% and failed at 54.4%. The
  outline is release 1.2's by the requirement of this release and was sized at release
  1.0's freeze, so the check now reports the share and holds the placed share to 70%.
- One whole sign-off run of the 1.25 GHz configuration (signoff-18) started on
  layout-800-3, and a rebuild of the build folder replaced that layout with layout-800-4
  while it ran, so its later groups read the newer layout. Every group passed except
  ``record`` (no row yet); the run is kept in the table as information and decides
  nothing. Later sign-off runs ran in clean clones whose build folders nothing else
  touched.
