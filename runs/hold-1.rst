Run hold-1: the flow's hold slack against sign-off's, by class of end
=====================================================================

What ran: ``flow/hold_report.tcl`` on the release 1.0 layout (RTL 1d72866, flow of commit
7edd195) behind the clock tree after its repair (``cts`` stage, wires estimated from the
placement) and on the final database with the flow's own extraction, one corner a session;
``scripts/hold_compare.py`` set each end's slack against the worst of both modes in the
per-end tables of a whole sign-off run on the same layout (figures equal to signoff-10).
The difference is flow minus sign-off, over the ends that the flow holds within 30 ps of
zero, since only those decide a repair. A positive difference means that the flow was
optimistic. Every hold slack includes the 8 ps uncertainty.

Behind the tree, before routing (the stage where the repair with the flat 12 ps margin
put in 7,865 of the 9,172 hold buffers):

======  =====  ============  ======  ======  ======  ======
corner  class  ends near 0   mean    p90     p99     max
======  =====  ============  ======  ======  ======  ======
FF      scan   9,350         -1.0    +1.7    +4.7    +9.3
FF      SRAM   354           -4.6    -0.0    +4.5    +8.5
FF      other  2,277         -2.9    +3.1    +7.2    +9.8
SS      scan   75            -17.1   -1.2    +4.6    +4.6
SS      SRAM   0             n/a     n/a     n/a     n/a
SS      other  1             -28.9   -28.9   -28.9   -28.9
======  =====  ============  ======  ======  ======  ======

On the final database, the flow's extraction against sign-off's:

======  =====  ============  ======  ======  ======  ======
corner  class  ends near 0   mean    p90     p99     max
======  =====  ============  ======  ======  ======  ======
FF      scan   9,026         +0.5    +1.2    +2.2    +4.3
FF      SRAM   130           +1.3    +2.8    +4.5    +4.6
FF      other  2,208         -0.8    +1.7    +2.8    +18.7
SS      scan   22            -0.1    +1.0    +1.4    +1.4
======  =====  ============  ======  ======  ======  ======

Reading:

- Hold is decided at FF: at SS almost no end is near zero.
- Behind the tree, 99% of the ends near zero were within 4.7 ps (scan inputs), 4.5 ps
  (SRAM inputs) and 7.2 ps (other ends) of sign-off's slack on the optimistic side. The
  flat 12 ps margin therefore padded almost every scan input to 20 ps, 7 to 8 ps more
  than the estimate error needs.
- On extracted wires the flow is within 2.2 to 4.5 ps (p99), so the routed ECO, whose
  hold repair touches only the ends that miss, with 5 ps in hand, catches what the
  margins behind the tree leave.

Margins set from this run (``flow/settings.tcl``, ``hold_margins``): scan inputs 5 ps,
SRAM inputs 5 ps, other ends 8 ps, each the p99 above rounded up. The repair runs from the
smallest margin up, setting aside for hold the ends of the classes already served
(``repair_hold_by_class`` in ``flow/clock_common.tcl``). The sign-off bar stays the 8 ps
uncertainty of the limits.

The largest single difference on extracted wires, +18.7 ps at
``u_mf_ingest.beat[204]$_DFF_P_/D``, had 10.7 ps of slack at sign-off; it is one end and
was not traced further.

After: the same comparison on the release 1.1 layout, behind the tree with the margins
above (``make hold-report-cts`` in a clean clone of 17cdd60, the layout of signoff-11)
against the per-end tables of signoff-11:

======  =====  ============  ======  ======  ======  ======
corner  class  ends near 0   mean    p90     p99     max
======  =====  ============  ======  ======  ======  ======
FF      scan   9,283         +0.1    +1.2    +2.8    +8.5
FF      SRAM   66            -0.6    +0.3    +0.9    +0.9
FF      other  1,745         -12.0   +1.2    +4.0    +6.4
SS      scan   30            -12.0   +1.4    +3.8    +3.8
======  =====  ============  ======  ======  ======  ======

The p99 of each class stays inside its margin. The worst end at sign-off is a scan input
in lane 6's bank at +7.2 ps, which the flow held at +7.8 ps behind the tree; the routed
ECO found nothing to repair.
