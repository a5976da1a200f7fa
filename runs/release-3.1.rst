Release 3.1
===========

Release 3.1 is release 3.0's layout, unchanged and signed off again at both grades, and the
compact derivative ``izumo_mdet_compact``, release 3.0's RTL implemented at 941 ps in
110.592 x 138.240 um (``runs/compact-1.rst``). Its release run, signoff-32, is ``make
release`` from a clean clone of commit 5cac7bc beside the locked limits and testbench, with
``build/`` empty at the start. It took 76 minutes: release 3.0's layout from
synthesis to GDS and views, its own checks and the whole sign-off of its two configurations
side by side, then the same for the derivative and its one configuration, all with the
release bars.

==========  =========================================  ====================================
run         what ran                                   verdict
==========  =========================================  ====================================
signoff-31  ``signoff run --record`` of                SIGNOFF PASS, 28 passed (record
            ``izumo_mdet_compact`` on compact-t1       written, not compared); figures in
            (tree at d689b5d)                          ``runs/signoff.csv``
signoff-32  ``make release`` from a clean clone of     ``izumo_mdet_1g25``: SIGNOFF PASS, 29
            5cac7bc                                    passed, goals 8 of 8, record 17 of
                                                       17; ``izumo_mdet``: SIGNOFF PASS, 30
                                                       passed, goals 6 of 6, faults 1 of 1,
                                                       record 17 of 17;
                                                       ``izumo_mdet_compact``: SIGNOFF PASS, 29 passed, goals 5 of 5, record 17 of 17;
                                                       own checks of both layouts passed
==========  =========================================  ====================================

Both layouts came out byte for byte as in their record runs: release 3.0's final DEF as in
signoff-29 (SHA-256 5d2f3fca...d9b3) and the derivative's as in signoff-31
(15099b93...8745). Between d689b5d and 5cac7bc only documents and run records changed.

What signoff-32 showed besides the verdicts:

- every own check of release 3.0's layout passed as in signoff-29, and its hand-off manifest
  names commit 5cac7bc with a clean tree, cell ``izumo_mdet``, release 3.1, the layout and
  the three configurations;
- every own check of the derivative passed: the four-state reset run, scan shift through all
  eight chains (0 wrong), the floorplan check (60.2% at synthesis, 70.1% placed against its
  72% bar, 616 reserved M7 tracks, SLVT 10.3%), the pins against release 3.0's sides, order
  and layers, spares (416, 0.88%, every site within 17.4 um), skew at SS, TT and FF, the
  hand-off read-back on the views named ``izumo_mdet_compact`` (models within 0.7 ps of the
  flat timing), the risks, and the wrap run on its final netlist;
- the mutants passed with the release bench alone (26 of 30 and 20 of 20) in each
  configuration, since extra benches do not count at a release.

Figures of signoff-32 by configuration (``build/signoff/release_*/report.json``):

=======================================  ================  ================  ================
figure                                   izumo_mdet_1g25   izumo_mdet        izumo_mdet_compact
=======================================  ================  ================  ================
period                                   800 ps            941 ps            941 ps
die area                                 17,386 um2        17,386 um2        15,288 um2
setup at SS                              +27.5 ps          +168.5 ps         +44.4 ps
hold at FF                               +8.3 ps           +8.3 ps           +8.7 ps
solve rate (workload)                    75.45 M/s         64.14 M/s         64.14 M/s
power at SS                              63.01 mW          53.94 mW          52.56 mW
synthesized cells                        43,212            43,212            39,511
wire length                              448,730 um        448,730 um        448,115 um
=======================================  ================  ================  ================

The risks reports of both layouts from this run are ``runs/risks-5.txt``.

Last lines of each configuration (``build/signoff/release_NAME.log``)::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 12 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The make target ended with ``release passed``.
