Release 1.2
===========

Release 1.2 is release 1.1 (commit ae559d0, ``runs/release-1.1.rst``) with ECO 1 made on
its routed database (``runs/eco-1.rst``). Its release run, signoff-17, is ``make
release`` from a clean clone of commit 8b6ed8b beside the locked limits and testbench,
with ``build/`` empty at the start, on eight threads. It took 76 minutes: the rebuild of
release 1.1 to GDS and views, ECO 1 on it, the own checks on both layouts, and the whole
sign-off of both configurations with the release bars.

==========  =========================================  ====================================
run         what ran                                   verdict
==========  =========================================  ====================================
signoff-15  ``signoff run --record`` of the ECO        SIGNOFF PASS, 30 passed (record
            configuration on the eco-1 layout          written, not compared); figures in
                                                       ``runs/signoff.csv``
signoff-16  ``make release`` from a clean clone of     both configurations SIGNOFF PASS;
            6ec28ba                                    own checks passed on both layouts
signoff-17  ``make release`` from a clean clone of     ``izumo_mdet``: SIGNOFF PASS, 29
            8b6ed8b: release 1.1 rebuilt, ECO 1,       passed, record 17 of 17;
            own checks on both layouts, hand-off set   ``izumo_mdet_eco1``: SIGNOFF PASS,
            of the ECO's layout with read-back,        31 passed, goals 9 of 9, fault
            sign-off of both configurations            caught, record 17 of 17; own checks
                                                       passed on both layouts
==========  =========================================  ====================================

Between 6ec28ba and 8b6ed8b only the simulator's work folder of the ECO's reset-x check
was renamed (to ``build/tb/eco1_sim``), besides the README and ``runs/``. Signoff-16 and
signoff-17 gave the same verdicts group by group, the same figures to the last digit,
the same final DEFs and the same hand-off files, except the GDS, which differs only in
the date stamps of its library and structure records.

What signoff-17 showed besides the verdicts:

- release 1.1's final DEF was rebuilt byte for byte (SHA-256 0a0d9aed...c1ea, checked by
  ``make eco1`` against ``eco/release-1.1.sha256``), so the ``izumo_mdet`` configuration
  signed off release 1.1's own layout again;
- the ECO's final DEF has SHA-256 67b9aeec...89da in both release runs. The record
  run's DEF was not kept, so identity with it is shown by the figures only: the record
  group compared 17 of 17 figures with signoff-15's record and found them equal;
- the ECO script reported 61 cells added, 25 removed and 116 nets to route, the same as
  eco-1, and the sign-off command's frozen figures are 61 added, 25 removed, 0 resized,
  0 moved and 166 nets routed again.

Sign-off verdict of the ``izumo_mdet`` configuration, release 1.1's layout
(``build/signoff/release.log``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 66 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  grid         7 of 7 items passed, 95 s
    PASS  lvs          7 of 7 items passed, 333 s
    PASS  electrical   13 of 13 items passed, 337 s
    PASS  parasitics   3 of 3 items passed, 340 s
    PASS  slack        36 of 36 items passed, 343 s
    PASS  corners      11 of 11 items passed, 343 s
    PASS  macros       11 of 11 items passed, 389 s
    PASS  crossings    8 of 8 items passed, 408 s
    PASS  equiv        6 of 6 items passed, 568 s
    PASS  coverage     3 of 3 items passed, 595 s
    PASS  bench        16 of 16 items passed, 815 s
    PASS  routing      6 of 6 items passed, 1191 s
    PASS  gatesim      24 of 24 items passed, 1225 s
    PASS  mutants      2 of 2 items passed, 1249 s
    PASS  drc          3 of 3 items passed, 1264 s
    PASS  rtl          7 of 7 items passed, 1283 s
    PASS  power        4 of 4 items passed, 1314 s
    PASS  ir           2 of 2 items passed, 1419 s
    PASS  exceptions   3 of 3 items passed, 1738 s
    PASS  constrained  19 of 19 items passed, 1739 s
    PASS  clocks       16 of 16 items passed, 1739 s
    PASS  sdc          21 of 21 items passed, 1740 s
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
    PASS  placement    4 of 4 items passed, 77 s
    PASS  size         2 of 2 items passed, 88 s
    PASS  structure    7 of 7 items passed, 108 s
    PASS  grid         7 of 7 items passed, 133 s
    PASS  design       14 of 14 items passed, 184 s
    PASS  crossings    8 of 8 items passed, 290 s
    PASS  parasitics   3 of 3 items passed, 300 s
    PASS  electrical   13 of 13 items passed, 302 s
    PASS  slack        36 of 36 items passed, 309 s
    PASS  frozen       7 of 7 items passed, 312 s
    PASS  corners      11 of 11 items passed, 316 s
    PASS  equiv        6 of 6 items passed, 322 s
    PASS  bench        16 of 16 items passed, 403 s
    PASS  lvs          7 of 7 items passed, 438 s
    PASS  routing      6 of 6 items passed, 669 s
    PASS  coverage     3 of 3 items passed, 694 s
    PASS  macros       11 of 11 items passed, 709 s
    PASS  power        4 of 4 items passed, 824 s
    PASS  gatesim      24 of 24 items passed, 1051 s
    PASS  mutants      2 of 2 items passed, 1067 s
    PASS  drc          3 of 3 items passed, 1084 s
    PASS  ir           2 of 2 items passed, 1112 s
    PASS  rtl          7 of 7 items passed, 1139 s
    PASS  exceptions   3 of 3 items passed, 1205 s
    PASS  clocks       16 of 16 items passed, 1205 s
    PASS  constrained  19 of 19 items passed, 1205 s
    PASS  sdc          21 of 21 items passed, 1206 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 16 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The ``izumo_mdet`` configuration's equiv group passed with this note from the sign-off
command: 918 of 29,995 compare points (the lanes' products) rest on 20,000 random cycles
rather than on a proof. The ECO configuration's equiv group gave no such note.

Own checks of signoff-17 on release 1.1's layout (``own checks passed``) and on the ECO's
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

    commit  8b6ed8bf0a077e8a47e3863aa9aedb795873e6d3
    tree  clean
    release  1.2
    base  release 1.1, commit ae559d0, final DEF sha256 0a0d9aedbd335412be636d1f0244804c5c4a637f5eae8131df3863cd2863c1ea
    eco  ECO 1 (eco/eco1-rtl.patch, eco/eco1-model.patch, eco/eco1-bench.patch; eco/eco1.tcl on the routed database)

Main figures of release 1.2 (``izumo_mdet_eco1``, signoff-17) beside release 1.1
(``izumo_mdet``, signoff-17, equal to signoff-12):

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
not kept in the repository. Commits after 8b6ed8b change only the README and ``runs/``.
