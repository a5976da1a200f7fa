Sign-off of the final layout
============================

The ECO stage gained a second pass under the shift mode's constraints. On the routed database it
found the one path of ``signoff-2`` (``rst_n`` through the test multiplexer into
``u_reset_sync.reset_n_out``) at -18.4 ps by its own extraction, and mended it with two hold
buffers. A first try of that pass padded every end under the 5 ps margin and added 736 buffers
for one failing end, so the ECO's hold repair is now kept to the ends that fail. The abstract
also stopped carrying the M7 routing blockages, which had closed the SoC's stripes in the LEF.

The same groups as in ``signoff-2`` ran again with another draw of DRC windows (``--seed 3``),
and every check passed. The function and project groups (bench, coverage, mutants, lock, goals)
depend on the RTL and testbench alone, which have not changed since the whole run of
``signoff-1``, where they passed. The project's own checks passed on the same layout: the scan
shift through all eight chains of the final netlist, the four-state reset simulation, the
floorplan and threshold check, and skew, insertion and utilization at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - setup slack, func at SS (ps)
     - +37.3
     - +37.3
   * - hold slack, worst mode and corner (ps)
     - -3.1 (shift, FF)
     - +5.7 (func and shift, FF)
   * - hold slack, func at SS and TT (ps)
     - +15.4, +9.9
     - +15.4, +9.9
   * - port skew at SS, clk (ps, at most 47)
     - 16.2
     - 16.2
   * - clock pin slew at TT (ps, at most 60)
     - 39.0
     - 39.0
   * - IR drop at SS, VDD and VSS
     - 2.36%, 1.92%
     - 2.36%, 1.92%
   * - power on the workload at SS (mW)
     - 64.5
     - 64.5
   * - router violations, DRC beyond stock rules, LVS faults
     - 0, 0, 0
     - 0, 0, 0

The excerpts ``signoff-3-report.txt``, ``signoff-3-timing.txt`` and ``signoff-3-drc.txt`` beside
this record hold the report lines. Not checked: DRC outside the 72 windows that the two draws
covered, and the SRAM paths, which rest on a typical-only timing model and are estimates.
