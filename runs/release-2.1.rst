Release 2.1
===========

Release 2.1 is release 2.0 with ECO 2 (``COUNT_WRAP``, ``ERROR`` bit 5) made in metal on
its routed database, signed off for both speed grades. Its release run, signoff-26, is
``make release`` from a clean clone of commit 17497f9 beside the locked limits and
testbench, with ``build/`` empty at the start. It took 83 minutes: release 2.0's layout
to GDS and views, ECO 2's layout and views, the own checks of both layouts with ECO 2's
hand-off set and its read-back, and the whole sign-off of the four configurations with
the release bars, release 2.0's two side by side and then ECO 2's two.

==========  =========================================  ====================================
run         what ran                                   verdict
==========  =========================================  ====================================
signoff-24  ``signoff run --record`` of                SIGNOFF PASS, 30 passed (record
            ``izumo_mdet_1g25_eco2`` on the eco-2      written, not compared); figures in
            layout, in a clean clone of e66076c        ``runs/signoff.csv``
            beside the lock
signoff-25  the same for ``izumo_mdet_eco2``           SIGNOFF PASS, 30 passed (record
                                                       written, not compared)
signoff-26  ``make release`` from a clean clone of     ``izumo_mdet`` and ``izumo_mdet_1g25``:
            17497f9                                    SIGNOFF PASS, 29 passed, record 17
                                                       of 17 each; ``izumo_mdet_eco2`` and
                                                       ``izumo_mdet_1g25_eco2``: SIGNOFF
                                                       PASS, 31 passed, frozen 16 of 16,
                                                       goals 11 and 12 of 12, faults 2 of 2,
                                                       record 17 of 17; own checks of both
                                                       layouts passed
==========  =========================================  ====================================

Between e66076c and 17497f9 the layout's inputs changed only where the final DEF does not
show it: the abstract's supply pins are made again last, and the spares left are
reported. The release run rebuilt release 2.0's final DEF (SHA-256 0e96befc...e1bf) and
ECO 2's (4fb186b6...7a40) byte for byte, as in the record runs' clone and the working
tree.

What signoff-26 showed besides the verdicts:

- every own check of release 2.0 passed as in signoff-23;
- every own check of ECO 2 passed: the four-state reset run on the copy's testbench, scan
  shift through all eight chains (1,369 to 1,370 flops and 163 on ``hclk``, 1,626 bits
  each, 0 wrong), the copy's floorplan check, pins against release 1.2's table, spares,
  skew at SS, TT and FF (worst port register 25.8 ps from the mean at SS), the hand-off
  read-back (models within 2.7 ps of the flat timing), the risks, the equivalence with
  release 2.0, and the wrap run on the RTL (2.1 and 1.6 s) and on the netlist (12.6 and
  9.3 s) at 941 and 800 ps;
- ECO 2's hand-off manifest names commit 17497f9 with a clean tree, release 2.1 and both
  grades with the ECO's configurations;
- the mutants of each configuration passed with 26 of 30 and 20 of 20 at the default
  draw.

Figures of signoff-26 by grade (``build/signoff/release_*/report.json``):

=======================================  =====================  =====================
figure                                   800 ps, release 2.1    941 ps, release 2.1
=======================================  =====================  =====================
setup, SS / TT / FF                      +35.5 / +108.8 /       +176.5 / +249.8 /
                                         +148.2 ps              +289.2 ps
hold, SS / TT / FF (both modes)          +17.5 / +11.5 /        the same
                                         +5.3 ps
solve rate (workload)                    75.45 M/s              64.14 M/s
power at SS                              78.69 mW               67.25 mW
static IR drop, VDD / VSS                2.75% / 2.26%          2.35% / 1.93%
port skew (sign-off figure, shift)       48.3 ps                48.3 ps
clock pin slew at TT                     40.1 ps                40.1 ps
frozen: added, removed, moved, resized   0, 0, 0, 0             the same layout
nets rerouted                            37                     the same layout
wire length                              477,365 um             the same layout
=======================================  =====================  =====================

Release 2.0's configurations in the same run gave release 2.0's figures of signoff-23
(setup +35.5 and +176.5 ps, hold +5.0 ps at FF, 78.69 and 67.25 mW).

Sign-off verdict of ``izumo_mdet_1g25_eco2`` (``build/signoff/release_izumo_mdet_1g25_eco2.log``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 94 s
    PASS  structure    7 of 7 items passed, 118 s
    PASS  design       14 of 14 items passed, 126 s
    PASS  parasitics   3 of 3 items passed, 278 s
    PASS  electrical   13 of 13 items passed, 280 s
    PASS  placement    4 of 4 items passed, 284 s
    PASS  slack        36 of 36 items passed, 296 s
    PASS  corners      11 of 11 items passed, 296 s
    PASS  frozen       16 of 16 items passed, 318 s
    PASS  grid         7 of 7 items passed, 405 s
    PASS  crossings    9 of 9 items passed, 412 s
    PASS  lvs          7 of 7 items passed, 507 s
    PASS  bench        16 of 16 items passed, 917 s
    PASS  macros       11 of 11 items passed, 954 s
    PASS  equiv        6 of 6 items passed, 959 s
    PASS  power        4 of 4 items passed, 1044 s
    PASS  routing      6 of 6 items passed, 1046 s
    PASS  coverage     3 of 3 items passed, 1146 s
    PASS  ir           2 of 2 items passed, 1466 s
    PASS  gatesim      24 of 24 items passed, 1495 s
    PASS  mutants      2 of 2 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 1548 s
    PASS  rtl          7 of 7 items passed, 1595 s
    PASS  exceptions   3 of 3 items passed, 1626 s
    PASS  constrained  19 of 19 items passed, 1626 s
    PASS  clocks       16 of 16 items passed, 1627 s
    PASS  sdc          21 of 21 items passed, 1628 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       2 of 2 items passed, 38 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet_1g25_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Last lines of the other three (``build/signoff/release_*.log``)::

    PASS  frozen       16 of 16 items passed, 322 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 50 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run again in signoff-26: mutant seeds other than the default draw, and DRC beyond the
deck's drawn windows, as for release 2.0.
