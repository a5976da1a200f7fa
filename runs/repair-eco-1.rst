First ECO on the routed database
================================

The ECO stage opened the routed database, extracted it and repaired setup and hold before an
incremental route. It reported a hold miss of 24 ps over many scan paths, resized 5,521 cells,
removed the wires of 7,157 nets and routed them again. The same layout had shown +12 ps of hold
at the end of the routing stage.

Diagnosis
---------

The worst hold path read as a scan path with no wire delay at all::

  u_update.b_file[2][7][6]/QN -> u_update.residual_real[23]/SI
  launch clock 137.3 ps, capture clock 202.1 ps, wire 0.00 ps      slack -23.9 ps

The router keeps its own extraction and hands it to the timer only through a SPEF file. The
routing stage had therefore reported global-route estimates, and the ECO first timed a design
with no wires at all and then repaired on placement estimates. Its repairs answered neither the
routed layout nor sign-off. The router's log excerpt is kept with the tool notes.

Fix
---

- Every stage after routing writes its extraction to a SPEF file and reads it back
  (``route.spef``, ``eco.spef``), and the ECO starts from the routing stage's SPEF rather than
  extracting in the session that it saves.
- The ECO repairs only what fails on those wires, and passes a layout that meets timing through
  unchanged, so that no cell moves without a reason.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold WNS as the ECO read it (ps)
     - -23.9 (no wires)
     - +6.3 (extracted)
   * - cells resized by the ECO
     - 5,521
     - 0
   * - nets routed again by the ECO
     - 7,157
     - 0
