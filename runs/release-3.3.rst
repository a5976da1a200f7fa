Release 3.3
===========

Release 3.3 is the compact derivative ``izumo_mdet_compact`` laid out again with each
synchronizer's stages on one clock leaf (``runs/compact-2.rst``), and release 3.0's layout as
in release 3.2, rebuilt byte for byte. Its release run, signoff-37, is ``make release`` from a
clean clone of commit f37005f beside the locked limits, with ``build/`` empty at the start.
It took 72 minutes (4,322 s), the first eight beside a CI run on the same machine (run
ci-33): release 3.0's layout from synthesis to GDS and views, its own checks and the whole
sign-off of its two configurations side by side, then the same for the derivative and its
one configuration, all with the release bars.

==========  =========================================  ====================================
run         what ran                                   verdict
==========  =========================================  ====================================
signoff-36  ``signoff run --record`` of                SIGNOFF PASS, 28 passed (record
            ``izumo_mdet_compact`` on the layout of    written, not compared); figures in
            compact-j3 (8a4cbad)                       ``runs/signoff.csv``
signoff-37  ``make release`` from a clean clone of     ``izumo_mdet_1g25``: SIGNOFF PASS, 29
            f37005f                                    passed, goals 8 of 8, record 17 of
                                                       17; ``izumo_mdet``: SIGNOFF PASS, 30
                                                       passed, goals 6 of 6, faults 1 of 1,
                                                       record 17 of 17;
                                                       ``izumo_mdet_compact``: SIGNOFF PASS,
                                                       29 passed, goals 5 of 5, record 17 of
                                                       17; own checks of both layouts passed;
                                                       ``release passed``
==========  =========================================  ====================================

Both layouts came out byte for byte as in their record runs: release 3.0's final DEF as in
signoff-33 and signoff-34 (SHA-256 d547a27e...fe87f) and the derivative's as in signoff-36
(a8ee5df4...0c74). Between 8a4cbad and f37005f the layout's inputs did not change; the
commits between them added the long job's power configurations and record, the leaf arrival
report, the risks record ``runs/risks-7.txt`` that ``make mtbf`` reads, the hand-off
manifests' release lines, documents and records.

What signoff-37 showed besides the verdicts:

- every own check of release 3.0's layout passed, as in release 3.2: the four-state reset
  run, scan shift through all eight chains, the floorplan check, the pins, the spares (507,
  1.00%, every site within 14.4 um), skew at SS, TT and FF, the hand-off read-back, the
  risks report with its synchronizer table (15 pairs within 3 um, each on one leaf, only
  the reset gate between) and MTBF (4.91e7 years at 800 ps and 4.96e12 at 941 ps for eight
  instances), the wrap run on the final netlist at both grades, and the capture test with
  its three planted faults;
- every own check of the derivative passed: the same checks, with the pins on release
  3.1's sides, edge order and layers, 416 spares (0.88%, every site within 17.4 um), the
  synchronizer table (15 pairs within 3 um, each on one leaf, only the reset gate between;
  ``synchronizer placement: 15 pairs within 3.0 um, each on one leaf, no added cell
  between``) and an MTBF of 5.01e12 years at 941 ps for eight instances. Its hand-off
  manifest names commit f37005f with a clean tree, cell ``izumo_mdet_compact``, release
  3.3, the layout and the three configurations;
- the mutants passed with the release bench alone in each configuration, 27 of 30 and 20 of
  20, since extra benches do not count at a release.

Figures of signoff-37 by configuration (``build/signoff/release_*/report.json``):

=======================================  ================  ================  ================
figure                                   izumo_mdet_1g25   izumo_mdet        izumo_mdet_compact
=======================================  ================  ================  ================
period                                   800 ps            941 ps            941 ps
die area                                 17,386 um2        17,386 um2        15,288 um2
setup at SS                              +37.9 ps          +178.9 ps         +43.5 ps
setup at TT and FF                       +125.6, +159.8    +266.6, +300.8    +160.3, +217.0
hold at SS, TT and FF                    +12.8, +11.6,     the same          +20.7, +12.7,
                                         +8.2 ps                             +5.7 ps
port skew, ``func`` and ``shift`` at SS  24.9 and 26.3 ps  24.9 and 26.3 ps  26.4 and 27.9 ps
clock-pin slew at TT                     40.6 ps           40.6 ps           37.5 ps
solve rate (workload)                    75.45 M/s         64.14 M/s         64.14 M/s
power at SS                              62.83 mW          53.79 mW          52.66 mW
IR drop, VDD and VSS                     2.07% and 1.70%   1.77% and 1.45%   1.65% and 1.44%
synthesized cells                        43,212            43,212            39,511
wire length                              445,968 um        445,968 um        444,808 um
=======================================  ================  ================  ================

The risks reports of both layouts from this run equal ``runs/risks-7.txt``, which was
assembled before the run from runs own-32 and own-34 on the same DEFs.

Last lines of each configuration (``build/signoff/release_NAME.log``)::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 13 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release passed
