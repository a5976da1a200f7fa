Release 2.0
===========

Release 2.0 is one new layout of release 1.2's function, with ECO 1 merged into the
source, implemented at 800 ps and signed off for both speed grades: the 1.25 GHz grade
(``izumo_mdet_1g25``, 800 ps) and the specification's 1.0625 GHz grade (``izumo_mdet``,
941 ps). Its release run, signoff-23, is ``make release`` from a clean clone of commit
67f4075 beside the locked limits and testbench, with ``build/`` empty at the start, on
eight threads. It took 64 minutes: synthesis and the layout to GDS and views, the own
checks, the hand-off set with its read-back, and the whole sign-off of both
configurations with the release bars.

==========  =========================================  ====================================
run         what ran                                   verdict
==========  =========================================  ====================================
signoff-21  ``signoff run --record`` of                SIGNOFF PASS, 28 passed (record
            ``izumo_mdet_1g25`` on layout-800-5, in    written, not compared); figures in
            a clean clone of e512ff9 beside the lock   ``runs/signoff.csv``
signoff-22  the same for ``izumo_mdet``                SIGNOFF PASS, 28 passed (record
                                                       written, not compared)
signoff-23  ``make release`` from a clean clone of     ``izumo_mdet``: SIGNOFF PASS, 29
            67f4075: synthesis, layout, views, own     passed, record 17 of 17;
            checks, hand-off set with read-back,       ``izumo_mdet_1g25``: SIGNOFF PASS,
            sign-off of both configurations            29 passed, goals 4 of 4, record 17
                                                       of 17; own checks passed
==========  =========================================  ====================================

Between e512ff9 and 67f4075 only documents, ``runs/`` and the spare list's writer changed
(``scripts/check_spares.py`` gained its list options before e512ff9), so the release run
rebuilt layout-800-5: its final DEF has SHA-256 0e96befc...e1bf, the same as the record
runs' clone and the working tree's build.

What signoff-23 showed besides the verdicts:

- every own check passed: reset-x, scan shift through all eight chains (1,626 bits each,
  0 wrong), the floorplan (outline, 54.4% at synthesis and 62.9% placed, macros, halos,
  pins by edge, routing layers, the M7 reservation, 21.4% SLVT, eight chains), skew at
  SS, TT and FF (worst port register 25.8 ps from the mean at SS, limit 40 ps; clock pin
  slew 41.8 ps at TT), pins against release 1.2's table, spares (507 cells, 1.03%, every
  site within 14.39 um), the hand-off read-back (models within 2.7 ps of the flat timing)
  and the risks;
- ``make hold-report`` on the release build counts 1,846 hold buffers (300 on scan
  inputs, 431 with an SRAM input among their loads, 1,115 on other ends);
- the hand-off manifest names commit 67f4075 with a clean tree, release 2.0 and both
  grades with their SDC files and configurations.

Figures of signoff-23 by grade (``build/signoff/release_*/report.json``; power by part
with ``scripts/power_parts.py``):

=======================================  ====================  ====================
figure                                   ``izumo_mdet_1g25``   ``izumo_mdet``
=======================================  ====================  ====================
period                                   800 ps                941 ps
setup, SS / TT / FF                      +35.5 / +109.1 /      +176.5 / +250.1 /
                                         +147.9 ps             +288.9 ps
hold, SS / TT / FF (both modes)          +18.2 / +11.9 /       the same
                                         +5.0 ps
solve rate (workload)                    75.45 M/s             64.14 M/s
power at SS                              78.69 mW              67.25 mW
  SRAM macros, Liberty                   27.97 mW              23.93 mW
  macro allowance of the limits          25.88 mW              22.00 mW
  flops                                  7.50 mW               6.43 mW
  clock tree and gates                   3.00 mW               2.57 mW
  hold buffers                           0.08 mW               0.07 mW
  spare cells                            0.05 mW               0.05 mW
  other logic                            14.21 mW              12.20 mW
static IR drop, VDD / VSS                2.75% / 2.26%         2.35% / 1.93%
port skew (sign-off figure, shift)       48.3 ps               48.3 ps
clock pin slew at TT                     40.1 ps               40.1 ps
synthesized cells, placed cells          41,918, 49,438        the same
wire length                              477,077 um            the same
=======================================  ====================  ====================

Sign-off verdict of ``izumo_mdet_1g25`` (``build/signoff/release_izumo_mdet_1g25.log``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  placement    4 of 4 items passed, 52 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  lvs          7 of 7 items passed, 285 s
    PASS  parasitics   3 of 3 items passed, 296 s
    PASS  electrical   13 of 13 items passed, 296 s
    PASS  slack        36 of 36 items passed, 299 s
    PASS  corners      11 of 11 items passed, 299 s
    PASS  crossings    8 of 8 items passed, 319 s
    PASS  macros       11 of 11 items passed, 635 s
    PASS  power        4 of 4 items passed, 719 s
    PASS  ir           2 of 2 items passed, 881 s
    PASS  bench        16 of 16 items passed, 901 s
    PASS  coverage     3 of 3 items passed, 970 s
    PASS  drc          3 of 3 items passed, 982 s
    PASS  gatesim      24 of 24 items passed, 989 s
    PASS  mutants      2 of 2 items passed, 1027 s
    PASS  rtl          7 of 7 items passed, 1129 s
    PASS  routing      6 of 6 items passed, 1163 s
    PASS  constrained  19 of 19 items passed, 1481 s
    PASS  exceptions   3 of 3 items passed, 1481 s
    PASS  clocks       16 of 16 items passed, 1481 s
    PASS  sdc          21 of 21 items passed, 1482 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off verdict of ``izumo_mdet`` (``build/signoff/release_izumo_mdet.log``), last lines::

    PASS  slack        36 of 36 items passed, 267 s
    PASS  power        4 of 4 items passed, 1046 s
    PASS  ir           2 of 2 items passed, 1145 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
