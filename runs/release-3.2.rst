Release 3.2
===========

Release 3.2 is release 3.0's layout laid out again with the synchronizers' stages placed
together (``runs/sync-1.rst``) and signed off at both grades, and the compact derivative
``izumo_mdet_compact`` of release 3.1, rebuilt byte for byte. Its release run, signoff-35, is
``make release`` from a clean clone of commit bd6081b beside the locked limits, with
``build/`` empty at the start. It took 120 minutes, the first 24 beside a CI run on the same
machine: release 3.0's layout from synthesis to GDS and views, its own checks and the whole
sign-off of its two configurations side by side, then the same for the derivative and its
one configuration, all with the release bars.

==========  =========================================  ====================================
run         what ran                                   verdict
==========  =========================================  ====================================
signoff-33  ``signoff run --record`` of                SIGNOFF PASS, 28 passed (record
            ``izumo_mdet_1g25`` on the layout of       written, not compared); figures in
            timing-32d (246c87d)                       ``runs/signoff.csv``
signoff-34  ``signoff run --record`` of                SIGNOFF PASS, 29 passed (record
            ``izumo_mdet`` on the same layout          written, not compared)
signoff-35  ``make release`` from a clean clone of     ``izumo_mdet_1g25``: SIGNOFF PASS, 29
            bd6081b                                    passed, goals 8 of 8, record 17 of
                                                       17; ``izumo_mdet``: SIGNOFF PASS, 30
                                                       passed, goals 6 of 6, faults 1 of 1,
                                                       record 17 of 17;
                                                       ``izumo_mdet_compact``: SIGNOFF PASS,
                                                       29 passed, goals 5 of 5, record 17 of
                                                       17; own checks of release 3.0's layout
                                                       passed, the derivative's failed in
                                                       the risks report (listed)
==========  =========================================  ====================================

Both layouts came out byte for byte as in their record runs: release 3.0's final DEF as in
signoff-33 and signoff-34 (SHA-256 d547a27e...fe87f) and the derivative's as in release 3.1
(15099b93...8745). Between 246c87d and bd6081b the layout's inputs did not change; the
commits between them changed the risks report's make rule (its MTBF section), the wrap run's
start state, the hand-off manifests' release lines, the open items, documents and records.

What signoff-35 showed besides the verdicts:

- every own check of release 3.0's layout passed: the four-state reset run, scan shift
  through all eight chains, the floorplan check, the pins, the spares (507, 1.00%, every
  site within 14.4 um), skew at SS, TT and FF, the hand-off read-back, the risks report with
  its synchronizer table (15 pairs within 3 um, each on one leaf, only the reset gate
  between) and MTBF (4.91e7 years at 800 ps and 4.96e12 at 941 ps for eight instances), the
  wrap run on the final netlist at both grades, and the capture test with its three
  planted faults. Its hand-off manifest names commit bd6081b with a clean tree, cell
  ``izumo_mdet``, release 3.2, the layout and the three configurations;
- every own check of the derivative passed but the risks report, whose synchronizer rule
  failed as listed in ``signoff/pending``: three pairs on two leaves. Its MTBF is 4.27e11
  years at 941 ps. The make target therefore ended with ``release failed: , the compact
  derivative``, after every sign-off run had passed;
- the mutants passed with the release bench alone in each configuration, 27 of 30 and 20 of
  20, since extra benches do not count at a release.

The derivative's check lines from the log::

    u_regs.u_enable_sync.first_stage$_DFF_P_                      0.92 um  between _72642_ (NAND2x1_ASAP7_75t_R) FAIL on two leaves (clknet_leaf_65_clk, clknet_leaf_66_clk)
    u_regs.u_snapshot.u_acknowledge_sync.first_stage$_SDFF_PP0_   2.59 um  between _72317_ (NOR2x1_ASAP7_75t_R) FAIL on two leaves (clknet_leaf_4_hclk, clknet_leaf_3_hclk)
    u_regs.u_job_open_sync.first_stage$_SDFF_PP0_                 2.05 um  between _72147_ (NOR2x1_ASAP7_75t_R) FAIL on two leaves (clknet_leaf_4_hclk, clknet_leaf_2_hclk)
    synchronizer placement FAIL: 3 of 15 pairs break the rule (within 3.0 um, one leaf, no added cell)
    own checks failed: risks

Figures of signoff-35 by configuration (``build/signoff/release_*/report.json``):

=======================================  ================  ================  ================
figure                                   izumo_mdet_1g25   izumo_mdet        izumo_mdet_compact
=======================================  ================  ================  ================
period                                   800 ps            941 ps            941 ps
die area                                 17,386 um2        17,386 um2        15,288 um2
setup at SS                              +37.9 ps          +178.9 ps         +44.4 ps
hold at FF                               +8.2 ps           +8.2 ps           +8.7 ps
port skew, ``func`` and ``shift`` at SS  24.9 and 26.3 ps  24.9 and 26.3 ps  38.4 and 38.6 ps
solve rate (workload)                    75.45 M/s         64.14 M/s         64.14 M/s
power at SS                              62.83 mW          53.79 mW          52.65 mW
IR drop, VDD and VSS                     2.07% and 1.70%   1.77% and 1.45%   1.65% and 1.44%
synthesized cells                        43,212            43,212            39,511
wire length                              445,968 um        445,968 um        448,115 um
=======================================  ================  ================  ================

The derivative's power reads 52.65 mW against 52.56 mW in release 3.1 on the same layout,
because the release bench's workload run changed (7,583 cycles against 7,582).

The risks reports of both layouts from this run are ``runs/risks-6.txt``.

Last lines of each configuration (``build/signoff/release_NAME.log``)::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 53 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS izumo_mdet_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
