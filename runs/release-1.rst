Release 1.0
===========

Release 1.0 is commit 7edd195, RTL 1d72866, at the outline fixed at RTL
freeze. Three whole runs of the sign-off command judged its layout with the release bars,
in both modes at SS, TT and FF, at eight jobs. The figures of all three are the same to
the last digit, and the record check compared them with ``runs/signoff.csv`` in each.

==========  =========================================  ====================================
run         what ran                                   verdict
==========  =========================================  ====================================
signoff-8   ``signoff run --release`` on the layout    SIGNOFF PASS, 29 passed, 5 not
            built at 3b34579, the first commit with    applicable
            the outline goal in the locked limits
signoff-9   ``make release`` from a clean clone of     SIGNOFF PASS, 28 passed, 6 not
            7edd195 under ``/var/cache``               applicable (lock among them)
signoff-10  ``make release`` from a clean clone of     SIGNOFF PASS, 29 passed, 5 not
            7edd195 beside the project's lock          applicable
==========  =========================================  ====================================

signoff-9 is a true release run, but its clone had no lock beside it, so the lock check
had nothing to compare and was not applicable. signoff-10 repeats it where the lock can be
compared, and it is the release run that the README names. Both rebuilt the block from
synthesis to GDS, the hand-off set and its read-back, and ran the own checks.

The locked limits now carry the outline as a goal on ``die_area_um2`` (17,386.0 to
17,386.3 um2). The die measures 17,386.1 um2 (117.936 x 147.420 um), so the goal is met.

Report lines of signoff-10::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 61 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  electrical   13 of 13 items passed, 378 s
    PASS  parasitics   3 of 3 items passed, 378 s
    PASS  slack        36 of 36 items passed, 382 s
    PASS  corners      11 of 11 items passed, 384 s
    PASS  lvs          7 of 7 items passed, 386 s
    PASS  crossings    8 of 8 items passed, 416 s
    PASS  macros       11 of 11 items passed, 558 s
    PASS  coverage     3 of 3 items passed, 734 s
    PASS  bench        16 of 16 items passed, 970 s
    PASS  routing      6 of 6 items passed, 1125 s
    PASS  power        4 of 4 items passed, 1138 s
    PASS  drc          3 of 3 items passed, 1281 s
    PASS  mutants      2 of 2 items passed, 1288 s
    PASS  gatesim      24 of 24 items passed, 1290 s
    PASS  ir           2 of 2 items passed, 1339 s
    PASS  rtl          7 of 7 items passed, 1397 s
    PASS  exceptions   3 of 3 items passed, 1757 s
    PASS  constrained  19 of 19 items passed, 1758 s
    PASS  clocks       16 of 16 items passed, 1758 s
    PASS  sdc          21 of 21 items passed, 1760 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks (the same lines in signoff-9 and signoff-10)::

    reset-x        PASS
    scan-shift     chain 0 to 7: 1369 1369 1369 1370 1369 1369 1370 160 flops, 1626 bits
                   checked each, 0 wrong
    floorplan      outline 117.936 x 147.420 um for k = 546, 52.5% at synthesis, 64.3% placed,
                   two macro columns, channel 14.006 um, halo 2.0 um with 0 cells inside,
                   pins 454 west, 195 east, 108 north, 8 M7 stripes (33.4% of the width),
                   SLVT 6065 of 53629 cells (11.3%)
    skew           port registers within 18.6 / 13.8 / 11.0 ps of the mean at SS / TT / FF
                   (at most 47.0), clock pin slew 40.8 ps at TT with the SRAM pins
    hand-off       abstract check passed (759 pins by edge, obstructions on M1 to M8, 0 in
                   the M7 stripes), 8 chains traced, read-back within 2.7 ps
    risks          worst loop stage +31.0 ps, bypass +223.5 ps, no M7 wire in a stripe

Main figures
------------

==============================  =====================================================
figure                          signoff-8, signoff-9 and signoff-10
==============================  =====================================================
setup, worst (func, SS)         +35.0 ps
hold, worst (SS, TT, FF)        +19.3, +13.5, +9.5 ps, in func and shift alike
IR drop at SS                   VDD 2.36% (14.9 mV), VSS 1.91% (12.0 mV)
power at SS, workload           64.6 mW, of which the macros 45.9 mW (estimate)
clock pin slew at TT            34.8 ps (registers), 40.8 ps with the SRAM pins
port register skew at SS        18.5 ps (clk), 5.0 ps (hclk)
solve rate                      64.14 M solves/s
cells                           39,179 at synthesis, 53,629 placed
DRC                             no rule beyond stock, 27,599 stock markers
exceptions                      13
==============================  =====================================================

What the release does not cover is listed in the README under Release 1.0.
