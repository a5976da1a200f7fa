Whole sign-off from a clean tree
================================

``make signoff`` on commit f26e841 (RTL 61c6d54) emptied the build, rebuilt
the block from synthesis to GDS and the hand-off views, ran the project's own
checks and then every check of the sign-off command in both modes at SS, TT
and FF, at eight jobs.

Own checks
----------

::

    scan-shift   8 chains of 1368 1368 1368 1368 1368 1368 1369 156 flops, 1625 bits each, 0 wrong
    reset-x      PASS
    floorplan    outline 117.936 x 147.420 um, 51.9% at synthesis, SLVT 5559 of 52841 cells (10.5%)
    skew         port registers within 16.2 ps of the mean at SS (at most 47.0)

Report lines
------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 76 s
    PASS  size         2 of 2 items passed, 78 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  bench        16 of 16 items passed, 228 s
    PASS  crossings    8 of 8 items passed, 263 s
    PASS  coverage     3 of 3 items passed, 328 s
    PASS  equiv        6 of 6 items passed, 331 s
    PASS  lvs          7 of 7 items passed, 441 s
    PASS  macros       11 of 11 items passed, 612 s
    PASS  electrical   13 of 13 items passed, 714 s
    PASS  parasitics   3 of 3 items passed, 716 s
    PASS  slack        42 of 42 items passed, 721 s
    PASS  corners      11 of 11 items passed, 722 s
    PASS  routing      6 of 6 items passed, 1103 s
    PASS  rtl          7 of 7 items passed, 1143 s
    PASS  drc          3 of 3 items passed, 1311 s
    PASS  gatesim      24 of 24 items passed, 1329 s
    PASS  mutants      2 of 2 items passed, 1337 s
    PASS  power        4 of 4 items passed, 1400 s
    PASS  ir           2 of 2 items passed, 1580 s
    PASS  exceptions   3 of 3 items passed, 2241 s
    PASS  clocks       16 of 16 items passed, 2242 s
    PASS  constrained  19 of 19 items passed, 2242 s
    PASS  sdc          21 of 21 items passed, 2244 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_solve_rate_msps=64.14 bench_cycles=7582 synth_cells=38671 die_area_um2=17386 core_area_um2=17386 cell_area_um2=8159.4 wire_length_um=3.6386e+05 power_mw=64.521 period_ns=0.941 setup_slack_ns=0.037281 hold_slack_ns=0.005733 timed_endpoints=50541 exceptions=12 excepted_endpoints=30024 max_delays_ns=10.941
    SIGNOFF PASS izumo_mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first ``make signoff`` on 6551382 failed only ``record``, because
the recorded figures lacked the workload's solve rate and cycle count, which
the earlier ``--only`` runs had not renewed. A bench run with ``--record``
wrote them (f26e841), and this run compared every figure.

Not covered by these checks: DRC is judged on drawn windows, and the SRAM
timing and power rest on typical-only views, so those figures are estimates.
