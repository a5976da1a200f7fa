Hand-off set and read-back of the models
========================================

``make handoff`` gathered the hand-off set of RTL 1d72866 from the final database of the
routed flow (route-2, signed off in signoff-7) into ``build/handoff``, and ``make
handoff-readback`` timed a top that holds the block alone with the LEF and each Liberty
model, against the flat timing of the final database at the same corner. Both first ran
at four threads on a working branch whose scripts landed unchanged as commits f5ad09f to
e5d3c68, with the layout stages not rerun and the views rebuilt from the changed view
script only. The release run (signoff-9) rebuilt the set and the read-back from a clean
checkout of commit 7edd195, and the tables below are that run's output. They equal the
first run's line for line.

The first read-back found the models' clock-to-output up to 24.4 ps short of the flat
timing at SS, and the first abstract check found the supply pins on five layers and
implant layers among the obstructions. Both were fixed in the view script, and the second
read-back agrees with the flat timing within 2.7 ps on every pin.

Hand-off set
------------

=========================  ===========  ==================================================
file                       bytes        contents
=========================  ===========  ==================================================
``izumo_mdet.gds``         79,750,472   layout with the cells merged
``izumo_mdet.lef``         465,855      abstract
``izumo_mdet.v``           6,475,616    final netlist, without taps and fill
``izumo_mdet_ss.lib``      2,009,116    timing model at SS
``izumo_mdet_ff.lib``      2,025,785    timing model at FF
``izumo_mdet.spef``        62,122,822   extracted wires of the final layout
``izumo_mdet.func.sdc``    338,119      constraints of ``func``
``izumo_mdet.shift.sdc``   339,035      constraints of ``shift``
``izumo_mdet_scan.txt``    619,956      scan chains and flop order
``manifest.txt``                        sizes, SHA-256 sums and commit, written last
=========================  ===========  ==================================================

``make handoff`` took 32 s, of which the views took about 30 s. ``make
handoff-readback`` took 13 s, in four sessions of 1 to 4 s and the table.

Abstract
--------

The abstract writer put every shape of the supply pins into the pins, the ends of the M1,
M2, M6 and M8 grid at the die edge included. It obstructed M8 and M9 in bands of 4.8 um
that join a VDD and a VSS strap across their gap, so the M9 obstructions covered the M9
pins, and it listed the cells' implant layers (LVTN, RVTP and others) under ``OBS``. The
view script now rebuilds the supply pins from their M9 shapes before writing, keeps the
written obstructions on M1 to M7, adds the M8 straps and writes nothing on M9 but the pins.

* M9 carries the supply pins alone. The top connects its grid there, and the gaps between
  the straps are empty in the layout, so they are left open.
* M8 is obstructed exactly where the block's straps lie (1.6 um wide with 1.6 um between
  VDD and VSS, 10 um pitch for each net). M8 and M9 carry power only, so the top has no signal
  to route there, but it may run its own M8 straps between the block's.
* M7 keeps the block's wires and straps as obstructions and leaves the eight reserved
  stripes open. M1 to M6 are obstructed as written.

The check (``scripts/check_abstract.py``) reads the stripes from the final DEF::

    759 pins: 454 west, 195 east, 108 north; 8500 obstructions on 8 layers; 8 reserved M7 stripes, 0 overlaps
    abstract check passed

======================================  ================================  ================
figure                                  before                            after
======================================  ================================  ================
layers of the VDD and VSS pins          M1, M2, M6, M8, M9                M9
obstruction layers                      M1 to M9 and six implant layers   M1 to M8
obstruction rectangles                  58,386                            8,500
M7 obstructions over a reserved stripe  0                                 0
file size                               2,536,348 bytes                   465,855 bytes
======================================  ================================  ================

Timing models
-------------

The model writer derates the setup, hold, pulse width and period checks by the 5% OCV of
the func constraints, but not the clock-to-output arcs or the clock tree paths. A top that
takes the model as already derated, as it must for the checks, therefore saw every output
5% early at SS and 5% late at FF. The router's log excerpt is kept with the tool notes.
The view script now reads the early and late factors from the func SDC it builds the model
from, scales the clock-to-output and clock tree path tables by them, and fails when the
SDC gives none. Early arcs are the groups with an ``sdf_cond``. Transitions are left as
they are, as in the flat timing.

===============================================  ==============  ==============
largest pin difference, model minus flat (ps)    before          after
===============================================  ==============  ==============
symbol stream, max at SS                         -24.4           +0.5
AHB, max at SS                                   -12.0           +2.7
Gram and matched-filter ready, max at SS         -21.4, -20.3    +0.4, +0.3
symbol stream, min at FF                         +13.1           +0.0
AHB, min at FF                                   +9.4            +2.1
pins differing by more than 5 ps                 460             0
===============================================  ==============  ==============

The driving cells stay out of the SDC that the models are built from, as before, so the
clock port's driver is counted once, by the top.

Read-back
---------

The top is written by ``flow/readback.tcl`` from the pins of the abstract, holds the block
as ``u_block`` with every port wired to a top port of the same name, and reads the func
constraints of the block unchanged: the clocks, uncertainties, port delays, driving cells
and loads. The model's cell gets a derate of 1.0, because it carries the block's OCV. The
flat side reads the final database, the hand-off SPEF and the libraries of the same corner
only.

Both sides propagate the clocks from the clock ports and count the port delays from the
edge at the clock port, so the block's insertion delay is inside every figure on both
sides. Setup is the period minus the required time at the pin, hold the required time
after the launching edge, both with the clock uncertainty, and clock-to-output the arrival
at the pin. The flat output capacitance leaves out the external load.

Written by ``scripts/readback_table.py`` from ``make handoff-readback`` (runs top_ss, flat_ss, top_ff and flat_ff in ``build/readback``) on the hand-off set of commit 7edd19519d4d, tree clean.
Times are in ps and capacitances in fF. The difference is the model's figure minus the flat one.

.. table:: Read-back at SS, worst per interface

   =====================  ====================  ====  ======  ======  ==========  ================
   Interface              Check                 Pins  Model   Flat    Difference  Pin differences
   =====================  ====================  ====  ======  ======  ==========  ================
   Gram stream            input setup           194   41.6    41.2    +0.5        +0.2 to +0.5
   Gram stream            input hold            194   190.8   190.9   -0.1        -0.4 to -0.1
   Gram stream            clock to output, max  1     462.0   461.5   +0.4        +0.4 to +0.4
   Gram stream            input capacitance     194   4.491   4.491   +0.000      +0.000 to +0.000
   Gram stream            output capacitance    1     3.369   3.369   +0.000      +0.000 to +0.000
   matched-filter stream  input setup           258   161.6   161.4   +0.2        -0.1 to +0.4
   matched-filter stream  input hold            258   201.6   201.6   +0.0        -0.2 to +0.2
   matched-filter stream  clock to output, max  1     436.8   436.5   +0.3        +0.3 to +0.3
   matched-filter stream  input capacitance     258   3.545   3.545   +0.000      +0.000 to +0.000
   matched-filter stream  output capacitance    1     2.631   2.631   +0.000      +0.000 to +0.000
   symbol stream          input setup           1     134.8   134.8   -0.0        -0.0 to -0.0
   symbol stream          input hold            1     186.2   186.0   +0.1        +0.1 to +0.1
   symbol stream          clock to output, max  194   527.7   527.1   +0.5        +0.3 to +0.5
   symbol stream          input capacitance     1     1.035   1.035   +0.000      +0.000 to +0.000
   symbol stream          output capacitance    194   1.147   1.147   +0.000      +0.000 to +0.000
   AHB                    input setup           23    424.3   426.1   -1.8        -2.1 to -1.6
   AHB                    input hold            23    87.9    85.4    +2.5        +2.1 to +2.5
   AHB                    clock to output, max  34    328.3   325.6   +2.7        +2.5 to +2.7
   AHB                    input capacitance     53    3.341   3.341   +0.000      +0.000 to +0.000
   AHB                    output capacitance    34    0.429   0.429   +0.000      +0.000 to +0.000
   scan ports in func     input setup           8     -3.3    -1.3    -2.0        -2.0 to +0.3
   scan ports in func     input hold            8     181.9   181.8   +0.1        -0.2 to +2.4
   scan ports in func     input capacitance     10    4.493   4.493   +0.000      -0.001 to +0.000
   scan ports in func     output capacitance    8     3.594   3.594   +0.000      +0.000 to +0.000
   clocks                 input capacitance     2     12.930  12.930  +0.000      +0.000 to +0.000
   core reset             input capacitance     1     0.968   0.968   +0.000      +0.000 to +0.000
   =====================  ====================  ====  ======  ======  ==========  ================

.. table:: Read-back at FF, worst per interface

   =====================  ====================  ====  ======  ======  ==========  ================
   Interface              Check                 Pins  Model   Flat    Difference  Pin differences
   =====================  ====================  ====  ======  ======  ==========  ================
   Gram stream            input setup           194   11.8    11.4    +0.4        +0.1 to +0.4
   Gram stream            input hold            194   138.2   138.3   -0.1        -0.3 to -0.1
   Gram stream            clock to output, min  1     229.5   229.5   -0.0        -0.0 to -0.0
   Gram stream            input capacitance     194   4.562   4.562   +0.000      +0.000 to +0.000
   Gram stream            output capacitance    1     3.369   3.369   +0.000      +0.000 to +0.000
   matched-filter stream  input setup           258   68.5    68.4    +0.1        -0.1 to +0.2
   matched-filter stream  input hold            258   141.8   141.8   -0.0        -0.2 to +0.1
   matched-filter stream  clock to output, min  1     215.2   215.3   -0.1        -0.1 to -0.1
   matched-filter stream  input capacitance     258   3.621   3.621   +0.000      +0.000 to +0.000
   matched-filter stream  output capacitance    1     2.631   2.631   +0.000      +0.000 to +0.000
   symbol stream          input setup           1     73.3    73.4    -0.0        -0.0 to -0.0
   symbol stream          input hold            1     131.8   131.7   +0.1        +0.1 to +0.1
   symbol stream          clock to output, min  194   219.8   219.8   -0.1        -0.2 to +0.0
   symbol stream          input capacitance     1     1.105   1.105   +0.000      +0.000 to +0.000
   symbol stream          output capacitance    194   1.147   1.147   +0.000      +0.000 to +0.000
   AHB                    input setup           23    212.5   214.4   -1.9        -2.1 to -1.8
   AHB                    input hold            23    64.4    61.9    +2.5        +2.3 to +2.5
   AHB                    clock to output, min  34    133.0   130.9   +2.0        +2.0 to +2.1
   AHB                    input capacitance     53    3.411   3.411   +0.000      -0.001 to +0.000
   AHB                    output capacitance    34    0.429   0.429   +0.000      +0.000 to +0.000
   scan ports in func     input setup           8     1.5     3.5     -2.0        -2.0 to +0.2
   scan ports in func     input hold            8     136.6   136.6   -0.0        -0.2 to +2.4
   scan ports in func     input capacitance     10    4.919   4.919   +0.000      -0.001 to +0.000
   scan ports in func     output capacitance    8     3.594   3.594   +0.000      +0.000 to +0.000
   clocks                 input capacitance     2     13.385  13.389  -0.004      -0.005 to -0.004
   core reset             input capacitance     1     1.038   1.038   +0.000      +0.000 to +0.000
   =====================  ====================  ====  ======  ======  ==========  ================

.. table:: Clock latency from the clock port to the registers

   =====  ======  ===========  ==========  ==========  =========  =========
   Clock  Corner  Model early  Model late  Flat early  Flat late  Flat mean
   =====  ======  ===========  ==========  ==========  =========  =========
   clk    SS      227.11       334.39      226.96      334.18     268.63
   hclk   SS      127.99       159.02      125.88      156.52     140.34
   clk    FF      139.36       209.77      139.27      209.65     166.02
   hclk   FF      73.63        92.50       71.52       90.04      80.91
   =====  ======  ===========  ==========  ==========  =========  =========

No pin differs from the flat timing by more than 5 ps (capacitance: 5%).

Differences in time are judged against 5 ps and in capacitance against 5%. No pin reaches
either. The largest differences, all under 3 ps, are these:

* AHB and ``scan_in[7]`` (the ``hclk`` interface) show the model's clock about 2.3 ps later
  than the flat timing at both corners: setup up to 2.1 ps optimistic, hold and maximum
  clock-to-output up to 2.7 ps pessimistic, minimum clock-to-output at FF 2.1 ps
  optimistic. The ``hclk`` pin is at x = 20 um on the north edge and its root buffer at
  x = 90 um, so the port net is 70 um long (10.7 fF of its 12.9 fF). The model lumps that
  wire into the pin capacitance, while the flat timing sees its resistance behind the
  driver. The top's 8 ps hold uncertainty covers the 2.1 ps.
* The Gram stream's hold is up to 0.4 ps optimistic, from the interpolation of the hold
  tables.

Every port path starts at a flop or ends at a flop or a clock gate, so no figure of the
table rests on the SRAM models. The models' minimum periods (910.0 ps for ``clk`` at SS)
cover every internal path, those through the SRAMs included, and are estimates.

Clock insertion
---------------

The models give the block's insertion delay as the clock tree paths of ``clk`` and
``hclk``: 220 to 325 ps for ``clk`` at SS and 136 to 205 ps at FF, at a sharp edge on the
pin. The port budgets of the func constraints count from the mean arrival at the block's
registers, which is 268.6 ps at SS and 166.0 ps at FF for ``clk``, and 140.3 ps and
80.9 ps for ``hclk``.

The top's tree must therefore allow for it and deliver ``clk`` to the block that much
ahead of the top's own registers on these interfaces. Without that, the read-back figures
apply as they stand. The symbol stream's clock-to-output of 527.7 ps at SS would miss the
443 ps that a 470 ps output budget leaves by 85 ps, and the Gram stream's hold of 138.2 ps
at FF would fail against a minimum input delay of 0. With the mean arrival allowed for,
the same figures leave 184 ps and 28 ps. A tree builder that balances on the model's
maximum clock tree path clocks the block about 66 ps earlier at SS than the budgets
assume, so the mean is the better aim.

Scan description
----------------

The chains were traced on the final database from each ``scan_out[k]`` back through its
output gate and the SI pins to ``scan_in[k]``. Each flop is listed with its position, cell
and whether it holds the complement of the bit shifted in. All 9,745 scan flops are on a
chain, none twice, and the lengths, clocks and end flops agree with the stitch report::

    Chain 0: 1369 flops on clk, inverted 1
    Chain 3: 1370 flops on clk, inverted 0
    Chain 7: 160 flops on hclk, inverted 0

Every stage passes the flop's inverting output, and the output gates do not invert, so a
chain of odd length gives the complement at ``scan_out``.

Checks seen failing
-------------------

================  ===================================================================
check             bad input and what it reported
================  ===================================================================
abstract          the abstract of the old view script: supply pins on five layers,
                  obstructions on 15 layers
abstract          an M7 rectangle added inside the second stripe: one overlap
abstract          ``clk`` moved to the west edge: not on the north edge
abstract          an unknown statement: the line cannot be read
abstract          a missing LEF: no such file
scan description  one SI disconnected: no scan input, 1,361 flops on no chain
scan description  one SI tied to a flop of chain 1: chain 0 does not close, and the
                  flop appears again on chain 1
scan description  a stitch length off by one: traced 1369, the report gives 1368
scan description  an unreadable line in the stitch report, or no report
manifest          a named file missing, or a stray file in the folder
model derate      a func SDC without the derate lines: the model is not written
read-back         no abstract in the hand-off folder: the session stops
read-back table   a run missing, a short line, or a pin timed on one side only
================  ===================================================================

Each failed with exit status 1 and wrote no output file.

Not checked
-----------

* The M9 supply pins, like the grid in the GDS, reach 9 nm past the top and bottom edges
  of the outline. The abstract gives them as they lie.
* The models carry a setup arc from ``rst_n`` to ``clk``, made from the maximum delay that
  bounds its wire to the synchronizer. ``rst_n`` is asynchronous and gets no input delay
  at the top, so the arc times nothing there. It is left out of the comparison.
* In func, 29 bits of ``hwdata`` and one of ``htrans`` have no timed path, and
  ``scan_en``, ``test_mode`` and the scan outputs are constant. They have no timing on
  either side, and only their capacitance is compared.
* The sign-off configuration does not judge these views, and the read-back was run at SS
  and FF only.
* The build's final database and netlist were older than their script, though unchanged
  since, so make was given ``-o`` for ``final.odb``, ``final.def``, ``final.v`` and
  ``final.gds`` to keep them.
