First detailed route
====================

Global routing on M2 to M7, with the M7 reservation blocked and a capacity adjustment of 0.25,
ended without overflow: 87 gcell edges went over the adjusted capacity, all of them with free
tracks left, around x = 57 um in the middle of the lane field. Setup met on the global routes and
hold kept 12 ps, so detailed routing went ahead. It stopped at four violations, and the fill step
after it failed.

Router report
-------------

.. list-table::
   :header-rows: 1

   * - rule
     - layer
     - at (um)
     - next to
   * - metal spacing
     - M4
     - 16.70, 103.68
     - ``u_gram_store.u_set0_sram2.u_macro``
   * - metal spacing
     - M4
     - 16.70, 125.28
     - ``u_gram_store.u_set0_sram1.u_macro``
   * - metal spacing
     - M4
     - 30.73, 103.68
     - ``u_gram_store.u_set1_sram2.u_macro``
   * - metal spacing
     - M4
     - 30.73, 125.28
     - ``u_gram_store.u_set1_sram1.u_macro``

The four markers lie where one Gram macro sits directly on the one below it. ``rd_out[0]`` of
the 128x64 macro is 48 nm above its bottom edge, so the wire into it is too close to the
obstruction of the macro underneath, in both columns. The fill step was given LVT fillers only, and stopped
at the first row whose neighbours are RVT cells, which need fillers of their own threshold.

Fix
---

- Stacked macros stand one macro grid step (2.16 um) apart. The halos keep cells out of the gap.
- Fillers of all three thresholds are offered.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - router violations
     - 4
     - 0
   * - gcell edges over the adjusted capacity
     - 87
     - 89
   * - filler cells placed
     - none (stopped)
     - 188,151

Setup and hold in this run were read on global-route estimates, because the extraction did not
reach the timer (see the ECO record).
