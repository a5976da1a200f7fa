First whole sign-off
====================

The first layout to reach GDS (macro gap, fillers of every threshold, port buffers, SPEF hand-off)
went through every check of the sign-off command in both modes at SS, TT and FF. It took 26
minutes at eight jobs. 24 checks passed, among them drc, lvs, routing, crossings (the reset entry
included), clocks, electrical, equiv, rtl and gatesim. Five failed.

Report lines
------------

::

  FAIL  structure    fail unread_input: 30 unread inputs not listed under [[allow]]:
                     htrans[0], hwdata[10], hwdata[11], hwdata[12], hwdata[13] and 25 more
  FAIL  slack        fail removal/shift/SS: -0.033809 ns, rst_n to u_reset_sync.stages[1]/RESETN
  FAIL  ir           fail drop/VDD: 4.243 % (at most 3), 26.7 mV at u_gram_store.u_set0_sram0.u_macro
  FAIL  constrained  fail crossings/shift: clk to hclk: no bound on the paths to
                     u_regs.ctrl_clear/SE ... and 156 more
  ERROR record       runs/signoff.csv has no row for izumo_mdet
  figures: setup_slack_ns=0.039631 hold_slack_ns=-0.033809 power_mw=64.699 cell_area_um2=8134.8

Diagnosis and fixes
-------------------

- The register block reads only bits 2 to 0 of ``hwdata`` and ``htrans[1]``. The 30 other bits
  are listed under ``[[allow]]`` with that reason.
- In shift, ``rst_n`` carries an input delay of 0 against the mean clock arrival, and releases the
  synchronizer's two stages 34 ps inside their removal window. ``test_mode`` bypasses those stages
  in shift, and the timer finds no path out of them there, so their release is no longer timed in
  that mode (a hold false path to their reset pins, with its reason).
- The shift constraints had cut ``scan_en``'s pairing with the other clock by false paths, which
  removed the crossing bound. That pairing is now bounded by ``set_max_delay`` of one shift period.
- The M8 straps at a 20 um pitch left the top 18 um of the die with no VDD strap, and the drop
  rose from 2 mV at the south edge to 27 mV at the north-west SRAM. Tiles of 10 um read:

  ::

     y 140    .  19.5 19.5   .  12.9 12.9 10.9  8.2  6.4  5.2  4.2  3.5   (mV, x from 0 to 120 um)
     y  70    .   8.5  9.7   .   7.3  5.3  3.1  1.5  1.0  0.8  1.5  1.0
     y   0  2.3  2.3  2.1  2.1  1.9  1.6  1.4  1.4  1.4  1.3  1.3  0.9

  M8 and M9 carry no signals, so both now step at 10 um, and each rail has a strap within 9 um of
  every edge.

- ``record`` needs a first row of figures, written with ``--record`` on the next run.

The figures after these fixes are in the next record.
