Release 3.0
===========

Release 3.0 is a new layout of release 2.1's function with a clock gate in front of each
SRAM macro, implemented at 800 ps and signed off for both speed grades. Its release run,
signoff-29, is ``make release`` from a clean clone of commit 914ae01 beside the locked
limits and testbench, with ``build/`` empty at the start. It took 39 minutes: the layout
from synthesis to GDS and views, the own checks with the hand-off set and its read-back,
and the whole sign-off of both configurations side by side with the release bars.

==========  =========================================  ====================================
run         what ran                                   verdict
==========  =========================================  ====================================
signoff-27  ``signoff run --record`` of                SIGNOFF PASS, 28 passed (record
            ``izumo_mdet_1g25`` on layout gates-5      written, not compared); figures in
            (tree at 617b105)                          ``runs/signoff.csv``
signoff-28  the same for ``izumo_mdet``                SIGNOFF PASS, 29 passed (record
                                                       written, not compared)
signoff-29  ``make release`` from a clean clone of     ``izumo_mdet_1g25``: SIGNOFF PASS, 29
            914ae01                                    passed, goals 8 of 8, record 17 of
                                                       17; ``izumo_mdet``: SIGNOFF PASS, 30
                                                       passed, goals 6 of 6, faults 1 of 1,
                                                       record 17 of 17; own checks passed
==========  =========================================  ====================================

The release run rebuilt the final DEF of the record runs' layout byte for byte (SHA-256
5d2f3fca...d9b3). Between 617b105 and 914ae01 only documents, run records, pictures and the
hand-off manifest's release line changed.

What signoff-29 showed besides the verdicts:

- every own check passed: the four-state reset run, scan shift through all eight chains
  (1,369 and 1,370 flops, 163 on ``hclk``, 0 wrong), the floorplan check (55.2% at
  synthesis, 63.8% placed, SLVT 18.4%), pins against release 1.2's table, spares (507,
  1.00%, every site within 14.4 um), skew at SS, TT and FF (worst port register 21.4 ps
  from the mean at SS), the hand-off read-back (models within 0.5 ps of the flat timing),
  the risks, and the wrap run on the final netlist at 941 and 800 ps;
- the hand-off manifest names commit 914ae01 with a clean tree, release 3.0 and both
  grades;
- the mutants passed with the release bench alone (26 of 30 and 20 of 20), since extra
  benches do not count at a release.

Figures of signoff-29 by grade (``build/signoff/release_*/report.json``):

=======================================  =====================  =====================
figure                                   800 ps, release 3.0    941 ps, release 3.0
=======================================  =====================  =====================
setup, SS / TT / FF                      +27.5 / +101.6 /       +168.5 / +242.6 /
                                         +142.4 ps              +283.4 ps
hold, SS / TT / FF (both modes)          +14.8 / +13.4 /        the same
                                         +8.3 ps
solve rate (workload)                    75.45 M/s              64.14 M/s
power at SS                              63.01 mW (2.1: 78.69)  53.94 mW (2.1: 67.25)
  SRAM macros, Liberty                   13.44 mW (27.97)       11.61 mW (23.93)
static IR drop, VDD / VSS                2.07% / 1.70%          1.77% / 1.45%
port skew (sign-off figure), func /      21.9 / 25.5 ps         the same
shift
clock pin slew at TT                     41.0 ps                41.0 ps
synthesized cells, placed cells          43,212, 50,572         the same
wire length                              448,730 um             the same
=======================================  =====================  =====================

Idle power (core enabled, no traffic) comes from the idle configurations on the same
layout, run idle-30: 32.43 mW at 800 ps and 27.92 mW at 941 ps (release 2.1: 59.44 and
50.91 mW).

Sign-off verdict of ``izumo_mdet_1g25`` (``build/signoff/release_izumo_mdet_1g25.log``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 68 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  placement    4 of 4 items passed, 147 s
    PASS  grid         7 of 7 items passed, 254 s
    PASS  lvs          7 of 7 items passed, 336 s
    PASS  electrical   13 of 13 items passed, 344 s
    PASS  parasitics   3 of 3 items passed, 346 s
    PASS  slack        36 of 36 items passed, 348 s
    PASS  corners      11 of 11 items passed, 348 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  crossings    8 of 8 items passed, 638 s
    PASS  routing      6 of 6 items passed, 887 s
    PASS  coverage     3 of 3 items passed, 922 s
    PASS  bench        16 of 16 items passed, 982 s
    PASS  power        4 of 4 items passed, 1081 s
    PASS  macros       11 of 11 items passed, 1202 s
    PASS  rtl          7 of 7 items passed, 1215 s
    PASS  ir           2 of 2 items passed, 1236 s
    PASS  gatesim      24 of 24 items passed, 1238 s
    PASS  drc          3 of 3 items passed, 1254 s
    PASS  mutants      2 of 2 items passed, 1257 s
    PASS  clocks       16 of 16 items passed, 1591 s
    PASS  constrained  19 of 19 items passed, 1591 s
    PASS  exceptions   3 of 3 items passed, 1591 s
    PASS  sdc          21 of 21 items passed, 1592 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Last lines of ``izumo_mdet`` (``build/signoff/release_izumo_mdet.log``)::

    PASS  clocks       16 of 16 items passed, 1688 s
    PASS  exceptions   3 of 3 items passed, 1688 s
    PASS  sdc          21 of 21 items passed, 1689 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 11 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet: 30 passed; not applicable: frozen, antenna, rebuilt, levels
