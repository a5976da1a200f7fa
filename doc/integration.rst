izumo-mdet integration notes
============================

izumo-mdet is delivered as one flat hard macro with its eight SRAM macros inside. The SoC
carries eight instances, four per 100 MHz carrier, and each solves a quarter of its
carrier's subcarriers. From release 2.0 on, the same macro serves two speed grades of the
SoC (section Speed grades). The ports and registers are specified in the interface
specification, and the design is described in the plan. These notes cover what the top
must provide and what it receives.

Clocks and resets
-----------------

``clk`` (1.25 GHz, 800 ps, in the faster grade, or 1.0625 GHz, 941 ps, in the
specification's grade) and ``hclk`` (400 MHz) are asynchronous to each other and enter
on the north edge. The constraints give both 28 ps of setup and 8 ps of hold
uncertainty.

* ``rst_n`` is active low and may change at any time, asynchronously to ``clk``. The
  block takes both edges through its own two-flop synchronizer, so the stream ready and
  valid outputs change only on ``clk`` edges. They are 0 from the third ``clk`` edge
  that samples ``rst_n`` low, and the core leaves reset at the third edge that samples it
  high. ``clk`` must run during the reset, and a pulse must last at least two ``clk``
  cycles to be certain of being seen.
* ``hresetn`` is active low and must be synchronous to ``hclk``, as the AHB system gives
  it. The block has no synchronizer on it, and it is timed as an AHB input. A transfer in
  the first ``hclk`` cycle after it rises is taken.
* Either reset may be asserted alone, and the other domain keeps running.
* Both resets must be held asserted while ``test_mode`` changes.
* The power-up reset after which every output is known is stated once, in the interface
  specification, section Outputs after reset.

The core never arms on an ``ENABLE`` that is already 1 when it leaves reset. After
power-up, and after every core reset, the software waits until ``CORE_RESET`` reads 0
and then writes ``ENABLE`` 0 and then 1; two consecutive writes are enough. After a core
reset the sources start again with a new Gram set and a new job. Symbols of subcarriers
accepted before the reset are never sent. ``RESET_SEEN`` records every core reset until
it is cleared with ``CLEAR``.

Clearing ``ENABLE``, or a fabric reset, stops the streams but keeps an open Gram set and
an open job. The sources must continue them with their next beats once the core is armed
again, because the core takes the next row and subcarrier as part of them. After a
fabric reset the software reads ``SET_OPEN`` and ``JOB_OPEN`` in ``STATUS``. If the
sources cannot continue, the software asserts ``rst_n`` to abandon the open set and job.

Synchronizers
~~~~~~~~~~~~~

The block has 15 two-flop synchronizers: the core reset synchronizer on ``clk``, three
levels from ``hclk`` into ``clk`` (``CLEAR``, ``ENABLE`` and the counter snapshot's
request) and eleven levels from ``clk`` into ``hclk``. Both stages are
``SDFHx1_ASAP7_75t_L`` scan flops. The second stage of each stands beside its first, within
3 um (centres, x + y), on the same clock leaf (in ``izumo_mdet`` from release 3.2, in the
derivative from release 3.3), with one cell between them: the gate of the second stage's
synchronous reset, or an inverter for the two that have no reset (the core reset
synchronizer and the snapshot request's), since the scan flop has only QN. The risks report
of each layout lists every pair (``make risks``).

The flop was simulated at SS (0.63 V, 100 C) from the kit's transistor netlist: tau =
12.41 ps and T_w = 3.06 ps (``runs/metastability-1.rst``). The MTBF of each synchronizer is
e^(t_s / tau) / (T_w f_clk f_data), with t_s its settling slack at SS on the final layout,
f_clk its capture clock and f_data its source clock, a level that changes in every source
cycle. ``rst_n`` has no source clock, and is taken to change once a microsecond. For
eight instances together:

==========================  =====  ========================  ====================  ===============
layout                      grade  least, one synchronizer   one instance, all 15  eight instances
==========================  =====  ========================  ====================  ===============
``izumo_mdet`` (3.4)        800    ``u_enable_sync``, 9.5e8  4.4e8 years           5.5e7 years
                            ps     years (t_s 647.6 ps)
``izumo_mdet`` (3.4)        941    ``u_enable_sync``,        4.5e13 years          5.6e12 years
                            ps     9.6e13 years
``izumo_mdet_compact``      941    ``u_enable_sync``,        4.0e13 years          5.0e12 years
(3.4)                       ps     8.9e13 years (t_s
                                   787.6 ps)
==========================  =====  ========================  ====================  ===============

The figures are from the risks reports of the final layouts (runs own-41 and own-42,
``runs/risks-8.txt``). They
rest on the cell's characterization with its stated load and slews, not on a measurement.

Speed grades
------------

Release 2.0 is one layout that is signed off for both grades of the SoC. It was
implemented at 800 ps and meets the specification's limits at 941 ps as well. The fabric
clock (2.5 ns) and scan shift (10 ns) are the same in both grades, and so are the port
budgets, which are the neighbours' absolute delays.

=========  =======  =========================================  ==========================
grade      ``clk``  constraints of the hand-off set            sign-off configuration
=========  =======  =========================================  ==========================
1.25 GHz   800 ps   ``izumo_mdet.func.sdc``,                   ``izumo_mdet_1g25``
                    ``izumo_mdet.shift.sdc``
1.0625     941 ps   ``izumo_mdet_1g0625.func.sdc``,            ``izumo_mdet``
GHz                 ``izumo_mdet_1g0625.shift.sdc``
=========  =======  =========================================  ==========================

The two SDC pairs differ only in the ``clk`` period and in the bounds that follow it (the
crossings between ``clk`` and ``hclk`` and the core reset's wire, one ``clk`` period
each). The top takes the pair of its grade. One pair of timing models serves both grades,
because their arcs and checks do not depend on the period.

Release 2.0 drops into release 1.2's place: the outline (117.936 x 147.420 um), every
pin's layer, shape and place, and the pin order along each edge are release 1.2's, which
``make check-pins`` confirms against a table written from release 1.2's LEF. The M7
stripes, the supply pins and the function are also unchanged. Everything inside the
outline is new.

Streams
-------

The three streams are valid/ready handshakes on ``clk``. The rules are in the interface
specification, sections Streams, Jobs and Buffers and rates. In short:

* A job is a Gram set of 1 to 16 RBs followed by its subcarriers on the matched-filter
  stream, with ``mf_last`` on the last. Jobs pair with Gram sets in order. A set without
  a whole RB still pairs with its job, whose symbols are then zero, and sets
  ``SET_EMPTY``.
* ``gram_ready`` admits one row a cycle while a set is free. ``mf_ready`` admits one beat
  every 8 cycles at most.
* Symbols leave in arrival order. ``sym_last`` marks the subcarrier that carried
  ``mf_last``.
* Every output comes from a flop, so no path runs through the block from an input to an
  output.

The block solves about 75 M subcarriers/s at 800 ps and 64 M at 941 ps at the full input
rate by design, against the 23 M that an instance needs. The measured figure is the workload run's, in the runs table.

Floorplan and layers
--------------------

The outline is 0.216k um wide by 0.27k um tall, a ratio of 1.25, with k = 546 (117.936 x
147.420 um) since release 1.0.

=====  ====  ========================================================  ===============
edge   pins  ports                                                     layer
=====  ====  ========================================================  ===============
west   454   Gram and matched-filter streams                           M4, M6 in front
                                                                       of the macros
east   195   symbol stream                                             M4
north  108   scan, ``rst_n``, ``clk``, ``hclk``, ``hresetn``, AHB      M5
=====  ====  ========================================================  ===============

Signals use M1 to M7, and M8 and M9 carry only the supplies. One third of the M7 tracks
over the whole outline is left to the SoC for the carrier-aggregation bus. It is kept as
eight vertical stripes of 77 tracks (4.928 um) at a period of 14.742 um, over the full
height. The block has no M7 wire, strap or via in them, and the LEF has no obstruction
there. The first stripe is cut at the west edge.

======  ======================  ======  ======================
stripe  x range (um)            stripe  x range (um)
======  ======================  ======  ======================
0       0.000 to 4.896          4       58.976 to 63.904
1       14.752 to 19.680        5       73.696 to 78.624
2       29.472 to 34.400        6       88.480 to 93.408
3       44.256 to 49.184        7       103.200 to 108.128
======  ======================  ======  ======================

The block's own M7 holds a pair of supply straps in the middle of each gap between
stripes, and its signal wires use about 24% of the free M7 track length in release 2.0
(plan, section Known risks on the final layout).

Supplies
--------

The block has one supply, ``VDD`` (0.7 V nominal, 0.63 V at SS) with ``VSS``, and no
level shifter or isolation. Its grid runs from the rails on M1 and M2 through straps on
M5, M6 and M7 to a mesh of 1.6 um straps on M8 and M9, at 10 um pitch for each net.
The supply pins are the M9 straps, which run the height of the core:

=====  =====  ===================================================
net    count  centre lines in x (um)
=====  =====  ===================================================
VDD    11     8.2 to 108.2, every 10 um
VSS    12     5.0 to 115.0, every 10 um
=====  =====  ===================================================

The M8 straps run east to west under them (``VDD`` at y = 8.47 to 138.47 um, ``VSS`` at
y = 5.27 to 145.27 um, every 10 um), and the LEF obstructs M8 exactly on them. The top
connects to every M9 strap from its own grid above, over the whole height, and routes no
signal on M8 or M9 over the block.

Every shape of the GDS and of the LEF lies inside the outline. The rows stop one row
(0.27 um) inside the north and south edges, and the M9 straps run from y = 0.261 to
147.159 um, so the top needs no halo round the block. The hand-off checks both
(``scripts/check_outline.py`` on the GDS, ``scripts/check_abstract.py`` on the LEF).

The block's static IR limit is 3% per rail (18.9 mV at SS), fed from its M9 pins. At 800
ps release 2.0 drops 2.75% on ``VDD`` and 2.26% on ``VSS`` at SS with the workload's power
and the macro allowance of the grade's limits (3.53 mW per 128x64 macro and 2.35 mW per
256x32 macro, on top of their Liberty power), and 2.35% and 1.93% at 941 ps with the
specification's allowance (3 mW and 2 mW), runs signoff-21 and signoff-22. The drop in the SoC grid down to the M9
pins comes on top, so the top must keep its own share within what is left.

Power
-----

The sign-off power run takes the workload run's activity on the final netlist with its
extracted wires, at SS and the period of each grade. From release 3.0 on, each SRAM macro
is clocked only in the cycles in which it reads or writes (section Release 3.0). Release
3.0 draws 63.01 mW at 800 ps and 53.94 mW at 941 ps (run try30b, the layout of the record
runs signoff-27 and signoff-28), and its layout of release 3.2 62.83 and 53.79 mW (record
runs signoff-33 and signoff-34), release 2.0 and 2.1 drew 78.69 and 67.25 mW (runs
signoff-21 and signoff-22), summed by part from the run's report of each instance with
``scripts/power_parts.py``:

=======================================  ==========  ==========  ==========  ==========  ==========================
part                                     3.0,        3.0,        2.0,        2.0,        source
                                         800 ps      941 ps      800 ps      941 ps
=======================================  ==========  ==========  ==========  ==========  ==========================
eight SRAM macros, by their Liberty      13.44 mW    11.61 mW    27.97 mW    23.93 mW    typical-only view,
                                                                                         estimate
macro allowance of the limits            25.88 mW    22.00 mW    25.88 mW    22.00 mW    per 128x64 and 256x32
                                                                                         macro: 3.53 and 2.35 mW
                                                                                         at 800 ps, 3 and 2 mW
                                                                                         at 941 ps
flops                                    7.51 mW     6.44 mW     7.50 mW     6.43 mW
clock tree and clock gates               2.93 mW     2.51 mW     3.00 mW     2.57 mW
hold buffers                             0.06 mW     0.05 mW     0.08 mW     0.07 mW
spare cells                              0.05 mW     0.05 mW     0.05 mW     0.05 mW
other logic and repair buffers           13.13 mW    11.27 mW    14.21 mW    12.20 mW
total                                    63.01 mW    53.94 mW    78.69 mW    67.25 mW
=======================================  ==========  ==========  ==========  ==========  ==========================

With the core enabled and no traffic, release 3.0 draws 32.43 mW at 800 ps and
27.92 mW at 941 ps (59.44 and 50.91 mW in release 2.1), from the idle configuration of
each grade, which counts the workload run's last 400 cycles. The macros then keep only
their leakage, about 1 mW, and most of what stays is the limits' allowance.

Leakage is 1.91 mW of the total in release 3.0 (1.95 mW in release 2.0). The macros'
39.32 mW at 800 ps is an estimate, because the kit gives them a typical view only, and
the allowance counts each macro twice on purpose. The activity comes from a run without
cell delays, so glitch power is left out.

Port budgets
------------

The block is timed against the following budgets. The input delay is the time the top
uses before a block input, and the output delay the time it needs after a block output,
both from the clock edge. Every input is assumed to be driven by ``BUFx4_ASAP7_75t_L``.

==========================  ==========  ==========  ============
interface                   input       output      output load
==========================  ==========  ==========  ============
Gram stream                 425 ps      425 ps      10 fF
matched-filter stream       375 ps      375 ps      5 fF
symbol stream               470 ps      470 ps      15 fF
AHB, ``hresetn`` included   1,250 ps    1,250 ps    10 fF
scan ports in func          470 ps      470 ps      10 fF
every port in shift         2,500 ps    2,500 ps    as in func
==========================  ==========  ==========  ============

``rst_n`` has no input delay. Its wire inside the block is bounded to one ``clk`` period.

Scan
----

The block has eight scan chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``,
and ``izumo_mdet_scan.txt`` in the hand-off set gives the flops of each chain in shift
order. The scan flops have only an inverted output, so a chain with an odd number of
flops inverts its pattern at ``scan_out``.

=====  =========  =====  =====================================================
chain  clock      flops  first flop (``izumo_mdet``, release 3.4)
=====  =========  =====  =====================================================
0      ``clk``    1,369  ``u_gram_ingest.write_data[18]``
1      ``clk``    1,369  ``g_lane[3].u_lane.transport[6]``
2      ``clk``    1,370  ``u_regs.sat_update_count[2]``
3      ``clk``    1,369  ``g_lane[2].u_lane.product_rr[10]``
4      ``clk``    1,370  ``g_lane[1].u_lane.product_imag[24]``
5      ``clk``    1,369  ``g_lane[4].u_lane.transport[11]``
6      ``clk``    1,370  ``g_lane[4].u_lane.product_rr[21]``
7      ``hclk``   163    ``u_regs.u_job_open_sync.second_stage``
=====  =========  =====  =====================================================

Chain 7 has 161 flops in releases 1.2 and 2.0 (160 in release 1.1), with
``u_regs.bus_error`` among them. In release 2.1 the three spare flops that ECO 2 put to use
joined the chains. From release 3.0 on they are registers of the RTL
(``u_regs.error_flags[4]`` on ``clk`` and its two synchronizer stages on ``hclk``), so
chain 7 has 163 flops. The spare flops (section Spares) are on no chain.

The chains are stitched once the clock tree is built, so that each takes whole clock
leaves one after the other (plan, section Scan). The order therefore follows the tree of
this layout and changes with any new layout; the scan description of the hand-off set is
traced on the final database and is the reference.

Shift runs both clocks at 100 MHz, so the longest chain takes 1,370 cycles (13.7 us) to
load. Chain 7 holds every ``hclk`` flop and nothing else, so no chain crosses clocks and
no lockup latch is needed.

====================  ===========  =============  ==============================
mode                  ``scan_en``  ``test_mode``  clocks
====================  ===========  =============  ==============================
functional (func)     0            0              800 or 941 ps, and 2.5 ns
scan shift (shift)    1            1              both at 10 ns (100 MHz)
====================  ===========  =============  ==============================

The core reset synchronizer's stages are scan flops, so test controls the core reset
through the chains. Each ``scan_out`` is 0 unless ``scan_en`` and ``test_mode`` are both 1.
These two modes are the signed-off ones.

Capture
~~~~~~~

In a capture cycle ``test_mode`` stays 1 and ``scan_en`` is 0, so every clock gate opens
on its functional enable alone. An SRAM macro is then clocked only if the chip enable
shifted into its wrapper is 1. Each clock gets one capture pulse, ``hclk`` first:

=================  ===========  ====================================================
step               ``scan_en``  clocks
=================  ===========  ====================================================
load               1            both at 10 ns, 1,370 cycles
settle             0            no pulse for 10 ns
capture ``hclk``   0            one ``hclk`` pulse
capture ``clk``    0            one ``clk`` pulse, 10 ns after the ``hclk`` pulse
unload             1            both at 10 ns, with the next load
=================  ===========  ====================================================

The order follows the clock tree. At FF the ``hclk`` leaves arrive at about 74 to 79 ps
and the ``clk`` leaves at 141 to 192 ps, so with one pulse on both clocks a ``clk``
register that samples an ``hclk`` register (the first stage of ``u_regs.u_enable_sync``,
for example) may take either the old or the new value. The crossings are false paths, so
no timing check bounds this. With the pulses a shift period apart, the ``hclk`` registers
capture from the ``clk`` registers as loaded, and the ``clk`` registers then take the new
``hclk`` values. A pattern set written for this order is only valid with the pulses kept
apart in it.

A tester must mask these flops at unload:

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - reason
   * - ``u_gram_store.read_row_0``, ``u_gram_store.read_row_1``,
       ``u_mf_store.read_word``
     - 416
     - They capture the macros' read data, which hold the last read of the load, made at
       addresses that the shifting flops set. Mask them unless the pattern generator
       follows the macros through the load.
   * - first stages of ``u_clear_sync``, ``u_enable_sync`` and
       ``u_snapshot.u_request_sync`` (``clk``), of ``u_armed_sync``, ``u_idle_sync``,
       ``u_job_open_sync``, ``u_running_sync``, ``u_set_open_sync``, the five
       ``g_error_sync`` and ``u_snapshot.u_acknowledge_sync`` (``hclk``), and
       ``u_regs.u_snapshot.held_data``
     - 110
     - They capture from the other clock. Mask them if the two pulses coincide or come in
       the other order.

The spare flops (``spare_*``, 39 in release 3.0's layout and 32 in the derivative) are on
no chain and are neither loaded nor observed. A macro's own access at the ``clk`` pulse
reaches no scan flop, because read data is registered at the next ``clk`` edge and the
unload shifts instead. A one-pulse capture therefore does not show whether an SRAM gate
opens on its chip enable, nor a macro write.

We simulate capture on the final netlist of each layout with ``make capture`` (``make
capture PART=compact`` for the derivative). The chains are traced from the netlist and
held to the stitch report, as in the shift test. The testbench holds four copies of the
netlist:

- the device, which is loaded and unloaded serially through the eight chains;
- the reference, whose scan flops are set directly to the pattern once the device is
  loaded, whose macros take the device's contents and read data just before capture, and
  which gets the same two pulses, after which its flops are read directly;
- a copy set the same way, but with unknown macro contents;
- a copy set the same way, given ``clk`` first and ``hclk`` a shift period later.

Every flop unloaded from the device is compared with the reference. A flop that is
unknown in the reference is not compared, and an unknown in the device fails where the
reference is known. The contents and read data of the device's macros are compared with
the reference's after each capture, which is where a gate that does not open is seen. The
other two copies name the flops that follow the macros or the order, and the test fails if
one of them lies outside the cone that the netlist gives it. Before the first pattern the
device is loaded once with random bits, and then every macro word and read register is
written, so that read data is known from the first capture on. A run loads 32 random
patterns, drives random values on the functional inputs, which every copy sees, and
reports the flops compared in each pattern. The spare flops are left out by name.

``make capture-faults`` ties one fault at a time into the device's copy of the netlist
and passes only if each run fails at the fault's site:

- the D input of ``g_lane[0].u_lane.product_real[3]`` tied low;
- the SE input of every flop of chain 3 tied high;
- the ENA input of the clock gate of ``u_gram_store.u_set0_sram0`` tied low.

``make signoff`` and ``make release`` run both targets for each layout among the own
checks. The figures are in run capture-1.

Spares
------

Release 2.0 carries 507 spare cells for fixes in metal only, in 39 groups of 13 LVT
cells: three ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI22x1``,
``OAI22x1``, ``AO22x1`` (the kit has no 2:1 mux, so an AO22 with one of the inverters
serves as one), ``SDFHx1``, ``TIELOx1`` and ``TIEHIx1``. Each is named
``spare_GROUP_KINDn`` (for example ``spare_12_nand0``). The gates' inputs are tied to the
group's tie cells and their outputs are open. The flop's data, scan input and scan enable
are tied low, and its clock pin is on ``clk``, so the tree already reaches it. The gates
are under dont_touch, which a fix must lift from the cells that it connects; the flops are
not. Every row site lies within 14.4 um of a group's centre. ``izumo_mdet_spares.txt`` in
the hand-off set lists every cell with its place, and the groups stand at these centres
(written by ``scripts/check_spares.py --groups-rst`` from the final DEF of release 2.0):

.. list-table::
   :header-rows: 1

   * - group
     - centre x (um)
     - centre y (um)
   * - ``spare_0_*``
     - 9.8
     - 10.7
   * - ``spare_1_*``
     - 29.5
     - 10.7
   * - ``spare_2_*``
     - 49.1
     - 10.7
   * - ``spare_3_*``
     - 68.8
     - 10.7
   * - ``spare_4_*``
     - 88.5
     - 10.7
   * - ``spare_5_*``
     - 108.1
     - 10.7
   * - ``spare_6_*``
     - 9.8
     - 30.1
   * - ``spare_7_*``
     - 29.5
     - 30.1
   * - ``spare_8_*``
     - 49.1
     - 31.7
   * - ``spare_9_*``
     - 68.8
     - 31.7
   * - ``spare_10_*``
     - 88.5
     - 31.7
   * - ``spare_11_*``
     - 108.1
     - 31.7
   * - ``spare_12_*``
     - 13.1
     - 52.8
   * - ``spare_13_*``
     - 26.0
     - 52.8
   * - ``spare_14_*``
     - 49.1
     - 52.8
   * - ``spare_15_*``
     - 68.8
     - 52.8
   * - ``spare_16_*``
     - 88.5
     - 52.8
   * - ``spare_17_*``
     - 108.4
     - 52.8
   * - ``spare_18_*``
     - 13.1
     - 73.6
   * - ``spare_19_*``
     - 26.0
     - 73.6
   * - ``spare_20_*``
     - 49.1
     - 73.6
   * - ``spare_21_*``
     - 68.8
     - 73.6
   * - ``spare_22_*``
     - 88.5
     - 73.8
   * - ``spare_23_*``
     - 108.4
     - 73.6
   * - ``spare_24_*``
     - 26.0
     - 94.6
   * - ``spare_25_*``
     - 52.2
     - 94.6
   * - ``spare_26_*``
     - 68.8
     - 94.6
   * - ``spare_27_*``
     - 88.5
     - 94.6
   * - ``spare_28_*``
     - 108.4
     - 94.6
   * - ``spare_29_*``
     - 26.0
     - 115.7
   * - ``spare_30_*``
     - 52.2
     - 115.7
   * - ``spare_31_*``
     - 68.8
     - 115.7
   * - ``spare_32_*``
     - 88.5
     - 115.7
   * - ``spare_33_*``
     - 108.1
     - 115.7
   * - ``spare_34_*``
     - 26.0
     - 136.8
   * - ``spare_35_*``
     - 52.2
     - 136.8
   * - ``spare_36_*``
     - 68.8
     - 136.8
   * - ``spare_37_*``
     - 88.5
     - 136.8
   * - ``spare_38_*``
     - 108.1
     - 136.8

Release 2.1 used 11 spare cells of three groups for ECO 2, and every other group is
whole. At release 2.1, ``make eco2`` wrote the list below to
``build/eco2/reports/eco2_spares_left.txt``:

=====  ======================================  ===========================================
group  used by ECO 2                           left
=====  ======================================  ===========================================
26     flop                                    every gate, three inverters and the ties
30     AOI22, flop, NOR2, OR2                  AND2, AO22, NAND2, OAI22, three inverters
31     AO22, AOI22, flop, NOR2, OAI22, OR2     AND2, NAND2, three inverters
=====  ======================================  ===========================================

The 36 other groups keep all 13 cells, so 496 spare cells are left, 36 of them flops.

Hand-off
--------

The block is handed off as one folder, which ``make handoff`` writes from the final
database:

================================  ===================================================
file                              contents
================================  ===================================================
``izumo_mdet.gds``                layout with the cells merged
``izumo_mdet.lef``                abstract
``izumo_mdet.v``                  final netlist
``izumo_mdet_ss.lib``             timing model at SS
``izumo_mdet_ff.lib``             timing model at FF
``izumo_mdet.spef``               extracted wires of the final layout
``izumo_mdet.func.sdc``           functional mode at 800 ps (1.25 GHz grade)
``izumo_mdet.shift.sdc``          scan shift mode of the 1.25 GHz grade
``izumo_mdet_1g0625.func.sdc``    functional mode at 941 ps (1.0625 GHz grade)
``izumo_mdet_1g0625.shift.sdc``   scan shift mode of the 1.0625 GHz grade
``izumo_mdet_scan.txt``           scan chains with their clock, length and flop order
``izumo_mdet_spares.txt``         spare cells with their group, cell and place
``manifest.txt``                  size and SHA-256 of each file, the commit, the
                                  release and the grades
================================  ===================================================

In release 2.0 every file of the set is new, since the layout is new. The pins of the LEF
are release 1.2's. The SDC files now come in one pair for each grade, and the spare list
is new.

The measured solve rate of the workload run is given in the runs table. None of these
files is kept in the repository.

Abstract
~~~~~~~~

* Signal pins lie on the edges given under Floorplan and layers.
* ``VDD`` and ``VSS`` are pins on M9 only. M9 holds nothing else.
* M1 to M7 are obstructed, except the eight reserved M7 stripes.
* M8 is obstructed where the block's own straps lie. The top may run its own M8 straps
  between them.

Timing models
~~~~~~~~~~~~~

The models carry the block's 5% OCV on every arc, so the top must not derate the block's
cell again (a cell derate of 1.0 on ``izumo_mdet``). They were built without driving
cells, so the top's own drivers apply.

The port budgets count from the mean clock arrival at the block's registers, not from
the clock pins. The top's tree must deliver each clock to the block that much ahead of
the top's own registers at these interfaces:

=========  ===========  ===========
clock      SS           FF
=========  ===========  ===========
``clk``    270.1 ps     164.8 ps
``hclk``   127.1 ps     78.9 ps
=========  ===========  ===========

These are release 3.0's (run try30b). Release 2.0 and 2.1 needed 276.0 and 172.1 ps for
``clk`` and 143.4 and 83.9 ps for ``hclk``, so a top balanced for them may move its
``clk`` tap about 6 ps and its ``hclk`` tap about 16 ps later at SS. ``hclk``'s root
buffer now stands at its pin.

Measured from the edge at the block's own clock pin, the models give the following
worst figures (``make handoff-readback`` on release 3.0's layout, which agrees with the
flat timing of the final layout within 0.5 ps at every interface; 2.7 ps in release 2.0
and 2.1, from the wire between ``hclk``'s pin and its root buffer). Setup and hold include
the 28 ps and 8 ps of clock uncertainty, and a negative setup allows the input to arrive
after the edge. These are times at the pins and hold for both grades.

=====================  ===========  ==========  ===========  ===========  ==========  ===========
interface              setup, SS    hold, SS    output, SS   setup, FF    hold, FF    output, FF
                                                (latest)                              (earliest)
=====================  ===========  ==========  ===========  ===========  ==========  ===========
Gram stream            8.4 ps       189.0 ps    471.5 ps     3.0 ps       139.2 ps    236.4 ps
matched-filter stream  24.1 ps      202.9 ps    478.6 ps     7.7 ps       140.0 ps    234.5 ps
symbol stream          9.8 ps       221.4 ps    505.4 ps     9.5 ps       137.0 ps    213.2 ps
AHB (``hclk``)         453.7 ps     66.9 ps     380.0 ps     216.3 ps     55.9 ps     144.1 ps
scan ports in func     25.0 ps      205.8 ps                 9.4 ps       138.1 ps
=====================  ===========  ==========  ===========  ===========  ==========  ===========

Input pins load 0.7 to 5.4 fF at SS, and the two clock pins 2.9 fF at most (12.1 fF in
release 2.1, most of it the wire from ``hclk``'s pin to its root buffer).

The models give the spread of the clock pins as their clock tree paths (189 to 344 ps
for ``clk`` at SS in release 2.0, 166 to 336 ps in release 1.2). A tree balanced on the
maximum would clock the block about 68 ps earlier than the budgets assume.

The models also hold a setup arc from ``rst_n`` to ``clk``, which comes from the bound on
its wire inside the block. ``rst_n`` is asynchronous and takes no input delay at the top.

The SRAM macros have a typical-only timing view, which the block's timing uses with a
derate of 10% each way. No port path passes an SRAM, but the models' minimum periods
cover the SRAM paths and are estimates.

Estimates
---------

The kit gives the SRAM macros a typical view only, for timing and for power. The
following figures rest on it and are estimates:

* the SRAM read and write paths inside the block, timed with the typical view and a
  derate of 10% each way, and the models' minimum periods, which include them;
* the macros' share of the power (39.32 mW of 63.01 mW at SS and 800 ps, 33.61 mW of
  53.94 mW at 941 ps, in release 3.0);
* the IR drop, which takes that power, with the allowance of the limits on top.

The port figures of the timing models pass no SRAM and are not estimates in this sense.

Release 3.4
-----------

Release 3.4 mends two faults of the RTL (interface specification, section History) and lays
both cells out again from the mended RTL (63e3ad7). The function at the ports changes only
where the faults were: a matched-filter buffer is closed once, so every accepted subcarrier is
solved and its symbol sent in order after an ``ENABLE`` fall or an ``hresetn`` pulse, and a
core reset during a snapshot no longer reloads the snapshot register while the fabric side
loads the counters (interface specification, sections Resets and Counter reads). The
registers, ports, outline, pins, pin order, layers and supply pins of both cells are release
3.3's, so each drops into its release 3.3 place. Every view of both cells is new and replaces
release 3.3's:

* the netlist, SPEF, GDS and timing models, since both layouts are new. The models agree with
  the flat timing within 0.7 ps at every interface in both cells (release run signoff-48).
* the LEF: the pins are unchanged, and the obstructions follow the new wires.
* the scan description. The chains keep their lengths, and their order follows the new trees
  (section Scan; the derivative's chain 7 now starts at ``u_regs.hresp``).
* the spare list: 507 and 416 cells as before, at new places.

The mean clock arrival at the registers, which the top's tree must deliver ahead of its own
registers (section Timing models), is now 273.7 ps for ``clk`` and 123.9 ps for ``hclk`` at
SS (165.8 and 75.6 ps at FF) in ``izumo_mdet``, and 269.5 and 116.7 ps (165.6 and 72.6 ps at
FF) in the derivative.

=============================  ======================  ======================  ======================  ======================
item                           ``izumo_mdet`` (3.3)    ``izumo_mdet`` (3.4)    ``izumo_mdet_compact``  ``izumo_mdet_compact``
                                                                               (3.3)                   (3.4)
=============================  ======================  ======================  ======================  ======================
setup at SS                    +37.9 ps (800 ps),      +37.1 ps (800 ps),      +43.5 ps                +47.1 ps
                               +178.9 ps (941 ps)      +178.1 ps (941 ps)
hold at FF                     +8.2 ps                 +8.3 ps                 +5.7 ps                 +7.35 ps
power at SS, workload          62.83 and 53.79 mW      63.23 and 54.15 mW      52.66 mW                53.84 mW
power at SS, idle              32.33 and 27.81 mW      32.51 and 28.01 mW      27.29 mW                27.45 mW
port skew, sign-off            24.9 ps func, 26.3 ps   18.7 ps func, 36.6 ps   26.4 ps func, 27.9 ps   20.6 ps func, 32.1 ps
                               shift                   shift                   shift                   shift
static IR drop at SS, VDD      2.07% (800 ps)          2.07% (800 ps)          1.65%                   1.66%
synchronizer stages apart      0.27 to 1.40 um         0.27 to 1.89 um         0.54 to 2.81 um         0.27 to 1.84 um
=============================  ======================  ======================  ======================  ======================

The figures of release 3.4 come from the release run signoff-48 and, for idle power, runs
idle-35 to idle-37; release 3.3's from its release run signoff-37 and runs idle-32 and
idle-34.

Release 3.3
-----------

Release 3.3 lays out the derivative ``izumo_mdet_compact`` again, so that each of its 15
synchronizers has both stages on one clock leaf (section Synchronizers), and leaves release
3.0's ``izumo_mdet`` as in release 3.2 (its final DEF is unchanged). The derivative's RTL,
function, registers, ports, outline, pins, pin order, layers and supply pins are release
3.1's, so it drops into release 3.1's place of ``izumo_mdet_compact``. Its views are new and
replace release 3.1's:

* the netlist, SPEF, GDS and timing models, since the clock tree and the routing changed.
  The timing models agree with the flat timing within 0.9 ps at every interface (run
  own-34).
* the LEF: the pins are unchanged, and the obstructions follow the new wires.
* the scan description. The chains keep their lengths; chain 0 now ends at
  ``u_gram_store.read_row_0[43]`` and chain 1 starts at ``u_gram_store.read_row_0[52]``.
* the spare list: 416 cells as before, at the same places.

=============================  ============================  ============================
item                           ``izumo_mdet_compact`` (3.1)  ``izumo_mdet_compact`` (3.3)
=============================  ============================  ============================
setup at SS, 941 ps            +44.4 ps                      +43.5 ps
hold at FF                     +8.7 ps                       +5.7 ps
power at SS, workload          52.65 mW                      52.66 mW
port skew, sign-off            38.4 ps func, 38.6 ps shift   26.4 ps func, 27.9 ps shift
static IR drop at SS           VDD 1.65%, VSS 1.44%          VDD 1.65%, VSS 1.44%
synchronizers                  three pairs on two leaves     each pair on one leaf
=============================  ============================  ============================

The figures of release 3.3 come from the record run signoff-36 and the own checks own-34;
release 3.1's layout's from the release run of release 3.2 (signoff-35).

Release 3.2
-----------

Release 3.2 lays out release 3.0's ``izumo_mdet`` again, with the synchronizers' stages
placed together (section Synchronizers), and keeps the derivative's layout of release
3.1. The RTL, function, registers, ports, outline, pins, pin order, layers and supply pins
of both parts are unchanged, so ``izumo_mdet`` of release 3.2 drops into release 3.0's
place. Its views are new and replace release 3.0's:

* the netlist, SPEF, GDS and timing models, since the cells moved. The timing models
  agree with the flat timing within 0.7 ps at every interface (run own-32). The symbol
  stream's output gate is clocked one buffer later than in release 3.0, so ``sym_ready``
  has more time in the block: its setup figure in the SS model is -21.8 ps.
* the scan description. The chains keep their lengths, and chain 7 now starts at
  ``u_regs.g_error_sync[1].u_sync.second_stage``.
* the spare list: 507 cells in 39 groups as before, at new places.

=============================  ============================  ============================
item                           ``izumo_mdet`` (3.0)          ``izumo_mdet`` (3.2)
=============================  ============================  ============================
setup at SS, 800 ps            +27.5 ps                      +37.9 ps
hold at FF                     +8.3 ps                       +8.2 ps
power at SS, workload          63.01 mW (800 ps), 53.94 mW   62.83 mW (800 ps), 53.79 mW
                               (941 ps)                      (941 ps)
power at SS, idle              32.43 and 27.92 mW            32.33 and 27.81 mW
port skew, sign-off            21.9 ps func, 25.5 ps shift   24.9 ps func, 26.3 ps shift
static IR drop at SS, 800 ps   VDD 2.07%, VSS 1.70%          VDD 2.07%, VSS 1.70%
synchronizer stages apart      up to 46.3 um                 0.27 to 1.40 um, one leaf
=============================  ============================  ============================

The figures of release 3.2 come from the record runs signoff-33 and signoff-34, the idle
run idle-32 and the own checks own-32.

Release 3.1: the compact derivative
-----------------------------------

Release 3.1 adds ``izumo_mdet_compact`` beside release 3.0's ``izumo_mdet``, which is
unchanged. The derivative has release 3.0's RTL, function, registers, ports and clocks,
and is implemented at the specification's grade (941 ps) only, in a smaller outline. It
is not a drop-in for release 3.0: its outline, pin positions, LEF, timing models and
every other view are its own, and a top built for ``izumo_mdet`` must be placed and timed
again for it. Both cells may sit in one library, since every view of the derivative
carries its own cell name.

=============================  ============================  ============================
item                           ``izumo_mdet`` (3.0)          ``izumo_mdet_compact``
=============================  ============================  ============================
outline                        117.936 x 147.420 um          110.592 x 138.240 um
area                           17,386 um2                    15,288 um2 (12.1% less)
grades signed off              800 ps and 941 ps             941 ps
power at SS, workload, 941 ps  53.94 mW                      52.56 mW
power at SS, idle, 941 ps      27.92 mW                      27.31 mW
static IR drop at SS           VDD 1.77%, VSS 1.45%          VDD 1.65%, VSS 1.44%
spare cells                    507 in 39 groups, 14.4 um     416 in 32 groups, 17.4 um
=============================  ============================  ============================

The power figures come from the sign-off runs signoff-28 and signoff-30 and the idle runs
idle-30 and idle-31, and the macros' part of them rests on the SRAMs' typical views.

For the top:

* Pins keep release 3.0's sides, layers and the order along each edge, spread evenly over
  the shorter edges: 454 stream pins on the west edge (about 0.30 um a pin, M4, or M6 in
  front of a macro), 195 symbol pins on the east edge (M4), and 108 pins on the north edge
  (M5). The LEF gives every position.
* The SoC's M7 bus keeps its 616 tracks in eight full-height stripes of 77, now 35.6% of
  the width, on a 13.824 um period.
* The supply pins are M9 straps every 10 um as before, VDD from 8.2 to 108.2 um and VSS
  from 5.0 to 105.0 um, running the height of the core.
* The port budgets and the SDC of each mode are those of the 1.0625 GHz grade. The clock
  latency to the registers at SS is 166.8 to 330.6 ps on ``clk`` (mean 266.8 ps) and
  109.2 to 134.3 ps on ``hclk`` (flat timing of the final layout, read-back table).
* The timing models agree with the flat timing within 0.7 ps at every interface.

Its hand-off set is the same list of files as release 3.0's under the name
``izumo_mdet_compact`` (``make handoff PART=compact``, in ``build/compact/handoff``),
with the SDC of the one grade only: ``izumo_mdet_compact.func.sdc`` and
``izumo_mdet_compact.shift.sdc`` at 941 ps. The LEF macro, the GDS top cell, the Liberty
library and cell, the netlist module and the SPEF design are all named
``izumo_mdet_compact``. The scan chains hold 1,369 and 1,370 flops on ``clk`` and 163 on
``hclk``, as in release 3.0, and the spare list gives the derivative's own 416 cells. The
manifest names the commit, release 3.1, the layout and the three sign-off configurations.

Release 3.0
-----------

Release 3.0 is a new layout of release 2.1's function, with ECO 2 merged into the source
and a clock gate in front of each SRAM macro. It drops into release 2.1's place: the
outline (117.936 x 147.420 um), the pins with their shapes, sides and order, the M7
stripes and the supply pins are the same, and ``make check-pins`` holds the LEF to
release 1.2's pin table. Both grades are signed off as before, with the same constraints.
For the top:

* Power falls by 15.68 mW at 800 ps and 13.31 mW at 941 ps on the workload, and by about
  27.0 mW at 800 ps and 23.0 mW at 941 ps at idle (section Power). The IR drop at SS is 2.07% (VDD) and 1.70% (VSS)
  at 800 ps.
* The clock arrivals that the port budgets count from are earlier by about 6 ps for
  ``clk`` and 16 ps for ``hclk`` at SS (section Timing models).
* The timing models agree with the flat timing within 0.5 ps.
* Software sees no change: the registers and their timing are release 2.1's.

Every view of the hand-off set is new: GDS, LEF (pins unchanged, new obstructions),
netlist, SPEF, Liberty at SS and FF, the SDC of each mode and grade (unchanged in content
but written again), the scan description (chains of 1,369 and 1,370 flops on ``clk`` and
163 on ``hclk``) and the spare list: 507 new spare cells in 39 groups, none used, with
every site within 14.4 um of a group. The manifest names release 3.0 and both grades.


Release 2.1 is release 2.0 with ECO 2 made in metal on its routed database, for both
grades. For the top nothing moves: the outline, the pins with their shapes and order, the
M7 stripes, the supply pins, every cell and its place, the clock tree's cells and every
wire on M6 and above are release 2.0's. The block's function changes in one way that
software sees:

* ``ERROR`` bit 5, ``COUNT_WRAP``, is set when ``SAT_INIT``, ``SAT_UPDATE`` or
  ``SOLVES`` steps from 0xFFFFFFFF to 0 by its own increment, and cleared by ``CLEAR`` or
  a core reset. Software that takes the difference of two snapshots reads ``ERROR`` once
  ``SNAP_BUSY`` has read 0 for the second one, as the interface specification says
  (section Registers). At 800 ps ``SAT_UPDATE`` can wrap after 3.4 s.

The views change as follows:

* GDS: metal and vias on M1 to M5 in the ECO's region (spare groups 26, 30 and 31, next to
  the AHB register block); no cell, fill or upper-layer shape moves.
* LEF: the pins, their order, the size and the supply pins are release 2.0's. About 20
  obstruction rectangles on each of M3, M4 and M5 follow the new wires.
* Netlist: the 11 spare cells that ECO 2 used have new connections, and
  ``u_regs.hrdata[5]`` a new data input. Three spare flops are registers now, under their
  spare names: the flag (``spare_31_flop0``, on ``clk``) and its two synchronizer stages
  (``spare_30_flop0`` and ``spare_26_flop0``, on ``hclk``).
* SPEF and timing models: new for the changed nets. The clock arrival figures of section
  Timing models are unchanged at the 0.1 ps shown.
* Scan description: chain 2 is one flop longer and chain 7 two (section Scan).
* Spare list: the same 507 cells as release 2.0's; it does not mark the 11 that ECO 2
  used, which section Spares lists.

The hand-off set's manifest names release 2.1 and the ECO's sign-off configurations of
both grades.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.2's function, with ECO 1 merged into the source.
For the top, the outline, the pins and their order, the M7 stripes and the supply pins are
release 1.2's, so the block drops into the same place. What changes:

* The block is signed off at 800 ps as well as at 941 ps, and the hand-off set carries the
  SDC of both grades (section Speed grades).
* Every view is new: the GDS, the LEF's obstructions, the netlist, the SPEF, the timing
  models, the scan description (the chains keep their lengths, but their order follows the
  new tree) and the SDC files, whose reference pins moved to the registers nearest the new
  mean clock arrival.
* The block holds spare cells (section Spares), listed in the new
  ``izumo_mdet_spares.txt``.
* The clock arrives later in the block than in release 1.2 (section Timing models), and the
  power at 800 ps is higher (section Power).

Release 1.2 (ECO 1)
-------------------

Release 1.2 is release 1.1 with ECO 1 made on its routed database. For the top nothing
moves: ports, pin shapes and order, the outline, the supplies and the clock tree's
buffers are those of release 1.1, and every cell of release 1.1 that stays keeps its
place. The block's function changes in three ways that the top and its software see:

* A Gram set longer than 128 rows is a void set, like one without a whole RB. Its job's
  subcarriers each give a symbol of zeros, and ``SET_LONG`` is set as before. Release
  1.1 kept the first 128 rows as 16 RBs.
* A write to a read-only register (0x004 to 0x014) gets the two-cycle ERROR response
  and has no effect. Release 1.1 ignored it with OKAY. A bus master or bridge that wrote
  to these addresses will now see ERROR.
* ``ERROR`` bit 4, ``BUS_ERROR``, is set by every transfer that gets the ERROR response,
  and cleared by ``CLEAR`` or ``hresetn``. It is on ``hclk``, so it reads 1 from the
  first transfer after the erroring one.

Software that sees ``SET_LONG`` should note that a lost ``gram_last`` joins two sets.
Every later job is then paired with the wrong set, so it must restart both streams after
a core reset unless it can rule that out.

Every file of the hand-off set changed: the GDS, the LEF's obstructions, the netlist and
the SPEF with the new cells and wires, and the scan description with chain 7 one flop
longer. In the timing models, 19 pin capacitances at SS changed by up to 0.18 fF
(``hclk``, which now clocks one more flop), and the models still agree with the flat
timing of the ECO's layout within 1.6 ps (the ECO's own read-back in release 1.2's
release run). The SDC views
keep the port budgets, but their reference pins moved to the registers nearest the new
mean clock arrival.

