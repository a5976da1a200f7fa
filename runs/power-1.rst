Release 3.0: the SRAM clocks gated
==================================

Release 2.1 clocked every SRAM macro in every cycle. The kit's 128x64 and 256x32 models
charge 1.345 pJ on each clock edge whatever ``ce_in`` does, so the eight macros' Liberty
power was 27.97 mW of 78.69 mW at SS at 800 ps. Release 3.0 puts a clock gate in each SRAM
wrapper, enabled by the macro's chip enable (plan, section Release 3.0), and builds a new
layout at release 2.1's outline and pins. The figures below come from the whole sign-off
runs try30b (commit dacde58, layout gates-5) and the record runs signoff-27 and
signoff-28 on the same layout; release 2.1's come from its release run signoff-26 and from
our own runs of its build (idle-21, work-21).

Estimate and first layout
-------------------------

The plan estimated 13.4 mW saved at 800 ps and 11.4 mW at 941 ps, from duties of 97% for
the Gram set that serves the solver, 4% for the loading set and about half for each
matched-filter buffer. The sign-off power check was to measure it at the first placement,
but it refuses a placed DEF (run pe-1: "extraction found no routed net"), since it
extracts the routed wires. The first figure therefore comes from the first routed layout
of the new RTL. Our flow takes about four minutes from synthesis to GDS, so that is before
any of the layout work below.

Power at SS on the workload, by part (``scripts/power_parts.py`` on each run's table of
instance power):

=====================  ===========  ===========  ===========  ===========
part                   2.1, 800 ps  3.0, 800 ps  2.1, 941 ps  3.0, 941 ps
=====================  ===========  ===========  ===========  ===========
SRAM macros, Liberty   27.97 mW     13.44 mW     23.93 mW     11.61 mW
macro allowance        25.88 mW     25.88 mW     22.00 mW     22.00 mW
flops                  7.50 mW      7.51 mW      6.43 mW      6.44 mW
clock tree and gates   3.00 mW      2.93 mW      2.57 mW      2.51 mW
hold buffers           0.08 mW      0.06 mW      0.07 mW      0.05 mW
spare cells            0.05 mW      0.05 mW      0.05 mW      0.05 mW
other logic            14.21 mW     13.13 mW     12.20 mW     11.27 mW
total                  78.69 mW     63.01 mW     67.25 mW     53.94 mW
=====================  ===========  ===========  ===========  ===========

The macros give 14.53 mW at 800 ps (12.32 mW at 941 ps), a little more than the estimate,
and synthesis of the new RTL gave 1.08 mW less of other logic. Each Gram macro now takes
1.70 to 1.74 mW and each matched-filter macro 1.51 to 1.62 mW, against 3.50 mW each
before. The workload's jobs are short, so the two Gram sets take turns and each is
clocked in about half the cycles (53.36% and 52.26% in the rate window). A long job
clocks the solving set in 98.41% and the loading set in 5.59% (run longjob-1). The sums
are about the same (105.62% and 104.00%), so the Gram macros' gated clocking, and with it
their saving, is about the same in a long job. The limits' fixed allowance of 25.88 mW
(22.00 mW) for the macros stays, as the plan says.

Idle power (core enabled, no traffic) comes from runs of their own: the idle configuration
of each grade counts the workload run's last 400 cycles, in which the core is enabled and
no stream moves.

==========  ===========  ===========  ===========  ===========
figure      2.1, 800 ps  3.0, 800 ps  2.1, 941 ps  3.0, 941 ps
==========  ===========  ===========  ===========  ===========
idle power  59.44 mW     32.43 mW     50.91 mW     27.92 mW
SRAM        27.93 mW     1.03 mW      23.91 mW     1.03 mW
macros
==========  ===========  ===========  ===========  ===========

At idle the macros keep only their leakage, about 1 mW. Most of what stays is the limits'
allowance.

The gates in the tree
---------------------

Each gate is fed from the input of the tree buffer three levels above the nearest ungated
leaf driver, one level above release 2.1's tap, and drives the ``BUFx16f`` at the macro's
pin. The macro pins arrive as before or a little earlier, and the enable keeps plenty of
setup at its gate (``make risks``, ``make hold-report``):

=============================  ====================  ====================
figure                         release 2.1           release 3.0
=============================  ====================  ====================
SRAM clock at SS               228.4 to 257.6 ps     215.5 to 237.2 ps
gate clock at SS               no gate               147.8 to 165.3 ps
gate enable setup at SS        no gate               +187.3 ps or more
SRAM clock at FF               151.9 to 157.6 ps     135.8 to 152.0 ps
register mean at FF            172.3 ps              165.8 ps
worst SRAM input hold at FF    +14.0 ps              +17.9 ps
worst SRAM input setup at SS   +99.4 ps (MF0)        +86.3 ps (MF1)
hold buffers with an SRAM      431                   225
load
hold buffers in all            1,846                 1,759
=============================  ====================  ====================

Behind the tree, on estimated wires, every gate's enable had +135 ps or more of setup at
SS (``make risks-cts``), so no enable was registered ahead of its gate.

Port skew
---------

Release 2.0's sign-off port skew was 48.3 ps in ``shift``, where every flop counts as a
port register. The cause is the tree builder, which balances a clock gate as one sink, so
that the registers behind a gate with a deep branch arrive late. Behind the first tree of
this RTL the b register file's slots and the update's first stage were 30 to 50 ps after
the mean at SS. The SRAM gates, hung on the tree after it was balanced, also made the
Gram ingest's leaves late (up to 35 ps), because they load the net above them.

The flow now feeds the head of every late branch (its gate, or else its leaf buffer) from
one tree level higher. We judged each attempt on the final layout with the own skew check
at SS:

==========================================  ======================  =============
attempt                                     clk registers at SS     func port
                                            from the mean           registers
==========================================  ======================  =============
release 2.1 (no move)                       -29.6 to +48.8 ps       25.8 ps
gates-1: gates over 25 ps late, one round   -27.6 to +41.6 ps       29.4 ps
gates-2: gates and leaves, one round        -24.5 to +51.2 ps       20.6 ps
gates-3: two rounds, no limit               -37.3 to +24.2 ps       36.5 ps
gates-4: two rounds, moves that end early   -27.7 to +47.4 ps       17.9 ps
taken back
gates-5: two rounds, each head once         -26.1 to +23.0 ps       21.4 ps
==========================================  ======================  =============

Moving a branch up one level moves it 20 to 60 ps, which is coarse. In gates-3 the Gram
ingest's leaves moved twice and came out 36 ps early, close to the 40 ps bar of the
functional port registers. In gates-4 the b register file's slots 0 and 6 stayed late.
Gates-5 is kept. A buffer whose every branch moved up is removed. The sign-off command's
figures on it are 21.9 ps in ``func`` and 25.5 ps in ``shift`` (try30b), against 25.8 and
48.3 ps in release 2.0. The worst clock pin slew at TT is 41.0 ps.

Each clock's root buffer now also stands at its pin (below).

Timing models
-------------

Release 2.0's models agreed with the flat timing within 2.7 ps. We traced every group that
differed on release 2.1's build, with each worst path reported on both sides. The cause is
``hclk``'s port net: its root buffer stood 70 um from the pin, so the net carried 9.8 fF and
1,053 ohm of wire. A Liberty input pin can only give that as one capacitance (12.05 fF), so
the top's driver saw the whole load on the model side and a shielded one on the flat side,
2.3 ps more delay early and 2.7 ps late. That is every AHB and ``scan_in[7]`` difference:

==========================  ===========  ================  =======
group at SS                 difference   from ``hclk``'s   rest
                                         driver
==========================  ===========  ================  =======
AHB input setup             -1.77 ps     -2.27 ps          +0.50
AHB input hold              +2.61 ps     +2.73 ps          -0.12
AHB clock to output         +2.69 ps     +2.73 ps          -0.04
``scan_in[7]`` setup        -2.10 ps     -2.27 ps          +0.17
==========================  ===========  ================  =======

The models' generation was not at fault: with no driver on the clock pins the clock tree
paths agreed within 0.01 ps, the derate scaling in ``flow/views.tcl`` was exact, and both
sides gave 0.000 ps of clock reconvergence pessimism. The fix is in the layout: the flow
moves each clock's root buffer to its pin after the tree is built. Smaller effects were
not traced: ``haddr[2]`` to ``haddr[4]`` setup up to +0.8 ps in the SS model's tables, the
symbol stream's late clock to output up to +0.6 ps, and the Gram inputs' port wires (up to
4.9 fF ahead of their input buffers), which give up to 0.5 ps. On release 3.0's layout the
read-back (``make handoff-readback``) puts every interface's worst figure within 0.5 ps of
the flat timing at SS and FF, with single pins from -0.4 to +0.6 ps, and the clock pins
load 2.9 fF at most (12.1 fF before). The clock latencies of the models lie within 0.2 ps
of the flat ones:

=====  ======  ==========  ==========  ==========  ==========
clock  corner  model       model late  flat early  flat late
               early
=====  ======  ==========  ==========  ==========  ==========
clk    SS      184.52 ps   320.14 ps   184.36 ps   319.93 ps
hclk   SS      113.86 ps   138.95 ps   113.70 ps   138.74 ps
clk    FF      116.96 ps   204.56 ps   116.86 ps   204.43 ps
hclk   FF      70.22 ps    86.53 ps    70.12 ps    86.40 ps
=====  ======  ==========  ==========  ==========  ==========

Synthesis margin
----------------

The synthesis script now reads the setup uncertainty from the constraints (28 ps) and adds
one named placement margin of 80 ps, in place of the typed ``28 + 80``. The netlist is
the same.

What failed or was left
-----------------------

* The sign-off power check could not measure a placement (above).
* The first whole sign-off run of the new layout (try30a) was stopped, because a make
  target of the own checks rebuilt the layout under it after a flow script had changed.
  Its results are not used.
* The saving was measured on the workload's activity alone. Inside a long job the eight
  macros' gates are enabled about as often (4.08 against 4.09 macros' worth, run
  longjob-1), but no power run used a long job's activity.
* The lanes spread more: lanes 1 and 2 reach 53.2 and 52.1 um between their register
  groups (41.7 um at most in release 2.1), each lane's figures in ``runs/risks-4.txt``.
  Setup at SS is +27.5 ps at 800 ps (release 2.1 +35.5 ps), on a path from ``sym_ready``
  to the output gate's enable, whose registers stand early in the tree.
