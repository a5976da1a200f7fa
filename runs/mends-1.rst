Release 3.4: two RTL mends and both layouts again
=================================================

Two faults of the RTL were mended, each with a test that fails on the RTL of aeec0d1 (release
3.3) and passes on the mended RTL, and both cells were laid out again from the new RTL with
release 3.3's flow and two changes of the clock tree stage. Both layouts sign off with every
goal of release 3.3 (release run signoff-48, ``runs/release-3.4.rst``).

Matched-filter buffers
----------------------

``mdet_mf_ingest`` asked for a close whenever the write side's buffer held subcarriers and the
core was disarmed or idle for 64 cycles, without asking whether that buffer was still open. After
the disarm closed buffer 1, ``mdet_mf_store`` moved the write side onto buffer 0, which was closed
and still being read, and the request fired again every cycle, swapping the write side back and
forth. Where it stopped on the buffer that the read side would not read next, a later subcarrier
was never solved or a symbol came from another subcarrier's vector. The close now also needs the
buffer to be open (commit dddda29). The other users of the fill state were read: the ready, the
full close on a beat's last word and the write index already ask for an open buffer, and the read
side only reads and frees a closed one.

The release bench's ``enable`` run gains a directed sweep (a buffer closed by the idle timer, the
next subcarrier in the other buffer, then ``ENABLE`` written 0 and 1 or ``hresetn`` pulsed 0 to 3
clk cycles after its words, for 1 to 3 hclk cycles; 24 cases a variant) and ENABLE drops under
traffic (commit 6087367). On aeec0d1 the run fails at both grades::

    ENABLE drop of 1 hclk cycles 0 clk cycles after B, A of 1, C: 342 of 343 symbols out 700 cycles after the last input
    hresetn pulse of 1 hclk cycles 0 clk cycles after B, A of 1, C: 342 of 343 symbols out 700 cycles after the last input

and the traffic part alone gives symbol 621 with another subcarrier's data at 941 ps. The
directed sweep catches the fault at every run; the traffic part caught it at seed 5 at both
grades but only in about half to four fifths of other seeds.

Counter snapshot
----------------

The core side of ``mdet_sync_handshake`` took a snapshot when the synchronized request was high
and the acknowledge low, and the core reset cleared both the acknowledge and the request
synchronizer. A two-cycle core reset right after the acknowledge rose therefore let the core take
the snapshot again (about seven clk edges later) while the fabric side, which had already sampled
the acknowledge, loaded its counter registers from it.

The first mend (dddda29) took the core reset off the request synchronizer and the acknowledge.
Its record run of ``izumo_mdet`` (signoff-38) failed the extra bench's clock-gate check in the
``core_reset`` run at seed 3: the snapshot register's gate opened at clk edge 75 of a core reset,
where every gate on clk must stay shut from the fifth edge. The second form (63e3ad7) keeps the
reset off both flops, takes no snapshot in reset and lets the acknowledge only fall there::

    take_snapshot = request_sync && !acknowledge && !core_reset
    acknowledge  <= request_sync && (acknowledge || !core_reset)

so the acknowledge rises exactly at the edge that takes a snapshot and never falls while the
request is high. ``make snapshot-sweep`` (``tests/snapshot/snapshot_top.sv``) pulls ``rst_n``
low at the snapshot edge and the next for 100 hclk phases at each grade and checks that the
snapshot register is not loaded between the fabric side's first sample of the acknowledge and
its load. On aeec0d1::

    grade 0.800 ns: 100 phases 12.5 to 2487.5 ps, 100 checked, 40 failed, SNAP_BUSY at most 7 hclk cycles
    grade 0.941 ns: 100 phases 12.5 to 2487.5 ps, 100 checked, 32 failed, SNAP_BUSY at most 7 hclk cycles
    ERROR grade 0.800 ns phase 187.5 ps at 570.800 ns: snapshot register loaded at 546.862 ns, between the first acknowledge sample at 542.050 ns and the held_data load at 547.050 ns

and on 63e3ad7 every case passes, ``SNAP_BUSY`` at most 9 hclk cycles. The release bench's
twelve runs, the extra benches' ten runs at both grades and the sweep pass on both forms.

Layouts
-------

Each layout is a whole run from synthesis to GDS with 8 threads (``make final views``, about
six minutes here), judged by our own checks (``make signoff-checks``) and by the record runs.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - run
     - layout
     - result
   * - own-35
     - derivative, RTL dddda29, placement left as it fell (``sync_pairs_together`` 0, as in
       release 3.3)
     - risks failed: five pairs 3.19 to 4.21 um apart (``g_error_sync[0]`` to ``[3]``,
       ``u_job_open_sync``). The derivative now places its pairs before the tree, as release
       3.0's layout does.
   * - own-36, own-37
     - release 3.0's layout and the derivative on dddda29, the derivative's pairs placed
     - every own check passed; superseded by the second form of the snapshot mend
   * - own-38
     - release 3.0's layout, RTL 63e3ad7
     - the skew check failed at SS: 42.2 ps of port skew against 40, at
       ``u_output.sym_data[2]``. The output registers stood 31 to 46 ps after the register
       mean (``make leaf-arrivals``). Their clock passes the extra ``BUFx4`` ahead of the
       symbol stream's output gate (34.6 ps, since its enable held 22.6 ps at the tree
       stage), the ``ICGx1``, then the gate's own tree: a ``BUFx24`` root that drives one
       ``BUFx16f`` and nothing else, and eight ``BUFx8`` leaves.
   * - (trial)
     - the root buffer removed
     - 40.5 ps at SS: the ``ICGx1`` then drove the wire itself (77 ps slew, 40.9 ps) and
       nothing was gained. Not kept.
   * - own-40
     - the root keeps its place and drives the eight leaves, the ``BUFx16f`` removed
       (commit c051e06)
     - every own check passed; port skew 21.8 ps at SS, 20.7 at TT and 19.7 at FF in the
       skew check, the output registers at +21.6 to +23.9 ps. Final DEF SHA-256
       ced42fbe4f93d239c23572eaf1ac6060a9b0f74a1549a90edcd690d5cfe20ff1.
   * - own-39
     - derivative, RTL 63e3ad7
     - every own check passed: 15 pairs within 3 um, each on one leaf, MTBF 5.04e12 years
       for eight instances, 416 spares. Final DEF SHA-256
       62a80f5ba716a50bf440a174ed8bff366c5388c3e0e53efac2828dba8e071495. The derivative
       never takes the output gate's step, and its DEF came out the same after it.
   * - signoff-42
     - record run of the derivative on the layout of own-39
     - SIGNOFF FAIL on two goals: power 53.953 mW against 53.9, and port skew 46.4 ps in
       ``shift`` at ``u_update.b_file[5][7][30]`` (17.1 ps in ``func``). 27 checks passed.
   * - signoff-43
     - record run of ``izumo_mdet`` on the layout of own-40
     - SIGNOFF FAIL on the port skew goal: 58.8 ps in ``shift`` at
       ``u_update.b_file[3][5][29]`` (23.2 ps in ``func``), early. 28 checks passed.
   * - late-t1
     - the derivative's late branches moved only where the skipped tree buffer takes less
       than twice the lateness (tree stage's estimate)
     - no move was held back: the b register file's slot 5 skipped 43.7 ps for 22.2 ps late.
       Not kept.
   * - own-41, own-42
     - both layouts with ``late_branch_min_depth`` 3 (commit a0f8e36)
     - every own check passed on both. Release 3.0's layout: port skew 19.9, 16.6 and 16.5 ps
       at SS, TT and FF in the skew check, 15 pairs 0.27 to 1.89 um apart, MTBF 5.52e7 years
       at 800 ps and 5.58e12 at 941 ps for eight instances, 507 spares (1.01%). The
       derivative: 15 pairs 0.27 to 1.84 um apart, MTBF 4.96e12 years, 416 spares (0.87%).
       Final DEFs 55b72b888783a8812467ffcbfb1389cf908521ee5dfe862b45f953a8cfff9498 and
       d979f4c77877b50c71a750f3613bd10fc0b11b4e4a64053bd86886a9a9cae2cb.
   * - signoff-45, signoff-46, signoff-47
     - record runs of the three configurations on the layouts of own-41 and own-42
     - ``izumo_mdet`` and ``izumo_mdet_1g25``: SIGNOFF PASS. The derivative met every goal
       (53.84 mW, port skew 32.1 ps, hold +7.35 ps) and failed only because its two pending
       rows, written after signoff-42, named goals that now passed; the rows were removed
       (commit 58f7c04). The figures are in ``runs/signoff.csv``.

In signoff-42 and signoff-43 the late-branch step of the tree stage had moved a gate of the
b register file (slot 3 in release 3.0's layout, slot 5 in the derivative, and in the
derivative the initial guess's entry 0 as well) past a leaf buffer that hangs from the tree's
first level, onto ``clknet_1_0__f_clk``. The tree stage's estimate put that step at 43.7 to
45.4 ps for branches 20 to 26 ps late; on the extracted wires it was worth 60 to 80 ps, and
the registers stood 41 to 59 ps before the mean. A late branch now never moves onto a net
fewer than three buffers below the clock port (``late_branch_min_depth`` in the flow's
settings, both layouts). On the new layouts' extracted wires (``make leaf-arrivals``,
``func`` at SS) every ``clk`` register lies within -21.3 to +38.8 ps of the mean in release
3.0's layout (-63.9 to +43.3 ps in signoff-43's) and within -28.7 to +34.0 ps in the
derivative.

The derivative's power rose from 52.66 mW (release 3.3) to 53.84 mW, 0.065 mW under its goal:
the new layout's wires are 498,074 um against 444,808 um. The margin is small and was not
worked on; the rise was not traced part by part.

The release run signoff-48 rebuilt both layouts from a clean clone of 58f7c04 byte for byte
(``runs/release-3.4.rst``).
