Release 1.2
===========

Release 1.2 is release 1.1 (commit ae559d0, ``runs/release-1.1.rst``) with ECO 1 made on
its routed database (``runs/eco-1.rst``). Its release run, signoff-16, is ``make
release`` from a clean clone of commit 6ec28ba beside the locked limits and testbench,
with ``build/`` empty at the start, on eight threads. It took 75 minutes: the rebuild of
release 1.1 to GDS and views, ECO 1 on it, the own checks on both layouts, and the whole
sign-off of both configurations with the release bars.

==========  =========================================  ====================================
run         what ran                                   verdict
==========  =========================================  ====================================
signoff-15  ``signoff run --record`` of the ECO        SIGNOFF PASS, 30 passed (record
            configuration on the eco-1 layout          written, not compared); figures in
                                                       ``runs/signoff.csv``
signoff-16  ``make release`` from a clean clone of     ``izumo_mdet``: SIGNOFF PASS, 29
            6ec28ba: release 1.1 rebuilt, ECO 1,       passed, record 17 of 17;
            own checks on both layouts, hand-off set   ``izumo_mdet_eco1``: SIGNOFF PASS,
            of the ECO's layout with read-back,        31 passed, goals 9 of 9, fault
            sign-off of both configurations            caught, record 17 of 17; own checks
                                                       passed on both layouts
==========  =========================================  ====================================

What the run showed besides the verdicts:

- release 1.1's final DEF was rebuilt byte for byte (SHA-256 0a0d9aed...c1ea, checked by
  ``make eco1`` against ``eco/release-1.1.sha256``), so the ``izumo_mdet`` configuration
  signed off release 1.1's own layout again;
- the ECO's final DEF has SHA-256 67b9aeec540020c18045b4065ad0c203dc2e1058a9887efbc4965d9492a389da.
  The record run's DEF was not kept, so identity with it is shown by the figures only:
  the record group compared 17 of 17 figures with signoff-15's record and found them equal;
- the ECO script reported 61 cells added, 25 removed and 116 nets to route, the same as
  eco-1, and the sign-off command's frozen figures are 61 added, 25 removed, 0 resized,
  0 moved and 166 nets routed again.

Sign-off verdict of the ``izumo_mdet`` configuration, release 1.1's layout
(``build/signoff/release.log``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 72 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  crossings    8 of 8 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  lvs          7 of 7 items passed, 395 s
    PASS  bench        16 of 16 items passed, 397 s
    PASS  electrical   13 of 13 items passed, 534 s
    PASS  parasitics   3 of 3 items passed, 540 s
    PASS  slack        36 of 36 items passed, 546 s
    PASS  corners      11 of 11 items passed, 546 s
    PASS  macros       11 of 11 items passed, 806 s
    PASS  routing      6 of 6 items passed, 895 s
    PASS  power        4 of 4 items passed, 896 s
    PASS  coverage     3 of 3 items passed, 897 s
    PASS  rtl          7 of 7 items passed, 977 s
    PASS  ir           2 of 2 items passed, 1189 s
    PASS  gatesim      24 of 24 items passed, 1322 s
    PASS  mutants      2 of 2 items passed, 1338 s
    PASS  drc          3 of 3 items passed, 1379 s
    PASS  exceptions   3 of 3 items passed, 1930 s
    PASS  clocks       16 of 16 items passed, 1930 s
    PASS  constrained  19 of 19 items passed, 1931 s
    PASS  sdc          21 of 21 items passed, 1932 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off verdict of the ``izumo_mdet_eco1`` configuration, release 1.2's layout
(``build/signoff/release_eco1.log``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 83 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  structure    7 of 7 items passed, 116 s
    PASS  grid         7 of 7 items passed, 121 s
    PASS  design       14 of 14 items passed, 217 s
    PASS  crossings    8 of 8 items passed, 284 s
    PASS  frozen       7 of 7 items passed, 295 s
    PASS  equiv        6 of 6 items passed, 303 s
    PASS  electrical   13 of 13 items passed, 316 s
    PASS  parasitics   3 of 3 items passed, 317 s
    PASS  slack        36 of 36 items passed, 332 s
    PASS  corners      11 of 11 items passed, 334 s
    PASS  lvs          7 of 7 items passed, 436 s
    PASS  routing      6 of 6 items passed, 536 s
    PASS  macros       11 of 11 items passed, 646 s
    PASS  coverage     3 of 3 items passed, 763 s
    PASS  bench        16 of 16 items passed, 818 s
    PASS  power        4 of 4 items passed, 930 s
    PASS  drc          3 of 3 items passed, 1090 s
    PASS  mutants      2 of 2 items passed, 1092 s
    PASS  gatesim      24 of 24 items passed, 1093 s
    PASS  ir           2 of 2 items passed, 1132 s
    PASS  rtl          7 of 7 items passed, 1208 s
    PASS  exceptions   3 of 3 items passed, 1306 s
    PASS  clocks       16 of 16 items passed, 1307 s
    PASS  constrained  19 of 19 items passed, 1307 s
    PASS  sdc          21 of 21 items passed, 1308 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 20 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The ``izumo_mdet`` configuration's equiv group passed with this note from the sign-off
command: 918 of 29,995 compare points (the lanes' products) rest on 20,000 random cycles
rather than on a proof. The ECO configuration's equiv group gave no such note.

Own checks of signoff-16 on release 1.1's layout (``own checks passed``) and on the ECO's
(``own checks of ECO 1 passed``)::

    reset-x        PASS on the frozen tree and on the patched copy
    scan-shift     release 1.1: chains 0 to 7 of 1369 1369 1369 1370 1369 1369 1370 160
                   flops; ECO: 1369 1369 1369 1370 1369 1369 1370 161; 1626 bits checked
                   each, 0 wrong
    floorplan      ECO: outline 117.936 x 147.420 um, 52.7% at synthesis, 61.8% placed,
                   halo 2.0 um with 0 cells inside, pins 454 west, 195 east, 108 north,
                   8 M7 stripes (33.4%), SLVT 4885 of 47407 cells (10.3%), 8 chains
    skew           ECO: port registers within 23.0 / 16.3 / 15.7 ps of the mean at SS /
                   TT / FF (at most 47.0), clock pin slew 37.4 ps at TT with the SRAM pins
    hand-off       ECO: every GDS shape inside the outline (49 layers), abstract check
                   passed (759 pins, 0 overlaps with the M7 stripes), 8 chains traced
                   (hclk 161), read-back within 1.6 ps of the flat timing
    risks          ECO: worst loop stage +30.1 ps, bypass +234.5 ps, no signal segment
                   touching a reserved M7 stripe
    eco1-equiv     EQUIVALENT: the ECO's final netlist against release 1.1's, with the
                   17 changed registers cut and the new one free

Head of the hand-off manifest of release 1.2 (``build/eco1/handoff/manifest.txt``)::

    commit  6ec28ba6410028c1d3f33f96308e6dbd07dc8ed3
    tree  clean
    release  1.2
    base  release 1.1, commit ae559d0, final DEF sha256 0a0d9aedbd335412be636d1f0244804c5c4a637f5eae8131df3863cd2863c1ea
    eco  ECO 1 (eco/eco1-rtl.patch, eco/eco1-model.patch, eco/eco1-bench.patch; eco/eco1.tcl on the routed database)

Main figures of release 1.2 (``izumo_mdet_eco1``, signoff-16) beside release 1.1
(``izumo_mdet``, signoff-16, equal to signoff-12):

==============================  ======================  ======================
figure                          release 1.1             release 1.2
==============================  ======================  ======================
setup, worst (func, SS)         +41.1 ps                +41.1 ps
hold, worst (SS, TT, FF)        +25.6, +14.1, +7.2 ps   +25.6, +14.1, +7.2 ps
IR drop at SS                   2.35%                   2.35%
power at SS, workload           64.45 mW                64.45 mW
clock pin slew at TT            36.3 ps                 36.3 ps
cells at synthesis              39,179                  39,406 (patched RTL)
placed cells                    47,371                  47,407
cell area                       7,756.7 um2             7,760.1 um2
wire length                     387,223 um              388,326 um
DRC                             no rule beyond stock,   no rule beyond stock,
                                27,965 stock markers    27,983 stock markers
exceptions                      13                      13
==============================  ======================  ======================

The hand-off set of release 1.2 (GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC by
mode, scan description, manifest) is in the release run's ``build/eco1/handoff``, which is
not kept in the repository. Commits after 6ec28ba change only the README and ``runs/``.
