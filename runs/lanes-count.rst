Lane count from a first synthesis
=================================

Before the sequencer was written we synthesized ``mdet_lane`` and
``mdet_update`` alone, at four and at eight lanes, to decide ``LANES``. Both
were written for both counts: at four lanes each lane holds layers k and k+4
of every slot and the update adds the two passes of a row, at eight lanes
each lane holds one layer and the update carries the b register file of
8 slots x 8 layers x 32 bits. Synthesis ran at the SS corner with LVT cells,
the registers kept, the clock at 941 ps and ports at about a tenth of it.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - clock gates
     - area (um2)
     - estimated slack (ps)
   * - 4
     - 18,517
     - 3,719
     - 61
     - 2,590
     - +7
   * - 8
     - 25,759
     - 5,576
     - 101
     - 3,700
     - +3

For the rest of the block (stores, ingest, initial guess with its staging
registers, sequencer, output FIFO, register block) we estimated 8,000 to
12,000 cells, and 2,000 to 3,000 more from the clock tree, hold buffers and
timing repair. That puts four lanes near 30,000 cells and eight lanes near
40,000 against the planned size of about 50,000, so we chose eight lanes.
Eight lanes also double the solve rate, to about 64 M solves/s against the
33 M target. The RTL now elaborates ``LANES = 8`` only and stops with an
elaboration error at any other value, and the four-lane variants were
removed before the sequencer was written.

Recount on the whole RTL
------------------------

The whole RTL at eight lanes, synthesized the same way with the macros'
Liberty, gave 37,773 cells (9,509 registers, 119 clock gates) and 5,530 um2
of standard cells beside 2,752 um2 of macros by their Liberty area. The
figure stays below 50,000, and we record it as it is: nothing is added to
reach the size. Scan flops (0.3645 against 0.2916 um2 for the plain flop)
add about 690 um2 after the floorplan.

Not checked here: placed timing, which the flow records separately.
