Placement timing and the b register file
========================================

The first three placements at SS (ideal clocks, parasitics estimated from
placement, 5% derates, 28 ps setup uncertainty, scan flops and clock gates
in) decided two RTL changes. The figures come from the flow's path summary
after legalization and setup repair.

First placement (RTL 4f9a690)
-----------------------------

::

    slack ps levels  start -> end
       -34.9     12  u_sequencer.tag_row[5][2] -> u_update.sum_b[11]
       -32.8     20  sym_ready -> u_regs.solve_count[31]
       -18.8     24  u_update.sum_imag[0] -> u_update.residual_imag[27]

The b register file (8 slots x 8 layers x 32 bits, 2,048 flops) was read
with a 64-way select in the R stage, and ``sym_ready`` drove the increment of
the 32-bit solve counter through the handshake gate. We moved the b read one
stage earlier, into M2, and registered the solve pulse (1c6b9b7).

Second placement (RTL 1c6b9b7)
------------------------------

::

    slack ps levels  start -> end
      -215.0     11  u_sequencer.tag_slot[4][0] -> u_update.b_m2[28]

The select now began at the sequencer's tag register and fanned out to all
2,048 flops, which the placer had spread over about 35 x 40 um among the
lanes. Buffering the select across that area took most of the cycle. We
split the select over two stages (fe70dcc): in M2 each pair of slots picks
its word into one of four 32-bit registers, and in R the last four-way choice
is taken. That adds 96 flops.

Third and fourth placements
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - place-1
     - 4f9a690
     - -34.9
     - -286.5
     - b select, solve counter
   * - place-2
     - 1c6b9b7
     - -215.0
     - -272.7
     - b select from M2
   * - place-3
     - fe70dcc
     - -3.5
     - -3.5
     - b pair select, one endpoint
   * - place-4
     - 61c6d54
     - 0.0
     - 0.0
     - none

place-4 is the clean ``make ci`` run on 61c6d54 (38,010 cells at synthesis,
10,052 um2 placed, 57.8% of the core, SLVT 13.3% of cells). The lane
multiplies (about +6 ps) and the initial guess's scaling are the next
paths. Not judged here: the clock tree, hold, the FF corner and routing,
which the later runs record.
