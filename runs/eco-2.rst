ECO 2 on release 2.0's routed database
======================================

ECO 2 adds ``COUNT_WRAP``, ``ERROR`` bit 5, in metal alone on release 2.0's routed
database, for both grades. ``make eco2`` rebuilds release 2.0, checks its final DEF
against ``eco/release-2.0.sha256`` (0e96befc...e1bf), connects 11 spare cells and
``u_regs.hrdata[5]`` as ``eco/eco2-spares.tsv`` says (3 s), cuts the stubs of the nets that
only lost pins (under 1 s), routes the nets that gained pins with every other wire held
(9 s), and reads the result back (3 s). The flow's final stage, GDS and views follow in
about two minutes. The ECO's final DEF (SHA-256 4fb186b6...7a40) came out the same in
``/work/main`` and in the clean clone of the record runs.

Review
------

The specification's text and the plan's section Metal-only ECO were reviewed before the
ECO script was written (review table, R54 to R61; R62 and R63 were found while the checks
were written). Two findings were serious. A wrap at edge 4 of a one-edge core reset would
have left the flag set if its events won over both clears (R54), and the text's promise to
software did not say when to read the flag (R55). Both were fixed in the text, and the
wrap run checks them.

Spare map
---------

The flag's cone stands in group 31, next to bit 31 of the three counters. It reads, for
each counter, the carry into bit 31 and bit 31 itself, which the incrementers already
form, and the counters' own clear (``CLEAR`` or core reset), so two gate levels lie between
the carries and the flag. The synchronizer takes the flops of groups 30 and 26, and the
read data bit reuses the select that holds the read data at 0 outside an OKAY read and
the decode of word 2.

=============================  ==================  ========================================================  ====
function                       cell                pins                                                      um
=============================  ==================  ========================================================  ====
SAT_INIT and SAT_UPDATE hold   ``spare_31_aoi0``   A1 ``_13033_``, A2 ``_12704_``, B1 ``_13506_``, B2        13.7
                                                   ``_12736_`` (carries and bit 31 of both counters)
SOLVES holds, the flag is 0    ``spare_31_mux0``   A1 ``_13645_``, B1 ``_00320_`` (inverted carry and bit    20.6
                                                   31), A2 and B2 the flag's QN
flag next state                ``spare_31_oai0``   A1 and B1 ``_12813_`` (``CLEAR`` or core reset), A2 and   16.2
                                                   B2 the two terms above
flag, ``error_flags[4]``       ``spare_31_flop0``  D the next state; keeps ``clknet_leaf_31_clk``            18.3
first stage next state         ``spare_30_nor0``   ``net4`` (``hresetn`` inverted), the flag's QN            20.4
first stage                    ``spare_30_flop0``  moved to ``clknet_leaf_2_hclk``                           1.7
second stage next state        ``spare_30_aoi0``   ``net4``, the first stage's QN                            35.8
second stage                   ``spare_26_flop0``  moved to ``clknet_leaf_4_hclk``                           36.1
read of another word           ``spare_30_or0``    ``_12333_`` (no OKAY read), ``_12328_`` (not word 2)      16.2
read of ``COUNT_WRAP``         ``spare_31_nor0``   the term above, the second stage's QN                     23.4
read data bit 5                ``spare_31_or0``    ``_12406_`` (the old next state of bit 5), the term       9.6
                                                   above; drives ``u_regs.hrdata[5]``'s D
=============================  ==================  ========================================================  ====

The last column is the farthest pin, in Manhattan distance, on any net that the cell
connects (``build/eco2/reports/eco2_map.txt``). Every input of a used spare left its tie
cell. Each new flop joined a chain ahead of a flop on its own leaf:
``spare_31_flop0`` ahead of ``u_regs.sat_update_count[26]`` on chain 2,
``spare_30_flop0`` ahead of ``u_regs.u_running_sync.first_stage`` and
``spare_26_flop0`` ahead of ``u_regs.hrdata[25]`` on chain 7.

.. image:: eco2_region.png
   :width: 450

The picture (``make eco2-picture``, drawn from the final DEF) shows x 47.4 to 75.0 um
and y 91.5 to 123.7 um. Used spares are red, the three flops dark red, the changed
``u_regs.hrdata[5]`` blue, spares left orange and other cells grey. The lines are the 30
routed nets' wires (M2 and M1 green, M3 purple, M4 orange, M5 teal). Group 31 is the row
of red on the right at y 115.6, group 30 the one on the left, and group 26's flop stands
at the bottom.

Nets and layers
---------------

Thirty nets were routed again on M2 to M5: the 11 new nets, the 11 nets that the new
logic reads (``_00320_``, ``_12328_``, ``_12333_``, ``_12406_``, ``_12704_``, ``_12736_``,
``_12813_``, ``_13033_``, ``_13506_``, ``_13645_``, ``net4``), ``clknet_leaf_2_hclk`` and
``clknet_leaf_4_hclk``, and for each new flop the scan enable net (``net2461``,
``net3811``, ``net5155``) and the scan input that it took over (``_00027_``, ``_00284_``,
``_09603_``). The router drew 467 um of wire (M2 62, M3 115, M4 173, M5 117 um) with 0
violations, while the 52,671 other nets stood as 1,148,549 fixed shapes. Seven nets only
lost pins and kept their wires but the stubs to those pins: ``clknet_leaf_26_clk`` (3
wire items cut), ``clknet_leaf_33_clk`` (7), and the tie nets ``spare_26_low`` (12),
``spare_30_high`` (5), ``spare_30_low`` (16), ``spare_31_high`` (9) and
``spare_31_low`` (33).

Frozen figures
--------------

The sign-off command compared the ECO's final DEF with release 2.0's in the record runs
signoff-24 (``izumo_mdet_1g25_eco2``) and signoff-25 (``izumo_mdet_eco2``): ports, pins,
pin order, outline, placement, base layers and the clock tree are kept, the latter with
the two synchronizer flops as its named exceptions, and M6 to M9 with their vias are
unchanged.

=============  =====  =====================================================
figure         value  goal
=============  =====  =====================================================
cells_added    0      0
cells_removed  0      0
cells_resized  0      0
cells_moved    0      0
nets_rerouted  37     at most 37: the 30 routed nets and the 7 trimmed ones
=============  =====  =====================================================

Timing
------

Release 2.0's release run (signoff-23) against the ECO's record runs, worst slack in ps;
both modes give the same hold figures.

=====================  ==========  ==========  ==========  ==========
figure                 800 ps,     800 ps,     941 ps,     941 ps,
                       release     ECO 2       release     ECO 2
=====================  ==========  ==========  ==========  ==========
setup, func SS         +35.5       +35.5       +176.5      +176.5
setup, func TT         +109.1      +108.8      +250.1      +249.8
setup, func FF         +147.9      +148.2      +288.9      +289.2
setup, shift SS        +562.1      +562.4      +703.1      +703.4
hold, SS               +18.2       +17.5       +18.2       +17.5
hold, TT               +11.9       +11.5       +11.9       +11.5
hold, FF               +5.0        +5.3        +5.0        +5.3
=====================  ==========  ==========  ==========  ==========

The worst paths of the block are release 2.0's. The paths through the ECO's cells, read
by ``make eco2-paths`` on the final database with the sign-off modes' constraints, one
corner a session (worst over the used cells):

=======  ======  ============================================  ============================================
mode     corner  setup                                         hold
=======  ======  ============================================  ============================================
func     SS      +61.8 (800 ps), +202.8 (941 ps), into the     +49.6, the first stage into the scan input
                 flag from ``solve_count[0]``                  of ``u_running_sync.first_stage``
func     TT      +266.2 (800 ps), +407.2 (941 ps)              +32.3, the same path
func     FF      +373.1 (800 ps), +514.1 (941 ps)              +21.4, the same path
shift    SS      +653.4 (800 ps), +794.4 (941 ps), the flag    +49.6, as in func
                 into the first stage (one core period)
shift    FF      +725.3 (800 ps), +866.3 (941 ps)              +21.4, as in func
=======  ======  ============================================  ============================================

The read of bit 5 keeps +43.4 ps of hold at FF and +676.5 ps of setup at SS, and the
flag's own loop +45.2 ps of hold at FF. No path through the new cells is the worst of
its mode and corner.

Other figures
-------------

=====================  ===================  ===================
figure                 release 2.0          ECO 2
=====================  ===================  ===================
power at SS, 800 ps    78.694 mW            78.693 mW
power at SS, 941 ps    67.247 mW            67.247 mW
IR drop, VDD           2.75% / 2.35%        2.75% / 2.35%
SLVT share             21.4%                21.4%
clock arrival, clk SS  276.0 ps             276.0 ps
clock arrival, hclk    143.4 ps             143.7 ps
port skew (sign-off)   48.3 ps              48.3 ps
wire length            477,077 um           477,365 um
vias                   567,227              567,398
=====================  ===================  ===================

The abstract keeps its pins, their order, the size and the supply pins. Its obstructions
changed on M3 (25 rectangles of release 2.0's gone, 23 new), M4 (22 and 20) and M5 (14 and
15), where the new wires run.

Checks
------

- ``make eco2-equiv``: EQUIVALENT (exit 0) with ``u_regs.hrdata[5]`` and the flag's spare
  cut in both netlists and the two synchronizer flops taken out of release 2.0's, where
  they drive nothing. With ``u_regs.hrdata[5]`` left off the list (fault
  ``eco2_register_left_out``) it answers NOT-EQUIVALENT.
- The sign-off equivalence and RTL checks of both ECO configurations pair the spare flops
  with ``u_regs.error_flags[4]`` and ``u_regs.g_error_sync[4]`` by behaviour and pass.
- The wrap run passes on the patched RTL (about 1.5 s) and on the ECO's final netlist
  (10 to 20 s) at 941 and 800 ps, fails at both periods on release 2.0's RTL (31 errors
  each), and fails when the RTL patch never reads the flag (fault ``eco2_wrap_not_read``).
  Thirteen mutants of the flag's RTL and nine more aimed at the review's cases each
  failed it.
- ``make scan-shift`` on the ECO's netlist: eight chains of 1,369 to 1,370 flops and 163
  on ``hclk``, 1,626 bits each, 0 wrong.
- The other own checks of release 2.0 on the ECO's layout pass: the four-state reset run
  on the copy's testbench, the floorplan check (the copy's, which counts the used spare
  flops as scan flops), pins, spares, skew and insertion at SS, TT and FF, the hand-off
  read-back and the known risks.
- The mutants of release 2.1's RTL with the default draw (no ``--seed``), in CI and in
  both record runs: 26 of 30 and 20 of 20 in control logic, with release 2.0's four
  survivors. One mutant fell in the new logic (``&sat_update_count`` inverted in
  ``count_wrap``), and the bench's check of bit 5 in the ``nrb1`` run caught it.

What failed on the way
----------------------

- The first cone ran AO22, AOI22 and NOR2 behind the carries and left the flag +35.9 ps
  at SS (flow timing at 800 ps). Taking the counters' clear into the last gate (OAI22)
  left two levels and +60.3 ps.
- Routing the nets that lost pins again, as ECO 1 did, removed the M6 and M7 vias of
  ``clknet_leaf_32_clk``'s stub to group 36's flop, and the frozen layers failed. Stubs
  are now cut instead. The first rule for cutting started only at M1 points and left M2
  pieces at flop pins that the router reaches on M2 (19 violations, shorts among them);
  the second kept M2 points over pins that the wire reaches on M1 (2 min-area
  violations). The rule now takes M2 as a pin's access only where the wire has no M1
  point inside the pin: 0 violations.
- Groups 35 and 36, nearest to the read data register's leaf, hang their flops from M6
  and M7 stubs. With the flag in group 36 instead, its path had +31.5 ps. The second
  stage went to group 26, whose stub stays below M6, at 26.7 um from its new leaf.
- Our equivalence check first reported the two synchronizer flops as points that differ
  in their clock, even with their next state cut, so they leave release 2.0's netlist.
- The ECO's sub-make first marked the ECO's database as old, so the final stage never saw
  a new ECO database; the mark is now on the stage's stamp.
- Read back from DEF, the supply terminals came first, and the pin check found the
  abstract's order moved at all 759 pins; they are now made again last, and the check
  passes.
- The floorplan check of release 2.0 stopped its chain walk at the used spare flops,
  which it takes for spares on no chain; the copy's check (``eco/eco2-checks.patch``)
  counts a spare flop whose scan enable left its tie cell.
- In the flow's own timing the port budgets' reference register changed with the spare
  flops that left ``clk``, which moved the worst FF hold from +6.9 to +5.7 ps there with
  one choice of flops; sign-off reads +5.3 ps for the ECO against +5.0 ps for release 2.0.
- A dry run of the sign-off target (``make -n signoff``) started sign-off runs, since its
  recipe lines call make; they were stopped at once and decided nothing.

Not checked
-----------

- The sign-off command's gate-level runs take the twelve runs of the bench only, which
  reach no wrap; the flag's gate level rests on the equivalence proofs and on our wrap run
  on the netlist.
- The wrap run's snapshot-order check passes with every placement of the wrap, since the
  flag reaches ``ERROR`` long before ``SNAP_BUSY`` falls; it catches only a gross delay of
  the flag.
- DRC is judged on windows, SRAM views are typical only, and simulation has no
  metastability, as for release 2.0.
