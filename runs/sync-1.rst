Release 3.2: the synchronizers placed together
==============================================

Release 3.0's layout had eight synchronizers whose stages stood more than 3 um apart (46.3 um
for the core enable, then 17.2, 12.8, 11.0, 7.2, 5.6, 3.6 and 3.1 um, ``runs/risks-5.txt``).
Release 3.2 places the second stage of each two-flop synchronizer beside its first, on the
first stage's clock leaf, and lays release 3.0's layout out again (RTL 89e2dc9). This record
gives the trials on the way to the layout of the record runs, in order. Each trial is a
whole layout from synthesis to the final DEF with 8 threads, judged by ``signoff run
signoff/izumo_mdet_1g25.toml --only slack`` (setup at SS at 800 ps, hold at FF) and by the
own checks where named.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - trial
     - change
     - result
   * - sync-t1
     - The step before the tree builder: each second stage beside its first stage, held
       through legalization.
     - Pairs within 1.9 um, but the register tree came out one level shallower and its
       registers 46 ps later on average at SS, and the path from ``sym_ready`` to the
       symbol stream's output gate missed by 28.4 ps at global route. Stopped there.
   * - timing-32a
     - The step after the tree builder, with the join of a split pair to the first stage's
       leaf (4 pairs moved); the ECO as in release 3.1, which repairs setup only where it
       fails.
     - +22.0 ps of setup at SS at 800 ps (``sym_ready`` to ``sym_last``), +8.4 ps of hold at
       FF. The own checks passed: 15 pairs 0.27 to 1.89 um apart, each on one leaf; the
       core enable's settling slack 645 ps against 550 ps in release 3.0's layout. The ECO
       met its bar of 0 ps, so the routed layout passed through it untouched.
   * - timing-32b
     - The same layout, the ECO's timing read against sign-off's.
     - The port budgets count from the register nearest the mean clock arrival, chosen when
       the constraints are read. Read before the extracted wires, that register arrived
       7 ps before sign-off's, and the ECO saw the symbol stream's ready paths 8 ps better
       than sign-off.
   * - timing-32c
     - The ECO repairs setup under 30 ps (the goal of +25 ps and 5 ps more) and reads the
       constraints again once the wires are loaded.
     - +24.6 ps (``sym_ready`` to the output gate's enable, ``u_output.u_output_gate``),
       +7.7 ps of hold at FF. The gate stands two tree levels below the root, about 28 ps
       ahead of the register mean, so its enable has the least time.
   * - timing-32d
     - Behind the tree, the output gate is clocked through one ``BUFx4`` where its enable
       holds less than 35 ps (it read -22.5 ps).
     - +37.9 ps of setup at SS at 800 ps and +8.2 ps of hold. This is the layout of the
       record runs (final DEF SHA-256 d547a27e...fe87f).
   * - compact-s1
     - The derivative laid out again with the step, as a check of leaving it out.
     - Every pair on one leaf, 52.59 mW, +39.8 ps of setup and +8.5 ps of hold at 941 ps,
       but a sign-off port skew of 40.8 ps, over the 40 ps goal. The derivative keeps
       release 3.1's layout (final DEF 15099b93...8745, rebuilt byte for byte).

The layout of the record runs
-----------------------------

The layout of timing-32d (commit 246c87d) was recorded with ``signoff run --record`` at both
grades, runs signoff-33 (``izumo_mdet_1g25``) and signoff-34 (``izumo_mdet``), both SIGNOFF
PASS. Its final DEF, SHA-256 d547a27e9dc95d05a8c9cf440b7307dcf746c8496b59d8dea8822e6c7aafe87f,
is the reference that later rebuilds of release 3.0's layout compare.

==========================  ======================  ======================
figure                      release 3.1 (signoff    release 3.2 (signoff
                            -27, -28, -32)          -33, -34)
==========================  ======================  ======================
setup at SS, 800 ps         +27.5 ps                +37.9 ps
setup at SS, 941 ps         +168.5 ps               +178.9 ps
hold at FF                  +8.3 ps                 +8.2 ps
power at SS, 800 ps         63.01 mW                62.83 mW
power at SS, 941 ps         53.94 mW                53.79 mW
idle power, 800 and 941 ps  32.43 and 27.92 mW      32.33 and 27.81 mW
port skew (sign-off)        21.9 ps func, 25.5 ps   24.9 ps func, 26.3 ps
                            shift                   shift
hold buffers                1,759                   1,794
IR drop at 800 ps           VDD 2.07%, VSS 1.70%    VDD 2.07%, VSS 1.70%
cell area                   8,098.9 um2             8,095.2 um2
wire length                 448,730 um              445,968 um
==========================  ======================  ======================

The own checks (``make signoff-checks``, run own-32) passed on it. The synchronizer
placement table of its risks report, with the settling slack at SS at 800 ps:

=========================================  ========  ===========  ============  =========
synchronizer                               clock     centres      cell between  slack
=========================================  ========  ===========  ============  =========
``u_reset_sync``                           ``clk``   0.65 um      INVx1         660.3 ps
``u_regs.u_armed_sync``                    ``hclk``  0.59 um      NOR2x1        2,353.3 ps
``u_regs.u_clear_sync``                    ``clk``   0.54 um      NOR2x1        653.5 ps
``u_regs.u_enable_sync``                   ``clk``   0.76 um      NAND2x1       646.2 ps
``u_regs.g_error_sync[0]``                 ``hclk``  1.13 um      NOR2x1        2,357.1 ps
``u_regs.g_error_sync[1]``                 ``hclk``  0.27 um      NOR2x1        2,354.6 ps
``u_regs.g_error_sync[2]``                 ``hclk``  0.32 um      NOR2x1        2,354.1 ps
``u_regs.g_error_sync[3]``                 ``hclk``  0.38 um      NOR2x1        2,359.7 ps
``u_regs.g_error_sync[4]``                 ``hclk``  0.49 um      NOR2x1        2,350.9 ps
``u_regs.u_idle_sync``                     ``hclk``  0.27 um      NOR2x1        2,355.7 ps
``u_regs.u_snapshot.u_acknowledge_sync``   ``hclk``  1.40 um      NOR2x1        2,354.7 ps
``u_regs.u_snapshot.u_request_sync``       ``clk``   1.40 um      NOR2x1        652.4 ps
``u_regs.u_running_sync``                  ``hclk``  0.43 um      NOR2x1        2,353.8 ps
``u_regs.u_set_open_sync``                 ``hclk``  0.59 um      NOR2x1        2,354.5 ps
``u_regs.u_job_open_sync``                 ``hclk``  0.27 um      NOR2x1        2,353.9 ps
=========================================  ========  ===========  ============  =========

Each pair stands on one leaf. The cell between is the gate of the second stage's
synchronous reset that synthesis builds; no other cell stands between any pair. The core
enable's settling slack rose from 550.2 ps in release 3.0's layout (46.3 um apart) to
646.2 ps. The MTBF of the 15 synchronizers of eight instances together is 4.9e7 years at
800 ps and 5.0e12 years at 941 ps (risks report, tau 12.41 ps and T_w 3.06 ps).

The derivative, rebuilt byte for byte (run own-33), keeps its pairs 0.54 to 2.81 um apart,
but three of them stand on two leaves, so its risks report fails the rule there
(``u_enable_sync`` on ``clknet_leaf_65_clk`` and ``clknet_leaf_66_clk``,
``u_snapshot.u_acknowledge_sync`` and ``u_job_open_sync`` on two ``hclk`` leaves). Its MTBF
is 4.3e11 years at 941 ps.
