Hand-off set and read-back of the models, release 1.1
=====================================================

The release run of release 1.1 (signoff-12, ``make release`` from a clean checkout of
commit ae559d0, RTL 1d72866) built the hand-off set into ``build/handoff`` and ran ``make
handoff-readback``: a top that holds the block alone is timed with the LEF and each
Liberty model and compared with the flat timing of the final database at the same
corner, one corner a session. The tables below are that run's output. A clean clone of
commit 17cdd60, which gave the same final DEF, wrote the same tables line for line.

What changed against release 1.0 (``runs/handoff-1.rst``): every shape of the GDS and the
abstract lies inside the outline (the rows stop one row inside the north and south edges;
``scripts/check_outline.py`` on the GDS and the abstract check, which now also holds the
supply pins and obstructions to the outline), and the scan description is held to the
chains stitched behind the clock tree.

Hand-off set
------------

=========================  ===========  ==================================================
file                       bytes        contents
=========================  ===========  ==================================================
``izumo_mdet.gds``         79,451,938   layout with the cells merged
``izumo_mdet.lef``         432,711      abstract
``izumo_mdet.v``           5,981,289    final netlist, without taps and fill
``izumo_mdet_ss.lib``      1,963,073    timing model at SS
``izumo_mdet_ff.lib``      1,987,752    timing model at FF
``izumo_mdet.spef``        63,165,789   extracted wires of the final layout
``izumo_mdet.func.sdc``    335,459      constraints of ``func``
``izumo_mdet.shift.sdc``   336,375      constraints of ``shift``
``izumo_mdet_scan.txt``    619,963      scan chains and flop order
``manifest.txt``                        sizes, SHA-256 sums and commit, written last
=========================  ===========  ==================================================

The manifest gives commit ae559d0f935a057813db79e2df7accfd3265df11 with a clean tree. The
GDS differs from a rebuild of the same layout in its header's dates only (same DEF, SPEF,
netlist and views, byte for byte).

Checks of the set::

    build/flow/final.gds: 49 layers against the outline 0 0 117.936 147.42 um
    ok every shape inside the outline
    759 pins: 454 west, 195 east, 108 north; 7690 obstructions on 8 layers; 8 reserved M7 stripes, 0 overlaps
    abstract check passed
    Chain 0: 1369 flops on clk, inverted 1  (chains 1 to 7 likewise, traced on the final
    database and equal to the stitch behind the tree)

Read-back
---------

Written by ``scripts/readback_table.py`` from ``make handoff-readback`` (runs top_ss, flat_ss, top_ff and flat_ff in ``build/readback``) on the hand-off set of commit ae559d0f935a, tree clean.
Times are in ps and capacitances in fF. The difference is the model's figure minus the flat one.

.. table:: Read-back at SS, worst per interface

   =====================  ====================  ====  =====  =====  ==========  ================
   Interface              Check                 Pins  Model  Flat   Difference  Pin differences
   =====================  ====================  ====  =====  =====  ==========  ================
   Gram stream            input setup           194   93.2   92.9   +0.3        +0.2 to +0.7
   Gram stream            input hold            194   122.8  123.0  -0.3        -0.5 to -0.0
   Gram stream            clock to output, max  1     475.6  475.4  +0.3        +0.3 to +0.3
   Gram stream            input capacitance     194   5.469  5.469  +0.000      +0.000 to +0.000
   Gram stream            output capacitance    1     2.793  2.793  +0.000      +0.000 to +0.000
   matched-filter stream  input setup           258   195.2  195.0  +0.3        -0.2 to +0.4
   matched-filter stream  input hold            258   187.3  187.2  +0.1        -0.3 to +0.2
   matched-filter stream  clock to output, max  1     446.4  446.1  +0.4        +0.4 to +0.4
   matched-filter stream  input capacitance     258   3.956  3.956  +0.000      +0.000 to +0.000
   matched-filter stream  output capacitance    1     2.361  2.361  +0.000      +0.000 to +0.000
   symbol stream          input setup           1     133.8  134.0  -0.1        -0.1 to -0.1
   symbol stream          input hold            1     151.3  151.1  +0.2        +0.2 to +0.2
   symbol stream          clock to output, max  194   545.3  544.8  +0.6        +0.2 to +0.6
   symbol stream          input capacitance     1     0.988  0.988  +0.000      +0.000 to +0.000
   symbol stream          output capacitance    194   1.231  1.231  +0.000      -0.001 to +0.000
   AHB                    input setup           23    467.8  468.6  -0.9        -1.2 to -0.7
   AHB                    input hold            23    78.4   77.0   +1.4        +1.1 to +1.4
   AHB                    clock to output, max  34    319.9  318.4  +1.6        +1.4 to +1.6
   AHB                    input capacitance     53    2.788  2.788  +0.000      +0.000 to +0.000
   AHB                    output capacitance    34    0.402  0.402  +0.000      +0.000 to +0.000
   scan ports in func     input setup           8     15.5   16.6   -1.1        -1.1 to +0.4
   scan ports in func     input hold            8     163.6  163.7  -0.1        -0.3 to +1.4
   scan ports in func     input capacitance     10    3.185  3.185  +0.000      +0.000 to +0.000
   scan ports in func     output capacitance    8     2.183  2.183  +0.000      +0.000 to +0.000
   clocks                 input capacitance     2     9.079  9.079  +0.000      +0.000 to +0.000
   core reset             input capacitance     1     0.925  0.925  +0.000      +0.000 to +0.000
   =====================  ====================  ====  =====  =====  ==========  ================

.. table:: Read-back at FF, worst per interface

   =====================  ====================  ====  =====  =====  ==========  ================
   Interface              Check                 Pins  Model  Flat   Difference  Pin differences
   =====================  ====================  ====  =====  =====  ==========  ================
   Gram stream            input setup           194   35.7   35.4   +0.3        +0.1 to +0.6
   Gram stream            input hold            194   109.9  110.0  -0.0        -0.4 to -0.0
   Gram stream            clock to output, min  1     229.6  229.6  +0.0        +0.0 to +0.0
   Gram stream            input capacitance     194   5.540  5.540  +0.000      +0.000 to +0.000
   Gram stream            output capacitance    1     2.793  2.793  +0.000      +0.000 to +0.000
   matched-filter stream  input setup           258   84.6   84.4   +0.2        -0.1 to +0.3
   matched-filter stream  input hold            258   132.8  132.8  +0.0        -0.2 to +0.2
   matched-filter stream  clock to output, min  1     219.7  219.7  -0.0        -0.0 to -0.0
   matched-filter stream  input capacitance     258   4.026  4.026  +0.000      -0.001 to +0.000
   matched-filter stream  output capacitance    1     2.361  2.361  +0.000      +0.000 to +0.000
   symbol stream          input setup           1     70.1   70.2   -0.1        -0.1 to -0.1
   symbol stream          input hold            1     118.7  118.6  +0.1        +0.1 to +0.1
   symbol stream          clock to output, min  194   220.4  220.5  -0.0        -0.2 to +0.0
   symbol stream          input capacitance     1     1.071  1.071  +0.000      +0.000 to +0.000
   symbol stream          output capacitance    194   1.231  1.231  +0.000      -0.001 to +0.000
   AHB                    input setup           23    219.0  220.0  -1.0        -1.2 to -0.9
   AHB                    input hold            23    60.0   58.5   +1.5        +1.3 to +1.5
   AHB                    clock to output, min  34    133.6  132.5  +1.1        +1.1 to +1.2
   AHB                    input capacitance     53    2.894  2.894  +0.000      +0.000 to +0.000
   AHB                    output capacitance    34    0.402  0.402  +0.000      +0.000 to +0.000
   scan ports in func     input setup           8     11.1   12.2   -1.1        -1.1 to +0.3
   scan ports in func     input hold            8     121.6  121.7  -0.1        -0.2 to +1.5
   scan ports in func     input capacitance     10    3.255  3.255  +0.000      +0.000 to +0.000
   scan ports in func     output capacitance    8     2.183  2.183  +0.000      +0.000 to +0.000
   clocks                 input capacitance     2     9.534  9.538  -0.004      -0.005 to -0.004
   core reset             input capacitance     1     0.995  0.995  +0.000      +0.000 to +0.000
   =====================  ====================  ====  =====  =====  ==========  ================

.. table:: Clock latency from the clock port to the registers

   =====  ======  ===========  ==========  ==========  =========  =========
   Clock  Corner  Model early  Model late  Flat early  Flat late  Flat mean
   =====  ======  ===========  ==========  ==========  =========  =========
   clk    SS      165.79       335.55      165.60      335.30     261.24
   hclk   SS      119.51       147.87      118.32      146.46     132.94
   clk    FF      109.28       206.60      109.16      206.45     160.88
   hclk   FF      69.34        86.68       68.15       85.16      77.89
   =====  ======  ===========  ==========  ==========  =========  =========

No pin differs from the flat timing by more than 5 ps (capacitance: 5%).
