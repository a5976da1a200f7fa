izumo-mdet integration notes
============================

izumo-mdet is delivered as one flat hard macro with its eight SRAM macros inside. The SoC
carries eight instances, four per 100 MHz carrier, and each solves a quarter of its
carrier's subcarriers. The ports and registers are specified in the interface
specification, and the design is described in the plan. These notes cover what the top
must provide and what it receives.

Clocks and resets
-----------------

``clk`` (1.0625 GHz, 941 ps) and ``hclk`` (400 MHz) are asynchronous to each other and
enter on the north edge. The constraints give both 28 ps of setup and 8 ps of hold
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

The block solves about 64 M subcarriers/s at the full input rate by design, against the
23 M that an instance needs. The measured figure is the workload run's, in the runs table.

Floorplan and layers
--------------------

The outline is 0.216k um wide by 0.27k um tall, a ratio of 1.25. The value of k is fixed
at RTL freeze and given in the plan, section Floorplan.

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
stripes, and its signal wires use about 17% of the free M7 track length (plan, section
Known risks on the final layout).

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

The block's static IR limit is 3% per rail (18.9 mV at SS), fed from its M9 pins. The
final layout drops 2.35% on ``VDD`` and 1.93% on ``VSS`` at SS with the workload's power
and the macro allowance of the sign-off limits (3 mW per 128x64 macro and 2 mW per
256x32 macro, on top of their Liberty power). The drop in the SoC grid down to the M9
pins comes on top, so the top must keep its own share within what is left.

Power
-----

The sign-off power run takes the workload run's activity on the final netlist with its
extracted wires, at SS and the signed-off periods. Release 1.2 draws 64.45 mW (run
signoff-15, summed by part from the run's report of each instance with
``scripts/power_parts.py``), 0.003 mW more than release 1.1 (run signoff-11); release 1.0,
run signoff-10, drew 64.6 mW:

=======================================  =========  =========  =========  ==========================
part                                     1.2        1.1        1.0        source
=======================================  =========  =========  =========  ==========================
eight SRAM macros, by their Liberty      23.93 mW   23.93 mW   23.93 mW   typical-only view,
                                                                          estimate
macro allowance of the limits            22.00 mW   22.00 mW   22.00 mW   3 mW per 128x64, 2 mW
                                                                          per 256x32 macro
flops                                    6.36 mW    6.36 mW    6.30 mW
clock tree and clock gates               2.69 mW    2.69 mW    2.74 mW
hold buffers                             0.16 mW    0.16 mW    0.35 mW
other logic and repair buffers           9.30 mW    9.30 mW    9.30 mW
total                                    64.45 mW   64.45 mW   64.62 mW
=======================================  =========  =========  =========  ==========================

Leakage is 1.79 mW of the total. The macros' 45.9 mW (71%) is an estimate, because the kit
gives them a typical view only, and the allowance counts each macro twice on purpose.
The activity comes from a run without cell delays, so glitch power is left out.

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
chain  clock      flops  first flop
=====  =========  =====  =====================================================
0      ``clk``    1,369  ``u_gram_ingest.write_data[190]``
1      ``clk``    1,369  ``g_lane[0].u_lane.transport[21]``
2      ``clk``    1,369  ``g_lane[0].u_lane.product_ir[6]``
3      ``clk``    1,370  ``u_regs.u_enable_sync.second_stage``
4      ``clk``    1,369  ``u_regs.u_snapshot.snapshot[60]``
5      ``clk``    1,369  ``u_regs.u_snapshot.snapshot[84]``
6      ``clk``    1,370  ``u_regs.solve_count[17]``
7      ``hclk``   161    ``u_regs.ctrl_enable``
=====  =========  =====  =====================================================

Chain 7 has 161 flops from release 1.2 on (160 in release 1.1), with the new
``u_regs.bus_error`` between two of its flops. The other chains are unchanged.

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
functional (func)     0            0              941 ps and 2.5 ns
scan shift (shift)    1            1              both at 10 ns (100 MHz)
====================  ===========  =============  ==============================

The core reset synchronizer's stages are scan flops, so test controls the core reset
through the chains. Each ``scan_out`` is 0 unless ``scan_en`` and ``test_mode`` are both 1.
These two modes are the signed-off ones.

Hand-off
--------

The block is handed off as one folder, which ``make handoff`` writes from the final
database:

=========================  ===================================================
file                       contents
=========================  ===================================================
``izumo_mdet.gds``         layout with the cells merged
``izumo_mdet.lef``         abstract
``izumo_mdet.v``           final netlist
``izumo_mdet_ss.lib``      timing model at SS
``izumo_mdet_ff.lib``      timing model at FF
``izumo_mdet.spef``        extracted wires of the final layout
``izumo_mdet.func.sdc``    constraints of the functional mode
``izumo_mdet.shift.sdc``   constraints of the scan shift mode
``izumo_mdet_scan.txt``    scan chains with their clock, length and flop order
``manifest.txt``           size and SHA-256 of each file, and the commit
=========================  ===================================================

For release 1.2 the set is written from the ECO's final database into
``build/eco1/handoff`` (``make eco1-checks``), and its manifest also names the release,
the base release with the SHA-256 of its final DEF, and the ECO.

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
``clk``    261.2 ps     160.9 ps
``hclk``   132.9 ps     77.9 ps
=========  ===========  ===========

Measured from the edge at the block's own clock pin, the models give the following
worst figures (``make handoff-readback``, run handoff-2, which agrees with the flat
timing of the final layout within 1.6 ps). Setup and hold include the 28 ps and 8 ps of
clock uncertainty, and a negative setup allows the input to arrive after the edge.

=====================  ===========  ==========  ===========  ===========  ==========  ===========
interface              setup, SS    hold, SS    output, SS   setup, FF    hold, FF    output, FF
                                                (latest)                              (earliest)
=====================  ===========  ==========  ===========  ===========  ==========  ===========
Gram stream            93.2 ps      122.8 ps    475.6 ps     35.7 ps      109.9 ps    229.6 ps
matched-filter stream  195.2 ps     187.3 ps    446.4 ps     84.6 ps      132.8 ps    219.7 ps
symbol stream          133.8 ps     151.3 ps    545.3 ps     70.1 ps      118.7 ps    220.4 ps
AHB (``hclk``)         467.8 ps     78.4 ps     319.9 ps     219.0 ps     60.0 ps     133.6 ps
scan ports in func     15.5 ps      163.6 ps                 11.1 ps      121.6 ps
=====================  ===========  ==========  ===========  ===========  ==========  ===========

Input pins load 0.9 to 5.5 fF at SS, and the two clock pins 9.1 fF at most, most of it
the wire from the pin to the root buffer.

The models give the spread of the clock pins as their clock tree paths (166 to 336 ps
for ``clk`` at SS, 227 to 334 ps in release 1.0). A tree balanced on the maximum would
clock the block about 74 ps earlier than the budgets assume.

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
* the macros' share of the power (45.9 mW of 64.4 mW at SS);
* the IR drop, which takes that power, with the allowance of the limits on top.

The port figures of the timing models pass no SRAM and are not estimates in this sense.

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
timing of the ECO's layout within 1.6 ps (``make eco1-checks``, read-back). The SDC views
keep the port budgets, but their reference pins moved to the registers nearest the new
mean clock arrival.

