SRAM gate duty inside a long job
================================

The run record of release 3.0's SRAM clock gates (section Estimate and first layout) said
that a long job would save less at the Gram macros than the workload shows, because it
clocks the solving set in about 97% of cycles where the workload's two sets each see about
half. The six Gram macros' clocking follows the sum of the two sets' duties, though, and
97% plus 4% is about 50% plus 50%. We measured the duties on release 3.0's RTL (89e2dc9,
unchanged since) with ``make sram-duty``.

The run is the release testbench's workload test under ``tests/duty/duty_top.sv``. In
every core clock cycle of a window the top takes each macro's gate enable (the macro's
chip enable) at the falling edge, with the writes among those cycles, and it counts the
pulses at each macro's clock pin too. The enabled cycles and the pulses agreed for every
macro in every run. The window is given in output
symbols:

* the workload case over the bench's rate window, symbols 64 to 416;
* a long-job case from ``tests/duty/longjob_case.py``, four jobs of 16 RBs and 192
  subcarriers each, so that the next set loads while one is solved, over its second job
  (symbols 192 to 384) and its third (384 to 576).

All three runs (run longjob-1) gave ``BENCH PASS`` at 941 ps, with 64.14 M solves/s on the
workload and 63.79 M on the long-job case, and at 800 ps (``DUTY_PERIOD=0.8``) they gave
the same counts. Lines from the long job's second window::

  FIGURE duty_window symbols 192 to 384, 3200 cycles
  FIGURE duty gram_set0_sram0 179 of 3200 cycles 5.59%, 117 writes
  FIGURE duty gram_set1_sram0 3149 of 3200 cycles 98.41%, 11 writes
  FIGURE duty mf_buffer0 1536 of 3200 cycles 48.00%, 768 writes

Results
-------

The three macros of a Gram set share one enable, so each set has one figure.

=============================  =============  =============  =============
share of cycles enabled        workload,      long job 2,    long job 3,
                               64 to 416      192 to 384     384 to 576
=============================  =============  =============  =============
window                         5,832 cycles   3,200 cycles   3,200 cycles
Gram set 0                     53.36%         5.59%          98.06%
Gram set 1                     52.26%         98.41%         5.59%
both Gram sets                 105.62%        104.00%        103.65%
matched-filter buffer 0        47.05%         48.00%         48.00%
matched-filter buffer 1        44.70%         48.00%         48.00%
macros clocked on average      4.09 of 8      4.08 of 8      4.07 of 8
=============================  =============  =============  =============

The Gram store takes one read in every cycle of all three windows, from the issue turns
and the diagonal refresh, and the sum above 100% is the row writes (328 in the workload's
window, 128 in each long job's). The workload's jobs carry more RBs per subcarrier, so
they write more rows (5.6% of cycles against 4.0%). Inside a long job the reads fall on
the solving set. The loading set's 179 cycles in the second job are 117 of its 128 row
writes and 62 reads by the next job, which starts before the window's last symbol leaves.
The matched-filter buffers take eight writes a beat and eight reads a solve. The
workload's input ends before its window does, so its buffers show fewer writes (2,535
against 2,816 reads).

Inside a long job the Gram macros are clocked 1.5 to 1.9% less than in the workload's
window, and the matched-filter macros 4.6% more. The eight macros together are clocked
about as often in both, so the gates save about the same at work in a long job as on the
workload. A long job does not save less at the Gram macros.

Not measured
------------

* No power run used a long job's activity. The statement on the saving rests on the
  clock counts above and on the macros' power per clock edge being the same in both runs.
* The sign-off power check's own window of the workload run was not compared with the
  rate window used here, so the counts do not explain why the measured saving
  (14.53 mW at 800 ps) exceeds the plan's estimate (13.4 mW).
* Only the RTL was simulated. The final netlist's gates were not counted.
