Release 3.3: the derivative laid out again, its synchronizers on one leaf
=========================================================================

Release 3.2 kept the derivative ``izumo_mdet_compact`` byte for byte from release 3.1 (final
DEF 15099b93...8745), and its risks report failed the synchronizer rule: three pairs
(``u_enable_sync``, ``u_snapshot.u_acknowledge_sync``, ``u_job_open_sync``) stood within
3 um but on two clock leaves. Release 3.3 lays the derivative out again, with the RTL frozen
at 89e2dc9, the limits unchanged and release 3.0's layout untouched: its final DEF rebuilt
as d547a27e...fe87f after every change to the shared flow files below.

Each trial is a whole layout from synthesis to GDS with 8 threads (``make PART=compact
THREADS=8 views``, about five minutes here), judged as the plan's section "Release 3.3: the
derivative's synchronizers on one leaf" asks: by sign-off's own timing of its DEF
(``signoff run signoff/izumo_mdet_compact.toml --only slack,clocks,electrical`` with its own
``--out``), kept only with hold at FF of at least +5.0 ps in both modes, port skew of at most
40 ps in both modes, setup met at every corner and the clock-pin slew within the limits.
``make leaf-arrivals`` (``scripts/leaf_arrivals.tcl``) gave the leaves' arrivals against
the register mean at SS, which explain the port skew; the first runs below were made with
its first, uncommitted form, which computed the same figures.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - trial
     - change
     - result
   * - compact-j1
     - Placement untouched (``sync_pairs_together`` 0). Right after the tree builder, each
       split pair's second stage joins its first stage's leaf (``sync_pairs_joined`` 1),
       before the chains are stitched by leaf (review E1). The ECO reads the port budgets
       again on the extracted wires and repairs setup below 10 ps. Routed whole (E2).
     - The tree builder made the same tree as in release 3.1 and the join moved three
       flops (``u_enable_sync`` from ``clknet_leaf_66_clk`` to ``65``, the two ``hclk``
       second stages from leaves 3 and 2 to leaf 4). Every own check passed (run own-j1),
       with all 15 pairs 0.5 to 2.8 um apart on one leaf each. Sign-off: setup +40.5 ps,
       hold +7.95 ps at FF, clock-pin slew 38.1 ps, but port skew 39.99 ps in ``func`` and
       40.29 ps in ``shift``, over the 40 ps goal. Not kept (E4).
   * - (cause)
     - The paths of the latest port registers, read on compact-j1's final layout and on
       release 3.1's.
     - Eight leaves (``clknet_leaf_39_clk`` and ``41`` to ``47``, 191 registers of the
       initial guess, the matched-filter ingest and the sequencer) stood 41 to 42 ps after
       the register mean at SS on both layouts, 53 to 54 ps on the tree stage's estimate.
       Their path passes a ``BUFx4`` (``clkbuf_3_0_0_clk``) that drives six tree buffers
       and took 47 ps at SS, where the tree's other stages took 30 to 44 ps. The late
       branches' rounds moved only single leaves there: with a third round, eight of them
       moved one level up and still stood 38 ps late on the tree stage's estimate, since
       the node above then drove them all (run leaves-r3, not routed). Swapping that
       buffer for a ``BUFx8`` on compact-j1's own wires put the eight leaves at +26 to
       +28 ps, the layout's latest then being other leaves at +28 ps.
   * - compact-j2
     - Behind the late branches, a tree buffer weaker than ``BUFx8`` that heads three or
       more tree buffers or clock gates takes the ``BUFx8``.
     - Two buffers were swapped: ``clkbuf_3_0_0_clk`` and a leaf buffer over seven clock
       gates, which put the b register file's slot 1 branches about 10 ps earlier, to
       -38.8 ps against the mean (own leaf arrivals). Stopped there, before sign-off's
       timing: the rule was narrowed instead.
   * - compact-j3
     - The same rule counting tree buffers only: a buffer that drives clock gates is left
       as balanced.
     - One buffer swapped (``clkbuf_3_0_0_clk``). Sign-off: setup +43.5 ps at SS, hold
       +5.7 ps at FF in both modes (a b register file scan path), port skew 26.4 ps in
       ``func`` and 27.9 ps in ``shift``, clock-pin slew 37.5 ps at TT. Every own check
       passed (run own-34). Kept: final DEF SHA-256
       a8ee5df44c4ed8d6959f001c053398174a38455943b7d59e2e5aa6729a5a0c74, rebuilt byte for
       byte after the settings' comments changed (commit 8a4cbad).

What differs from compact-s1
----------------------------

Release 3.2's trial compact-s1 ran the whole synchronizer step on the derivative: it moved
each second stage, with its reset gate, beside its first stage and held the pairs through a
new legalization, then joined the leaves. That changed the placement, the tree the builder
made on it and the routing, and it read 40.8 ps of port skew. Trial compact-j1 leaves the
placement as signed off in release 3.1, so the tree builder made release 3.1's tree, and
only the join changes three clock pins before the chains are stitched; it still read
40.29 ps, because the 40 ps goal was already held by 1.4 ps only (38.6 ps in ``shift`` in
release 3.1) and the late side sits under one weak tree node. Trial compact-j3 removes
that cause: 12.4 ps less in ``shift`` than compact-j1.

The E1 check in compact-j3, read from the chains of its final netlist: each moved flop's
scan input comes from its own first stage for ``u_enable_sync`` and
``u_snapshot.u_acknowledge_sync``, on the same leaf. ``u_acknowledge_sync``'s second stage
feeds ``u_set_open_sync.second_stage`` on the same leaf 4, and ``u_job_open_sync``'s feeds
its own first stage on leaf 4. Two links cross leaves, as every chain does where one leaf's
group of flops ends: ``u_job_open_sync.second_stage`` follows ``g_error_sync[0]``'s first
stage on ``hclk`` leaf 2, and ``u_enable_sync.second_stage``, the last flop of leaf 65's
group, feeds a lane flop on a gated leaf. The derivative's worst hold at FF is a b register
file scan path (+5.7 ps); no synchronizer's path is among the worst, and the scan shift run
and the capture test passed (run own-34).

The layout of the record run
----------------------------

The layout of compact-j3 (commit 8a4cbad) was recorded with ``signoff run
signoff/izumo_mdet_compact.toml --record`` (run signoff-36): SIGNOFF PASS, 28 checks, goals
5 of 5, 15 figures written to ``runs/signoff.csv``. Its final DEF, SHA-256
a8ee5df44c4ed8d6959f001c053398174a38455943b7d59e2e5aa6729a5a0c74, is the derivative's new
reference. Before and after, on the same release bench:

==============================  ==========================  ==========================
figure                          release 3.1's layout        release 3.3's layout
                                (signoff-35, own-33)        (signoff-36, own-34)
==============================  ==========================  ==========================
final DEF                       15099b93...8745             a8ee5df4...0c74
die area                        15,288 um2                  15,288 um2
setup at SS, 941 ps             +44.4 ps                    +43.5 ps
hold at FF                      +8.7 ps                     +5.7 ps
port skew, ``func``/``shift``   38.4 and 38.6 ps            26.4 and 27.9 ps
power at SS, workload           52.65 mW                    52.66 mW
IR drop, VDD and VSS            1.65% and 1.44%             1.65% and 1.44%
hold buffers                    2,255                       2,254 (run hold-3)
cell area (sign-off)            7,728 um2                   7,705 um2
wire length                     448,115 um                  444,808 um
synchronizers                   0.54 to 2.81 um, three      0.54 to 2.81 um, each on
                                pairs on two leaves         one leaf
MTBF, eight instances, 941 ps   4.3e11 years                5.0e12 years
spares, SLVT                    416, 10.3%                  416, 11.0%
==============================  ==========================  ==========================

The hold margin at FF fell by 3 ps: the worst hold path is now a b register file scan path
(``u_update.b_file[3][2][17]`` to the scan input of ``u_update.b_file[1][7][26]``), between
two of the file's gated branches; the paths were not traced further. The flow's ECO repaired hold
to +9.0 ps on its own extraction (its margin is 9 ps), and sign-off's extraction reads that
path 3.3 ps worse. It stays above the +5.0 ps bar by 0.7 ps; a larger ECO hold margin for
the derivative was not tried. The ``u_enable_sync`` settling slack rose from 747.9 to
790.2 ps, since both its stages now share leaf 65, so the MTBF of eight instances rose tenfold.
The pins, order and outline are release 3.1's (``make check-pins PART=compact``).

Last lines of run signoff-36 (its log, with the notes left out)::

    PASS  clocks       16 of 16 items passed, 1770 s
    PASS  constrained  19 of 19 items passed, 1770 s
    PASS  sdc          21 of 21 items passed, 1772 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS izumo_mdet_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its goals: solve rate 64.14 M/s (at least 33), die area 15,288 um2 (at most 15,300), power
52.655 mW (at most 53.9), hold 0.005715 ns (at least 0.005), port skew 0.027884 ns (at most
0.04). The idle power of this layout is 27.29 mW (run idle-34, against 27.31 mW on release
3.1's).
