Whole sign-off of the second RTL
================================

Three whole runs of the sign-off command (signoff-5 to signoff-7 in the runs table), in
both modes at SS, TT and FF, at eight jobs, took RTL 1d72866 (route-2) to SIGNOFF PASS. The first found two faults, one in the bench
and one in the shift constraints. The second wrote the new figures to
``runs/signoff.csv``. The third is ``make signoff`` from a clean tree on the commit that
holds those figures.

First run, signoff-5 (commit bf29931)
-------------------------------------

::

    FAIL  gatesim      0 of 24 items passed, 1685 s
            fail synth/test=workload: fails from seed3, ones: BENCH FAIL, after: ERROR at 1.411 ns:
            symbol 0 sent before its subcarrier was accepted
    FAIL  constrained  18 of 19 items passed, 2130 s
            fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an
            asynchronous one a set_max_delay): rst_n

- The netlist runs start from random and all-one states. The handshake registers are
  now reset at edge 3 of the synchronized reset, so ``sym_valid`` could be 1 at the first
  two edges, before the power-up reset had acted, and the bench's scoreboard judged it.
  The interface defines the outputs only after four edges of reset. The scoreboard now
  waits for the bench's reset check like its other output checks (14afcf1). The RTL runs
  never showed it, because their registers start at 0.
- In shift, ``rst_n`` kept its input delay and had its hold cut to the first stage. It
  now has a maximum delay of one shift period and no hold check, as in func (16d06f3).
  The exception count goes from 12 to 13.
- The placement check in CI then listed the first stage's D pin as unconstrained, since
  only a maximum delay bounds it. The check now names that one endpoint and still faults
  on any other (df48e3e). It was seen failing with the list emptied.

Second run, signoff-6 (commit df48e3e, with --record)
-----------------------------------------------------

The layout was rebuilt from a clean tree with the own checks, and the sign-off command ran
with ``--record``. It gave SIGNOFF PASS, 28 checks passed, with the record written and not
compared, and those figures were committed (0ead73f).

Third run, signoff-7 (commit 0ead73f, make signoff)
---------------------------------------------------

``make signoff`` emptied the build, rebuilt the block from synthesis to GDS and the views,
ran the own checks and then every check of the sign-off command. It gave SIGNOFF PASS, 29
checks passed and nothing pending, with every recorded figure compared. The commits after
0ead73f change only ``runs/``, ``doc/`` and the README.

Own checks::

    scan-shift   8 chains of 1369 1369 1369 1370 1369 1369 1370 160 flops, 0 wrong
    reset-x      PASS
    floorplan    outline 117.936 x 147.420 um, 52.5% at synthesis, SLVT 6065 of 53629 cells (11.3%)
    skew         port registers within 18.6 ps of the mean at SS (at most 47.0)

Report lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 76 s
    PASS  size         2 of 2 items passed, 86 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  structure    7 of 7 items passed, 109 s
    PASS  grid         7 of 7 items passed, 117 s
    PASS  bench        16 of 16 items passed, 480 s
    PASS  parasitics   3 of 3 items passed, 544 s
    PASS  electrical   13 of 13 items passed, 546 s
    PASS  slack        36 of 36 items passed, 561 s
    PASS  corners      11 of 11 items passed, 567 s
    PASS  crossings    8 of 8 items passed, 577 s
    PASS  lvs          7 of 7 items passed, 621 s
    PASS  equiv        6 of 6 items passed, 644 s
    PASS  macros       11 of 11 items passed, 650 s
    PASS  coverage     3 of 3 items passed, 1136 s
    PASS  routing      6 of 6 items passed, 1269 s
    PASS  drc          3 of 3 items passed, 1762 s
    PASS  mutants      2 of 2 items passed, 1766 s
    PASS  gatesim      24 of 24 items passed, 1773 s
    PASS  power        4 of 4 items passed, 1785 s
    PASS  rtl          7 of 7 items passed, 1926 s
    PASS  ir           2 of 2 items passed, 1971 s
    PASS  exceptions   3 of 3 items passed, 3003 s
    PASS  clocks       16 of 16 items passed, 3004 s
    PASS  constrained  19 of 19 items passed, 3004 s
    PASS  sdc          21 of 21 items passed, 3006 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_solve_rate_msps=64.14 bench_cycles=7582 synth_cells=39179 die_area_um2=17386 core_area_um2=17386 cell_area_um2=8227.4 wire_length_um=3.6911e+05 power_mw=64.619 period_ns=0.941 setup_slack_ns=0.034954 hold_slack_ns=0.009529 timed_endpoints=50594 exceptions=13 excepted_endpoints=30056 max_delays_ns=10.941
    SIGNOFF PASS izumo_mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - RTL 61c6d54 (signoff-4)
     - RTL 1d72866 (this run)
   * - setup slack, worst of all modes and corners
     - +37.3 ps
     - +35.0 ps
   * - hold slack at SS, TT and FF
     - +15.4, +9.9, +5.7 ps
     - +19.3, +13.5, +9.5 ps
   * - IR drop VDD, VSS
     - 2.36%, 1.92%
     - 2.36%, 1.91%
   * - port register skew at SS (clk)
     - 16.2 ps
     - 18.5 ps
   * - clock slew at TT (register pins)
     - 39.0 ps
     - 34.8 ps
   * - power at SS, workload
     - 64.5 mW
     - 64.6 mW
   * - cells at synthesis, cell area after routing
     - 38,671, 8,159 um2
     - 39,179, 8,227 um2
   * - exceptions, excepted endpoints
     - 12, 30,024
     - 13, 30,056
   * - coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.6%
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

Not covered by these checks: DRC is judged on drawn windows, the SRAM timing and power
rest on typical-only views, so those figures are estimates, and no simulation has
metastability, so a reset edge inside the synchronizer's setup window is judged by the
crossings check's structure alone.
