Synchronizer flop at SS and the synchronizers' MTBF
===================================================

Each instance has 15 two-flop synchronizers: the core reset synchronizer on ``clk``, three
levels from ``hclk`` into ``clk`` (``CLEAR``, ``ENABLE`` and the snapshot request) and
eleven levels from ``clk`` into ``hclk``. In both final netlists every stage is
``SDFHx1_ASAP7_75t_L``, an LVT scan flop with QN alone, and ``scan_en`` is 0 in function,
so the level enters through the D leg of its scan mux. Release 3.2 asks for the flop's
resolution time constant tau and window T_w at SS, and for an MTBF of at least 1,000 years
for the 15 synchronizers of eight instances together, at each grade.

We simulated the flop with ``make metastability`` (run metastability-1, RTL 89e2dc9) and
ran ``make mtbf`` on the synchronizer tables of both layouts in ``runs/risks-5.txt``.

Characterization
----------------

The deck is ``char/sdfh_capture.sp`` and the runner ``char/metastability.py``. The runner
copies the cell from the kit's extracted netlist (``asap7sc7p5t_28_L.sp``, with the cell's
own parasitics) into the build folder and runs ngspice 45 in batch mode, four simulations at
a time. The figures rest on the following:

* the kit's slow transistor models (``7nm_SS.pm``, BSIM-CMG through the kit's OSDI
  library) at 0.63 V and 100 C;
* a load on QN of 1.052 fF, which is the D pin of a second ``SDFHx1_ASAP7_75t_L`` (0.533 fF
  in the SS Liberty) and 3 um of signal wire at the platform's 0.173 fF/um;
* linear ramps of 30 ps on CLK and 20 ps on D (10 to 90%). The worst clock pin slew of
  release 3.0's final layout is 41.0 ps at TT, so 30 ps stands for a typical leaf. We
  have no slew figure at the first stages' D pins, and 20 ps is an assumption;
* SE and SI tied to 0, and a first clock pulse that loads the old value, so that both
  latches start from a defined state. The capture edge is at 198.75 ps and the run ends
  451 ps after it;
* reltol 1e-6, vntol 1e-9 and a largest step of 0.25 ps. A tighter reltol or vntol fails
  the operating point.

The run-time copy differs from the kit's netlist in three ways. The transistors become N
devices without W, as OSDI devices must be. Four resistors of 10 uohm are raised to 10 mohm,
because at 1e5 S every time point took some 25 Newton iterations (24.6 s against 1.3 s for
300 ps). The drop across them stays under 0.1 uV.

The offset d is the time of D at 50% less that of the capture edge at 50%. The runner cuts
the bracket from -60 to +20 ps into three in each round, for D rising and falling side by
side, until it is under 1e-20 s (21 rounds). It then sweeps d0 plus and minus 10 ps down to
1e-18 s, two points a decade, and takes the normal delay with D 40 ps ahead of d0. The
delay is the capture edge at 50% to the last crossing of QN at 50%.

On the side where the old value stays, QN never crosses 50%. Close to d0 it drifts from
0.63 V down to about 0.47 V for D rising and then returns, while on the other side it
falls through 50% when the master resolves. Only the taken side therefore has delays, and
the fit is made on it.

We fit ``t_co(d) = t_0 - tau ln(|d - d0| / T_0)`` with T_0 = 1 ps from 1e-18 to 1e-15 s. An edge
is still unresolved t_s after the normal delay t_n when t_co > t_n + t_s, which happens for
``|d - d0| < T_0 exp((t_0 - t_n) / tau) exp(-t_s / tau)`` on the taken side. We give the other
side the same width, so T_w = 2 T_0 exp((t_0 - t_n) / tau), and the probability that an
edge is unresolved t_s beyond the normal delay is T_w f_data exp(-t_s / tau) per capture
clock. The MTBF uses the larger tau and the larger T_w of the two transitions.

======================================  ================  ================
figure                                  D rising          D falling
======================================  ================  ================
balance point d0                        -17.832186 ps     -4.756107 ps
normal clock-to-QN (d0 - 40 ps)         65.57 ps          65.40 ps
tau, fit from 1e-18 to 1e-15 s          12.41 ps          12.20 ps
t_0 at T_0 = 1 ps                       68.43 ps          70.57 ps
points in the fit, rms residual         16, 1.25 ps       15, 0.11 ps
T_w                                     2.52 ps           3.06 ps
slope from 1e-15 to 1e-13 s             11.48 ps          11.18 ps
same with the tight solver check        11.32 ps          11.24 ps
largest delay change in that check      0.76 ps           0.27 ps
======================================  ================  ================

The figures used for the MTBF are tau = 12.41 ps and T_w = 3.06 ps
(``char/sdfhx1_ss.json``, which holds every point). The delay against the offset, with the
fitted lines, is in ``runs/metastability-1.png``.

=============  ===========  ===========
d0 - d         D rising     D falling
=============  ===========  ===========
1e-11 s        67.64 ps     68.61 ps
1e-12 s        80.94 ps     82.99 ps
1e-13 s        101.84 ps    103.61 ps
1e-14 s        127.42 ps    128.33 ps
1e-15 s        154.72 ps    155.09 ps
1e-16 s        182.88 ps    182.81 ps
1e-17 s        211.60 ps    210.91 ps
1e-18 s        240.06 ps    239.08 ps
=============  ===========  ===========

The delay bends towards the normal delay above 1e-15 s, where the local slope is 11.2 to
11.5 ps, so we fit below it, where the longer tau holds. The solver check runs the points
at 1e-13, 1e-14 and 1e-15 s again with a fifth of the step, trtol 1 and chgtol 1e-19. It
moves no delay by more than 0.76 ps and the slope by 0.2 ps, so tau is not set by the
solver. The check cannot go deeper, because the tighter settings move the balance point
itself by about 1e-16 s. One point of the rising fit (3.16e-17 s) lies 4.8 ps below the
line while the search's point at 3.12e-17 s lies on it. We kept it, and it is most of the
1.25 ps residual.

Lines of the simulator for D rising at d0 - 1e-17 s::

  Circuit: sdfhx1_asap7_75t_l capture edge at ss, 0.63 v, 100 c: clock-to-qn against the data-to-clock offset
  Doing analysis at TEMP = 100.000000 and TNOM = 27.000000
  No. of Data Rows : 2634
  clock_edge          =   1.98750e-10
  output_edge         =   4.10347e-10
  output_end          =  2.162390e-05

and of the runner::

  D rise: d0 -17.832186 ps, normal 65.57 ps, tau 12.411 ps, T_w 2.517 ps, fit rms 1.248 ps on {'setup': 16}; solver check: delays within 0.762 ps, slope 11.483 ps against 11.318 ps with tight steps
  D fall: d0 -4.756107 ps, normal 65.40 ps, tau 12.195 ps, T_w 3.058 ps, fit rms 0.105 ps on {'setup': 15}; solver check: delays within 0.269 ps, slope 11.180 ps against 11.238 ps with tight steps
  tau 12.411 ps, T_w 3.058 ps (the larger of the two transitions)
  figures agree with char/sdfhx1_ss.json

MTBF
----

``scripts/mtbf.py`` takes each synchronizer's settling slack at SS from the risks report as
t_s and computes e^(t_s / tau) / (T_w f_clk f_data). f_clk is the capture clock, and f_data
is the other clock, for a level that changes in every source cycle: ``clk``-captured levels
come from ``hclk`` registers (400 MHz) and ``hclk``-captured levels from ``clk``. For the
core reset synchronizer ``rst_n`` is an asynchronous port, and we assume one edge per
microsecond. That is 1,000 times one reset a millisecond, and a core reset leaves the core
disarmed until software writes ``ENABLE`` 0 and then 1 over AHB, so real resets come far
more rarely. The combined MTBF of one instance is 1 / sum(1 / MTBF_i), and that of eight
instances is an eighth of it.

Release 3.0's layout was timed at 800 ps. At 941 ps a ``clk``-captured slack is a
same-clock register-to-register slack and gains the period difference of 141 ps, while an
``hclk``-captured slack is unchanged (2.5 ns in both grades). The compact derivative is
timed and signed off at 941 ps alone.

==============================  ==============  ============  ============  ============  ======
layout and grade                t_s of          MTBF of       one           eight         goal
                                ``ENABLE``      ``ENABLE``    instance      instances
==============================  ==============  ============  ============  ============  ======
release 3.0's layout, 800 ps    550.2 ps        3.7e5 years   3.7e5 years   4.6e4 years   PASS
release 3.0's layout, 941 ps    691.2 ps        3.8e10 years  3.8e10 years  4.7e9 years   PASS
compact derivative, 941 ps      747.9 ps        3.6e12 years  3.4e12 years  4.3e11 years  PASS
==============================  ==============  ============  ============  ============  ======

The ``ENABLE`` synchronizer is the weakest in every case. The next ones of release 3.0's
layout at 800 ps are the snapshot request (646.8 ps, 8.9e8 years), ``CLEAR`` (651.7 ps,
1.3e9 years) and the reset synchronizer (644.1 ps at one edge per microsecond, 2.9e11
years). Every ``hclk``-captured synchronizer has over 2.3 ns and more than 1e67 years. Lines of ``make mtbf``::

  tau 12.411 ps, T_w 3.058 ps, rst_n 1e+06 edges/s, 8 instances, goal 1,000 years
  u_regs.u_enable_sync                         clk      550.2    400.000     3.71e+5
  combined, 8 instances      4.64e+4 years  (goal 1,000)  PASS grade 1g25
  combined, 8 instances      4.69e+9 years  (goal 1,000)  PASS grade 1g0625
  combined, 8 instances      4.27e+11 years  (goal 1,000)  PASS grade 1g0625

``make mtbf-test`` passes release 3.0's table and fails an unparsed line, a table without
its header, 14 pairs, a table whose ``ENABLE`` slack misses the goal, and figures without
tau. ``make metastability-test`` fails figures whose tau is 5% longer than the committed.

Margin and supply droop
-----------------------

Release 3.0's layout at 800 ps passes by a factor of 46, and its ``ENABLE`` synchronizer,
whose stages stand 46.3 um apart, sets the figure. A tau of 13.6 ps, 9.5% longer than
simulated, would bring it under 1,000 years.

The final layout drops up to 2.35% on VDD and 1.93% on VSS at SS, so a flop in the worst
spot sees about 0.603 V. We ran the characterization once more at that supply (run
metastability-2, ``char/metastability.py --supply 0.603`` into the build folder, figures
not committed):

==================================================  =============  =============
figure                                              0.63 V         0.603 V
==================================================  =============  =============
tau, D rising                                       12.41 ps       13.55 ps
tau, D falling                                      12.20 ps       13.33 ps
T_w, D rising                                       2.52 ps        2.97 ps
T_w, D falling                                      3.06 ps        3.14 ps
normal clock-to-QN, D rising                        65.57 ps       69.89 ps
eight instances, release 3.0's layout at 800 ps     4.6e4 years    1.1e3 years
eight instances, release 3.0's layout at 941 ps     4.7e9 years    4.2e7 years
eight instances, compact derivative at 941 ps       4.3e11 years   2.6e9 years
==================================================  =============  =============

With the slacks of 0.63 V, which the droop would also shorten, release 3.0's layout at
800 ps keeps 1,090 years against the goal of 1,000. The droop is not in the sign-off
figures above, but it shows that this layout at the faster grade has no margin left.

The layout of release 3.2 places the second stage of ``ENABLE`` beside its first. That
should bring its slack near the other ``clk`` pairs' 645 to 652 ps and its MTBF up by a
factor of about 2,000. That layout did not exist for this run, so its table still has to
be run through ``make mtbf``.

Not modelled
------------

The following were not modelled:

* the extracted wire between the stages, which is 3 um of lumped capacitance here but up
  to 46.3 um in the release 3.1 tables. The load moves t_0 and T_w and hardly tau;
* supply noise, and the static droop beyond the single run at 0.603 V above;
* other corners and temperatures. At 0.63 V a FinFET can be slower cold than hot, so SS
  below 100 C may give a longer tau;
* ageing, local mismatch and the second stage's own window;
* the SE leg of the scan mux and any activity on SI;
* the 4 ps by which the simulated normal delay (65.6 ps) exceeds the Liberty's (about
  61.4 ps for QN falling at 30 ps and 1.05 fF), which the sign-off slack assumes. It
  lowers every MTBF by a factor of about 1.4.
