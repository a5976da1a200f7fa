ECO 1 on release 1.1's routed database
======================================

ECO 1 makes the three changes of release 1.2 (void long sets, the ERROR response for
writes to read-only registers, the ``BUS_ERROR`` flag) on release 1.1's routed database.
``make eco1`` rebuilt release 1.1 from this tree, found its final DEF equal byte for byte
to release 1.1's (SHA-256 0a0d9aed...c1ea, ``eco/release-1.1.sha256``), applied the
patches to a copy of the tree, synthesized the copy's RTL and ran ``eco/eco1.tcl`` on the
routed database, then the flow's repair, final and view stages on ``build/eco1``. The ECO
script takes 17 s, and the whole of ``make eco1`` about 3 minutes on eight threads.

Cones
-----

Seventeen registers change their next state and one is new (plan, section Functional
ECO). Their fan-in cones in the copy's synthesis hold 90 cells. Thirty of them already
stand in the layout with the same function and input nets, so the ECO takes those and
adds 60 gates and the flop. The gates that fed only the old next-state logic, 25 cells,
were left without load and removed.

==========  ==========================================================================
cells       by kind
==========  ==========================================================================
added 61    INV 12, AO32 10, OR2 6, OR3 6, AO21 4, AND3 3, AND2 2, AND4 1, NAND2 2,
            NOR2 1, AOI22 1, OA22 1, OA33 2, OA332 2, OAI21 1, OAI22 2, OR4 2, OR5 2, and
            the scan flop SDFHx1 of ``u_regs.bus_error``
removed 25  AO32 10, INV 5 (one of them a repair buffer of the router), OAI22 2, OAI21 2,
            AO21 2, OA331 1, OA22 1, AND4 1, AND3 1
==========  ==========================================================================

Places
------

Every start cell was locked while the new cells were legalized, so each new cell took the
free site nearest to the mean of its pins. The mean move from that point is 2.8 um; 19
cells moved more than 5 um, and ``eco1_cell_7`` 10.0 um, because the Gram ingest's
cells stand against the halo of the Gram SRAM column and the free sites there lie along
the halo. The new flop stands 1.8 um from ``u_regs.data_word[0]``, ahead of which it
joined the ``hclk`` chain, on that flop's leaf ``clknet_leaf_2_hclk``.

.. image:: eco1_gram_ingest.png
   :width: 300

.. image:: eco1_ahb.png
   :width: 600

New cells are red, the new flop dark red, the places of the removed cells are outlined
in blue, and the old cells are grey. The first picture is the Gram ingest's corner (x 21
to 33 um, y 131 to 147 um, with the Gram column's halo on the right), the second the AHB
register block under the north edge (x 46 to 103 um, y 116 to 147 um). The pictures are
written by ``eco/eco1_picture.py`` (``make eco1-pictures``).

Frozen figures
--------------

The sign-off command compared the ECO's final DEF with release 1.1's (record run
signoff-15): ports, pins, pin order, outline, clock tree and placement are kept, with the
25 removed cells and the new flop as the named exceptions.

=============  =====  =====================================================
figure         value  target
=============  =====  =====================================================
cells_added    61     at most 150, fill aside
cells_removed  25     at most 100, fill aside
cells_resized  0
cells_moved    0      no start cell moved
nets_rerouted  166    116 nets lost their wires, the router moved 50 more
=============  =====  =====================================================

Timing
------

Release 1.1's layout rebuilt from this tree (signoff-14, slack only) against the ECO's
(signoff-15), worst slack by mode and corner in ps:

=====  ======  ===========  ===========  ==========  ==========
mode   corner  setup 1.1    setup ECO    hold 1.1    hold ECO
=====  ======  ===========  ===========  ==========  ==========
func   SS      +41.1        +41.1        +25.6       +25.6
func   TT      +173.1       +172.9       +14.1       +14.1
func   FF      +232.2       +232.1       +7.2        +7.2
shift  SS      +673.2       +673.4       +25.6       +25.6
shift  TT      +762.6       +762.9       +14.1       +14.1
shift  FF      +811.8       +811.9       +7.2        +7.2
=====  ======  ===========  ===========  ==========  ==========

The worst paths of the block are those of release 1.1. The limiting paths through the
new cells, read by ``eco/eco1_paths.tcl`` on the final database with the flow's
constraints, one corner a session:

=======================================  ====================================  =========
start                                    end                                   slack
=======================================  ====================================  =========
``u_gram_ingest.row_count[0]``           ``u_gram_ingest.set_blocks[8]``       +404.6 ps setup, SS
``haddr[2]``                             ``u_regs.hrdata[4]``                  +606.0 ps setup, SS
``hwrite``                               ``u_regs.data_write``                 +17.0 ps hold, FF
``u_regs.bus_error``                     ``u_regs.data_word[0]`` (scan input)  +20.0 ps hold, FF
=======================================  ====================================  =========

The flow's repair stage found setup and hold met in both modes and changed nothing, so
no repair buffer was added.

Equivalence
-----------

``make eco1-equiv`` proves the ECO's final netlist equal to release 1.1's at every
register and output except the 17 changed registers, whose next-state inputs are cut to
free ports in both, and the new register, whose output is a free port:

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
    register by register, assuming inputs held at constants: scan_en=0; control_rule: off

The outputs that the changes name, ``hreadyout``, ``hresp`` and ``hrdata[4]``, come each
from one of the changed registers. The check is the ECO configuration's fault
``eco1_register_left_out``: with ``u_regs.hresp`` left off the cut list it fails
(NOT-EQUIVALENT, ``u_regs.hresp`` named as the point that differs).

What failed on the way
----------------------

- The dead-logic sweep first stopped on a net that it had already removed, since one net
  fed two removed gates. The sweep now holds net names and looks them up.
- The first equivalence job left the new register in the ECO's netlist and got no answer
  (a point rests on a register without a partner). Deleting the register left an
  undriven net, which the checker refuses. Its output is now driven from an input port
  that the release's netlist declares too.
- The frozen table first named the fill (``FILLER_*``) among the exceptions, as the job
  asked. The sign-off command leaves fill out of the placement comparison and fails an
  exception that matches no change (signoff-13), so the fill is not named.
- The patched testbench first read the release's cases, because the sign-off command
  runs the bench from the project's root. The bench now takes its case folder from
  ``+cases``, which the copy's design description adds to every run.
- The equivalence target resolved its folder before making it and failed once; it now
  resolves it in the shell.
- The router draws no highlight in batch mode, so the pictures are drawn from the DEF by
  our own script.

Not checked here: the router's DRC beyond its own report (the sign-off command's DRC
runs in signoff-15), and metastability, as for the release.
