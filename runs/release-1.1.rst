Release 1.1
===========

Release 1.1 is commit ae559d0, with RTL 1d72866, the outline fixed at RTL freeze, the
locked limits and the locked testbench (``tb/`` equal to the lock). It recovers the hold
buffers, cells and power that release 1.0 (commit 7edd195, ``runs/release-1.rst``) carried,
in the layout alone (``runs/layout-1.rst``, ``runs/hold-1.rst``, ``runs/lanes-1.rst``).

==========  =========================================  ====================================
run         what ran                                   verdict
==========  =========================================  ====================================
signoff-11  ``signoff run --record`` on the layout     SIGNOFF PASS, 28 passed, 6 not
            built by the flow of commit 468afe8        applicable (record written, not
            (working tree, six threads); clean         compared); figures written to
            clones of 468afe8 and 17cdd60 rebuilt      ``runs/signoff.csv``
            the same final DEF
signoff-12  ``make release`` from a clean clone of     SIGNOFF PASS, 29 passed, 5 not
            ae559d0 beside the lock: rebuild to GDS    applicable, none pending; own
            and views, own checks, hand-off set with   checks passed; record compared
            read-back, whole sign-off with the         (17 of 17 figures)
            release bars, 8 jobs
==========  =========================================  ====================================

The layout of signoff-12 equals that of signoff-11: the same final DEF, SPEF, netlist and
views byte for byte, and the same figures to the last digit.

Sign-off verdict of signoff-12 (``build/signoff/release.log``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 65 s
    PASS  size         2 of 2 items passed, 79 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  crossings    8 of 8 items passed, 267 s
    PASS  parasitics   3 of 3 items passed, 324 s
    PASS  equiv        6 of 6 items passed, 325 s
    PASS  electrical   13 of 13 items passed, 326 s
    PASS  slack        36 of 36 items passed, 332 s
    PASS  corners      11 of 11 items passed, 334 s
    PASS  lvs          7 of 7 items passed, 376 s
    PASS  coverage     3 of 3 items passed, 458 s
    PASS  macros       11 of 11 items passed, 579 s
    PASS  bench        16 of 16 items passed, 908 s
    PASS  rtl          7 of 7 items passed, 1002 s
    PASS  power        4 of 4 items passed, 1025 s
    PASS  routing      6 of 6 items passed, 1052 s
    PASS  ir           2 of 2 items passed, 1282 s
    PASS  gatesim      24 of 24 items passed, 1288 s
    PASS  drc          3 of 3 items passed, 1292 s
    PASS  mutants      2 of 2 items passed, 1298 s
    PASS  exceptions   3 of 3 items passed, 1701 s
    PASS  constrained  19 of 19 items passed, 1701 s
    PASS  clocks       16 of 16 items passed, 1701 s
    PASS  sdc          21 of 21 items passed, 1703 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks of signoff-12::

    reset-x        PASS
    scan-shift     chain 0 to 7: 1369 1369 1369 1370 1369 1369 1370 160 flops, 1626 bits
                   checked each, 0 wrong
    floorplan      outline 117.936 x 147.420 um for k = 546 with the core one row inside the
                   north and south edges, 52.7% at synthesis, 61.8% placed, two macro
                   columns, channel 14.006 um, halo 2.0 um with 0 cells inside, pins 454
                   west, 195 east, 108 north, 8 M7 stripes (33.4% of the width), SLVT 4885
                   of 47371 cells (10.3%), 8 chains
    skew           port registers within 22.7 / 16.3 / 15.7 ps of the mean at SS / TT / FF
                   (at most 47.0), clock pin slew 37.4 ps at TT with the SRAM pins
    hand-off       every GDS shape inside the outline (49 layers), abstract check passed
                   (759 pins by edge, obstructions on M1 to M8, 0 in the M7 stripes), 8
                   chains traced, read-back within 1.6 ps (runs/handoff-2.rst)
    risks          worst loop stage +30.1 ps, bypass +234.5 ps, no M7 wire in a stripe
                   (runs/risks-2.txt)

``make hold-report`` on the release run's final database: 3,338 hold buffers, 391 for
scan inputs only, 1 for SRAM inputs, 2,946 for other ends; 47,371 placed cells.

Main figures
------------

==============================  ======================  ======================
figure                          release 1.0             release 1.1
                                (signoff-10)            (signoff-11, -12)
==============================  ======================  ======================
setup, worst (func, SS)         +35.0 ps                +41.1 ps
hold, worst (SS, TT, FF)        +19.3, +13.5, +9.5 ps   +25.6, +14.1, +7.2 ps
IR drop at SS                   VDD 2.36%, VSS 1.91%    VDD 2.35%, VSS 1.93%
power at SS, workload           64.62 mW                64.45 mW
  of which the macros           45.9 mW (estimate)      45.9 mW (estimate)
  hold buffers                  0.35 mW                 0.16 mW
clock pin slew at TT            34.8 ps                 36.3 ps
port register skew at SS        18.5 ps (own check)     22.7 ps (own check)
solve rate                      64.14 M solves/s        64.14 M solves/s
cells                           39,179 at synthesis,    39,179 at synthesis,
                                53,629 placed           47,371 placed
hold buffers                    9,172 (6,248 scan)      3,338 (391 scan)
cell area                       8,227.4 um2             7,756.7 um2
core area                       17,386.1 um2            17,322.4 um2
utilization, routed             64.3%                   61.8%
wire length                     369,107 um              387,223 um
DRC                             no rule beyond stock,   no rule beyond stock,
                                27,599 stock markers    27,965 stock markers
exceptions                      13                      13
==============================  ======================  ======================

The hand-off set of the release run (GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC
by mode, scan description, manifest naming commit ae559d0 with a clean tree) is in its
``build/handoff``, which is not kept in the repository. What the release does not cover is
listed in the README under Release 1.1.
