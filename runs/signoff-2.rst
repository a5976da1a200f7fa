Sign-off after the grid and constraint fixes
============================================

The layout was rebuilt with M8 and M9 straps at a 10 um pitch, the unread AHB inputs listed, the
``scan_en`` pairing bounded by the shift period and the release of the bypassed synchronizer
stages left untimed in shift. The timing, layout, deck and logic groups and the gate-level
simulation ran again (``--only timing,layout,decks,logic,gatesim``, 30 minutes), and wrote the
first row of ``runs/signoff.csv``. Every check passed except one hold path in shift.

Report lines
------------

::

  PASS  structure    note: unread inputs that are listed: 30
  PASS  ir           drop/VDD 2.3559 % (at most 3), 14.8 mV at u_gram_store.u_set0_sram0.u_macro
                     drop/VSS 1.916 %, 12.1 mV at u_gram_store.u_set0_sram2.u_macro
  PASS  constrained  19 of 19 items passed
  FAIL  slack        fail hold/shift/FF: -0.003126 ns, rst_n to u_reset_sync.reset_n_out$_DFF_P_/D;
                     1 of 29960 endpoints miss
  figures: setup_slack_ns=0.037281 hold_slack_ns=-0.003126 power_mw=64.521 cell_area_um2=8159.2

Diagnosis and fix
-----------------

In shift ``rst_n`` is an input of the scan clock with a minimum delay of 0, and reaches the reset
register through the test multiplexer. The functional constraints that the flow repairs against
take ``rst_n`` as asynchronous, with no hold check, so no stage saw this path. The ECO now runs a
second pass on the routed database under the shift mode's constraints, which repairs only hold
misses there.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - IR drop, VDD at SS
     - 4.24% (26.7 mV)
     - 2.36% (14.8 mV)
   * - IR drop, VSS at SS
     - under 3%
     - 1.92% (12.1 mV)
   * - setup slack, worst mode and corner (ps)
     - +39.6
     - +37.3
   * - hold slack, worst mode and corner (ps)
     - -33.8 (removal, shift)
     - -3.1 (hold, shift, FF)
   * - hold slack in func at SS and FF (ps)
     - +21.7, +6.7
     - +15.4, +5.7
   * - port skew at SS, clk (ps, at most 47)
     - 20.0
     - 16.2
   * - clock pin slew at TT (ps, at most 60)
     - 38.3
     - 39.0
