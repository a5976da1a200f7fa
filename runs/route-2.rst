Layout of the second RTL
========================

The second reading of the plan changed the RTL in three places (the design review table,
R36 to R39): void Gram sets stay in the job order and read as zeros, both edges of
``rst_n`` go through the synchronizer with the stream handshakes reset one edge ahead of
the core, and ``STATUS`` gains the open-set and open-job flags. The flow, its settings
and the outline were not changed. The layout was rebuilt from synthesis on RTL 1d72866,
as ``make final views`` and again from a clean tree inside ``make signoff``, with the
same result.

Along the way
-------------

- The builds before 1d72866 failed the sign-off crossings check. The synchronizer
  still had its test-mode multiplexer, and after synthesis ``rst_n`` reached the three
  handshake registers and the core reset register through it, not only the first stage,
  in functional mode too. With no asynchronous reset left in the design, both stages are
  now scan flops and the multiplexer is gone (1d72866). The check then passed, 8 of 8.
- Synthesis warned that, in its own runs from power-up, an unreset register selecting
  between equal arms gives x in the cells where the RTL gives a value. The Gram sets' RB
  counts and void flags were given a reset, because they select the read data before
  the first set. The warning then named ``u_init_guess.job_end``, which is loaded before
  every use after a reset, so it was left (``tools/logs/synth-2.txt``).
- The synthesized cell count moved between 38,697 and 40,411 over four builds that
  differ only by a few reset terms and the multiplexer. The last build gives 39,187.

Figures
-------

The sign-off figures are in run signoff-5. The flow's own figures, from its stage
reports and our floorplan and skew checks:

.. list-table::
   :header-rows: 1

   * - figure
     - RTL 61c6d54 (signoff-4)
     - RTL 1d72866 (this run)
   * - cells at synthesis
     - 38,671
     - 39,187
   * - registers
     - 9,735
     - 9,745
   * - utilization at synthesis, after placement
     - 51.9%, 63.9%
     - 52.5%, 64.3%
   * - placed cells without fill, SLVT share
     - 52,841, 10.5%
     - 53,629, 11.3%
   * - worst setup slack after the ECO (flow estimate)
     - +30.1 ps
     - +31.0 ps
   * - worst hold slack after the ECO (flow estimate)
     - +6.3 ps
     - +7.6 ps
   * - global-route edges over the adjusted capacity
     - 87, all with free tracks
     - 170, all with free tracks
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - scan chains
     - 8, 156 to 1,369 flops
     - 8, 160 to 1,370 flops

The scan shift simulation passed on the final netlist through all eight chains, and the
four-state reset simulation passed.
