First clock tree
================

The first tree was built on the placement of the CI flow, with a skew bound of 30 ps, a slew aim
of 65 ps at SS and leaves of up to 64 pins. The SRAM clock pins were taken off before the tree and
hung on copies of the nearest ungated leaf buffers afterwards. Setup then failed by 132 ps over
2,542 endpoints, and the clock slew at TT was over its limit.

Failing paths
-------------

Every failing path started at ``scan_en`` and ended at the scan enable of an ``hclk`` register, in
the path delay group::

   470.00  780.60 v input external delay
  1026.68         data arrival time
   941.00  941.00   max_delay
  -132.13         slack (VIOLATED)   scan_en -> u_regs.u_snapshot.held_data[61]/SE

``scan_en`` has an input delay on both clocks, so that each domain's enable pins are timed against
their own clock. The ``clk`` delay paired with ``hclk`` registers fell under the crossing bound of
one core period, which also counts the reference register's latency, so the repair buffered the
enable tree for a path that does not exist. The worst functional path met timing.

The own skew check failed at TT::

  FAIL clock_slew  worst 78.5 ps at u_update.b_file[5][6][5]$_DFF_P_/CLK (at most 60)

That leaf drove 41 registers of the b register file behind its clock gate.

Fix
---

- The pairing of ``scan_en`` with the other clock's registers is bounded by the shift period, in
  the flow constraints and in the shift mode alike.
- Leaves drive at most 24 pins, and the tree aims at 45 ps at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at SS (ps)
     - -132.1
     - +27.2
   * - setup TNS at SS (ps)
     - -9,931
     - 0
   * - hold WNS, SS and FF (ps)
     - +9.6
     - +10.5
   * - tree skew, clk (ps)
     - 69.5
     - 57.5
   * - worst clock pin slew at TT (ps)
     - 78.5
     - 44.6

Port registers stayed within 21 ps of the mean arrival at every corner, against 47 ps allowed.
The worst clock pin at TT is now an SRAM's (44.6 ps), on the copy of a leaf buffer that drives it.
The "after" column is from the final flow, after the later changes of the floorplan and the grid.
