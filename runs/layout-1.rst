Runs layout-1 and signoff-11: hold buffers and lanes at the frozen RTL and outline
==================================================================================

RTL 1d72866 and the outline of release 1.0 are unchanged. Two layouts were built and
judged against release 1.0 (run signoff-10, commit 7edd195):

* layout-1 (the flow of commit a944f8b, before the lanes were gathered): the core one row inside the
  north and south edges, the chains stitched again by clock leaf behind the tree, the
  SRAM clock buffers fed two tree levels above the leaves and standing at the pins, and
  hold margins of 5, 5 and 8 ps by class (run hold-1). Its whole sign-off run was
  stopped once layout-2 was chosen, so only the flow's own figures exist for it.
* layout-2 (the same flow with the lanes gathered after the first global placement, run
  lanes-1; built from the working tree of commit 468afe8 at six threads): judged by a
  whole run of the sign-off command with ``--record`` (signoff-11, SIGNOFF PASS, 28
  checks). Clean clones of 468afe8 and of 17cdd60 at eight threads rebuilt it with the same
  final DEF, byte for byte, and so did the release run (signoff-12, commit ae559d0).

===================================  ==================  ==================  ==================
figure                               release 1.0         layout-1            layout-2
                                     (signoff-10)        (flow)              (signoff-11)
===================================  ==================  ==================  ==================
hold buffers behind the tree         7,865               2,062               1,682
hold buffers on global routes        1,307               1,209               1,656
hold buffers in all                  9,172               3,271               3,338
  scan inputs only                   6,248               479                 391
  SRAM inputs                        1,167               174                 1
  other ends                         1,757               2,618               2,946
placed cells (floorplan check)       53,629              48,159              47,371
cell area                            8,227.4 um2                             7,756.7 um2
utilization, routed                  64.3%                                   61.8%
wire length                          369,107 um                              387,223 um
vias                                 533,638                                 519,971
setup, SS (sign-off)                 +35.0 ps                                +41.1 ps
setup, SS (flow, routed)             +31.0 ps            +27.4 ps            +30.1 ps
hold, SS / TT / FF (sign-off)        +19.3 / +13.5 /                         +25.6 / +14.1 /
                                     +9.5 ps                                 +7.2 ps
hold, worst (flow, routed)           +7.6 ps             +8.4 ps             +7.5 ps
global route congestion report       107 gcell edges     70                  31
power at SS, workload                64.62 mW                                64.45 mW
  SRAM macros (Liberty)              23.93 mW                                23.93 mW
  macro allowance of the limits      22.00 mW                                22.00 mW
  flops                              6.30 mW                                 6.36 mW
  clock tree and clock gates         2.74 mW                                 2.69 mW
  hold buffers                       0.35 mW                                 0.16 mW
  other logic and repair buffers     9.30 mW                                 9.30 mW
  leakage (within the total)         1.83 mW                                 1.79 mW
IR drop, VDD / VSS                   2.36% / 1.91%                           2.35% / 1.93%
SLVT share                           11.3%                                   10.3%
===================================  ==================  ==================  ==================

Hold buffers are counted by ``make hold-report`` on each final database, placed cells as
the floorplan check counts them (no macros, taps or fill), power by part with
``scripts/power_parts.py`` from each run's report of instance power. The release 1.0
figures of the flow come from its build, which was kept; its sign-off figures from a
whole run on that build, equal to signoff-10. Empty cells were not measured.

Limiting paths
--------------

=====================  ==========================================================  ========
check                  path (sign-off)                                             slack
=====================  ==========================================================  ========
setup, SS, 1.0         ``g_lane[2].u_lane.operand[2]`` to ``product_rr[20]``        +35.0 ps
setup, SS, layout-2    ``g_lane[2].u_lane.operand[14]`` to ``product_ri[22]``       +41.1 ps
                       (then the initial guess's multiply, +41.2 ps, and the
                       update's S1 stage, +42.3 ps)
hold, FF, 1.0          ``u_update.b_file[2][0][14]`` to ``b_file[0][6][14]`` (SI)   +9.5 ps
hold, FF, layout-2     ``g_lane[6].u_lane.bank[5][9]`` to ``bank[7][9]`` (SI)       +7.2 ps
=====================  ==========================================================  ========

Both worst setup paths are the lanes' multiply stage (M1 of the loop). Both worst hold
paths are scan inputs fed straight from a neighbour on the same leaf.

Reading
-------

- Hold buffers fell by 64%, from 9,172 to 3,338, and those that serve only scan inputs
  from 6,248 to 391. The SRAM inputs need one, against 1,167.
- Buffers on other ends rose from 1,757 to 2,946. Sampled in the channel, they hold the
  Gram and matched-filter input registers against their ports, whose minimum input delay
  is 0; why their number rose with the new tree was not traced.
- The design lost 6,258 placed cells and 471 um2 of cell area; routed utilization fell
  from 64.3% to 61.8%.
- Wire length rose by 4.9%. Gathering the lanes lengthened the bypass and the Gram read
  wires to the lanes farthest from the update's result and from the channel (run lanes-1
  and ``runs/risks-2.txt``).
- Power fell by 0.17 mW; the hold buffers' share fell from 0.35 to 0.16 mW. Most of the
  block's power is the macros' estimate, which the layout does not touch.
- Setup at SS improved to +41.1 ps. Hold at FF fell to +7.2 ps with the smaller margins,
  within the limits' 8 ps uncertainty, which every hold figure already includes.
