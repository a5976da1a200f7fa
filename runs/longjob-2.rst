Power inside a long job
=======================

Release 3.0's power saving, the clock gates in front of the SRAM macros, was measured on the
workload run, whose jobs are short: its two Gram sets take turns at about half the cycles
each. Run longjob-1 counted the gates' duty inside long jobs on the RTL and found the eight
macros clocked about as often as on the workload, but no power run had used a long job's
activity. The locked release bench holds one: its jobs test (``+test=jobs``) runs a job of
16 RBs and 168 subcarriers, output symbols 81 to 248, after jobs of 33, 12 and 36
subcarriers. One Gram set serves that job throughout while the other loads the next job's
two RBs.

Method
------

``make long-job-window`` runs the jobs test under ``tests/duty/duty_top.sv`` at 941 ps and
prints the window of symbols 81 to 249 in simulated time, 2,236.757 to 4,870.616 ns
(2,800 ``clk`` cycles), with each macro's gate duty over it. ``make sram-duty`` prints the
workload's rate window, symbols 64 to 416, the same way: 1,465.137 to 6,952.108 ns
(5,832 cycles). Two configurations, written like the idle ones, count the sign-off power at
SS over those windows on release 3.0's layout (final DEF d547a27e...fe87f) at 941 ps:

* ``signoff/izumo_mdet_longjob.toml``: the jobs test from 2,236.757 to 4,870.616 ns (run
  longjob-2);
* ``signoff/izumo_mdet_rate_window.toml``: the workload test over its rate window (run
  ratewin-1), since the workload's own figure, 53.79 mW, counts its whole run with the
  start and the idle end.

Each was run with ``signoff run CONFIG --only power`` and its own ``--out``. The sign-off
power check notes that activity was counted over the given window ("activity is counted
from 2236.76 to 4870.62 ns of the run's 15928.8"), and that the run had no cell delays, so
glitch power is left out.

Results
-------

Power at SS at 941 ps by part (``scripts/power_parts.py`` on each run's table of instance
power):

=====================  ==============  ===============
part                   long job        workload, rate
                       (longjob-2)     window (ratewin-1)
=====================  ==============  ===============
SRAM macros, Liberty   12.30 mW        12.75 mW
macro allowance        22.00 mW        22.00 mW
flops                  7.18 mW         7.07 mW
clock tree and gates   2.67 mW         2.69 mW
hold buffers           0.05 mW         0.06 mW
spare cells            0.05 mW         0.05 mW
other logic            12.67 mW        12.26 mW
total                  56.91 mW        56.88 mW
=====================  ==============  ===============

Gate duty over the long job's window: Gram set 0 (loading) 2.79% of cycles, Gram set 1
(serving) 97.39%, matched-filter buffers 46.07% and 46.50%, so 3.93 of the eight macros are
clocked on average, against 4.09 in the workload's rate window (run longjob-1).

Inside the long job the macros draw 0.45 mW less than in the workload's rate window, and
the logic 0.41 mW more (the job runs at the full solve rate with no set change), so the
block draws the same power at work in both: 56.91 against 56.88 mW. The gates save as much
inside a long job as on the workload. The workload's own figure is lower (53.79 mW)
because it counts the run's start and its idle end too.

Not measured
------------

* The windows' figures were taken on release 3.0's layout at 941 ps only; the 800 ps grade
  and the derivative were not run over these windows.
* The activity comes from a run without cell delays, as in every power figure of the
  project, so glitch power is left out.
