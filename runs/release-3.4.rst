Release 3.4
===========

Release 3.4 is the RTL with its two mends (the matched-filter ingest closes only the open
buffer; in a core reset the snapshot handshake takes no snapshot and its acknowledge can only
fall, commits dddda29 and 63e3ad7) and both cells laid out again from it (``runs/mends-1.rst``).
Its release run, signoff-48, is ``make release`` from a clean clone of commit 58f7c04 beside
the locked limits, with ``build/`` empty at the start. It took 67 minutes (4,012 s): release
3.0's layout from synthesis to GDS and views, its own checks and the whole sign-off of its two
configurations side by side, then the same for the derivative and its one configuration, all
with the release bars.

==========  =========================================  ====================================
run         what ran                                   verdict
==========  =========================================  ====================================
signoff-45  ``signoff run --record`` of                every goal met; SIGNOFF FAIL only on
            ``izumo_mdet_compact`` on the layout of    two pending rows that named goals
            own-42 (a0f8e36)                           that now passed, removed in 58f7c04
signoff-46  ``signoff run --record`` of                SIGNOFF PASS, 29 passed (record
            ``izumo_mdet`` on the layout of own-41     written, not compared)
signoff-47  ``signoff run --record`` of                SIGNOFF PASS, 28 passed (record
            ``izumo_mdet_1g25`` on the same layout     written, not compared)
signoff-48  ``make release`` from a clean clone of     ``izumo_mdet_1g25``: SIGNOFF PASS, 29
            58f7c04                                    passed, goals 8 of 8, record 17 of
                                                       17; ``izumo_mdet``: SIGNOFF PASS, 30
                                                       passed, goals 6 of 6, faults 1 of 1,
                                                       record 17 of 17;
                                                       ``izumo_mdet_compact``: SIGNOFF PASS,
                                                       29 passed, goals 5 of 5, record 17 of
                                                       17; own checks of both layouts passed;
                                                       ``release passed``
==========  =========================================  ====================================

Both layouts came out byte for byte as in their own checks and record runs: release 3.0's
final DEF SHA-256 55b72b888783a8812467ffcbfb1389cf908521ee5dfe862b45f953a8cfff9498 (own-41,
signoff-46 and signoff-47) and the derivative's
d979f4c77877b50c71a750f3613bd10fc0b11b4e4a64053bd86886a9a9cae2cb (own-42, signoff-45).
Between a0f8e36 and 58f7c04 the layout's inputs did not change; 58f7c04 wrote the record
runs' figures, removed the two pending rows and added the risks record ``runs/risks-8.txt``.

What signoff-48 showed besides the verdicts:

- every own check of release 3.0's layout passed: the four-state reset run, scan shift
  through all eight chains, the floorplan check (utilization 63.5% placed, SLVT share 23.1%
  of 25), the pins (759, order kept), the spares (507, 1.01%, every site within 14.4 um),
  skew at SS, TT and FF, the hand-off read-back (models within 0.7 ps of flat timing at every
  interface), the risks report with its synchronizer table (15 pairs 0.27 to 1.89 um apart,
  each on one leaf, one cell between) and MTBF (5.52e7 years at 800 ps and 5.58e12 at 941 ps
  for eight instances), the wrap run on the final netlist at both grades, and the capture test
  (32 patterns, 9,749 flops compared in each) with its three planted faults;
- every own check of the derivative passed: the same checks, with the pins on release 3.1's
  sides, edge order and layers, utilization 70.1% of 72, SLVT share 11.8%, 416 spares (0.87%,
  every site within 17.4 um), models within 0.7 ps, 15 pairs 0.27 to 1.84 um apart, each on
  one leaf, and an MTBF of 4.96e12 years at 941 ps for eight instances. Each hand-off manifest
  names commit 58f7c04 with a clean tree, release 3.4, the layout and its configurations;
- the mutants passed with the release bench alone in each configuration, 27 of 30 and 20 of
  20, since extra benches do not count at a release.

Figures of signoff-48 by configuration (``build/signoff/release_*/report.json``):

=======================================  ================  ================  ================
figure                                   izumo_mdet_1g25   izumo_mdet        izumo_mdet_compact
=======================================  ================  ================  ================
period                                   800 ps            941 ps            941 ps
die area                                 17,386 um2        17,386 um2        15,288 um2
setup at SS                              +37.1 ps          +178.1 ps         +47.1 ps
setup at TT and FF                       +113.7, +150.3    +254.7, +291.3    +195.6, +253.6
hold at SS, TT and FF                    +23.1, +15.4,     the same          +11.6, +10.1,
                                         +8.3 ps                             +7.35 ps
port skew, ``func`` and ``shift`` at SS  18.7 and 36.6 ps  18.7 and 36.6 ps  14.7 and 32.1 ps
clock-pin slew at TT                     37.7 ps           37.7 ps           41.8 ps
solve rate (workload)                    75.45 M/s         64.14 M/s         64.14 M/s
power at SS                              63.23 mW          54.15 mW          53.84 mW
IR drop, VDD and VSS                     2.07% and 1.70%   1.77% and 1.45%   1.66% and 1.45%
synthesized cells                        43,230            43,230            39,123
placed cells                             50,111            50,111            47,752
wire length                              435,845 um        435,845 um        498,074 um
=======================================  ================  ================  ================

The derivative's port skew in ``func`` is 14.7, 17.4 and 20.6 ps at SS, TT and FF; release
3.0's layout's 18.7, 17.6 and 17.2 ps. The figure in ``shift`` is the goal's: in release 3.0's
layout at ``u_update.b_file[7][6][9]``, 36.6 ps after the mean, in the derivative at
``u_update.sum_b[31]``, 32.1 ps after it.

In the same clone after the run, on the same layouts: ``make hold-report`` gave 1,691 hold
buffers in release 3.0's layout (266 on scan inputs, 102 with an SRAM load; run hold-4) and
1,952 in the derivative (283 and 264; hold-5), and the idle and long-job configurations with
``--only power`` gave 32.51 mW idle at 800 ps, 28.01 mW at 941 ps and 27.45 mW on the
derivative (idle-35 to idle-37), 57.34 mW over the release bench's 16-RB job and 57.27 mW over
the workload's rate window at 941 ps (longjob-3, ratewin-2).

Last lines of each configuration (``build/signoff/release_NAME.log``)::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 12 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release passed
