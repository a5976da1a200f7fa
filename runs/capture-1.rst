Capture test on release 3.1's final netlists
============================================

Until now only the shift was simulated. In a capture cycle ``scan_en`` is 0, so each SRAM
gate opens only on the chip enable shifted into its wrapper, and nothing had shown that a
pattern loaded through the chains is captured and unloaded as the netlist's logic says.
We ran the new capture test (``make capture``) and its planted faults (``make
capture-faults``) on the final netlists of release 3.1, at commit 8d874f1:

- release 3.0's layout, ``build/flow/final.v`` (SHA-256 e82a59e8...114f, from the final
  DEF 5d2f3fca...d9b3 of the release run signoff-32), run capture-1;
- the compact derivative, ``build/compact/flow/final.v`` (SHA-256 91a4f8cb...ace2, from
  the final DEF 15099b93...8745), run capture-2.

Each run traced the eight chains from the netlist and held them to the stitch report
behind the clock tree, loaded 32 random patterns, gave ``hclk`` one pulse and ``clk`` one
pulse 10 ns later, and compared every chained flop with a reference copy of the netlist
that was set directly and given the same pulses (integration notes, section Scan). Both
layouts passed with seed 1 and again with seed 2 (``CAPTURE_SEED=2``). From release 3.0's
layout::

    9749 chained flops on 8 chains [1369, 1369, 1370, 1369, 1370, 1369, 1370, 163], 39 spare flops left out, 8 macros; 110 flops capture from the other clock, 416 from macro read data
    pattern 0 macros: 65984 bits compared, 0 words wrong
    pattern 0: 9749 flops compared, 0 unknown in the expectation, 0 wrong
    pattern 31: 9749 flops compared, 0 unknown in the expectation, 0 wrong
    FIGURE flops compared per pattern 9749 to 9749 of 9749
    FIGURE capture order hclk, then clk 10 ns later
    MASK depends on macro contents: 416 flops in 3 register groups
    MASK captures from the other clock: 110 flops in 11 register groups
    FIGURE run time 30 s, exit 0
    CAPTURE PASS

Results
-------

========================================  ======================  ======================
figure                                    release 3.0's layout    compact derivative
========================================  ======================  ======================
patterns                                  32                      32
chains                                    8                       8
flops compared in each pattern            9,749 of 9,749          9,749 of 9,749
unknown in the expectation                0                       0
wrong flops                               0                       0
macro bits compared in each pattern       65,984                  65,984
spare flops left out                      39                      32
flops that follow the macro contents      416                     416
flops that capture from the other clock   110                     110
of these, changed by the order, seed 1    61                      62
of these, changed by the order, seed 2    88                      14
``make capture``, wall time at 4 threads  30 s                    19 s
``make capture-faults``, wall time        about 2 minutes         about 1.7 minutes
========================================  ======================  ======================

The first version of the test left 20 flops of ``u_gram_store.read_row_1`` unknown in the
first pattern on the derivative. The macros' read data had come from a read made while the
flops were still unknown, early in the first load. The test now loads random bits once,
writes every macro word and read register, and only then loads the first pattern, and no
flop has been unknown in the expectation since.

Planted faults
--------------

Each fault was tied into the device's copy of the netlist alone. A run counts as caught
only if it ends with ``CAPTURE FAIL`` and reports a wrong value at the fault's site.

=======================================================  =========================  =========================
fault                                                    release 3.0's layout       compact derivative
=======================================================  =========================  =========================
D of ``g_lane[0].u_lane.product_real[3]`` tied low       caught, 8 of 32 patterns   caught, 8 of 32 patterns
SE of every flop of chain 3 tied high                    caught, 5,977 flops wrong  caught, 4,852 flops wrong
                                                         in 32 of 32 patterns       in 32 of 32 patterns
ENA of the gate of ``u_gram_store.u_set0_sram0`` tied    caught at the macro in 12  caught at the macro in 15
low                                                      of 32 patterns             of 32 patterns
=======================================================  =========================  =========================

From release 3.0's layout::

    fault d-tied: caught in 41 s, 9 error lines, first:
      ERROR pattern 5: g_lane[0].u_lane.product_real[3]$_DFF_P_ (chain 5, flop 1298) unloads 1, expected 0
    fault scan-enable-stuck: caught in 37 s, 257 error lines, first:
      ERROR pattern 0: u_regs.sat_init_count[1]$_DFF_P_ (chain 3, flop 81) unloads 0, expected 1
    fault sram-gate: caught in 38 s, 9 error lines, first:
      ERROR macro u_gram_store.u_set0_sram0.u_macro read data: db23dd95c1311cce, expected fdc2ff9b837aaedc
    CAPTURE FAULTS PASS, 3 of 3 caught

A first try forced the pins from the testbench instead of tying them in the netlist. The
simulator then forced the whole net, so the scan-enable fault reached flops of other
chains and the gate fault closed all three gates of Gram set 0, whose enables share a net.
The faults are now tied in the instance statements of a copy of the netlist, one pin each.

Not covered
-----------

- The SRAM gate fault is seen only by comparing the macros directly. A macro read at the
  ``clk`` pulse reaches the read registers at the next ``clk`` edge, and the unload
  shifts instead, so no scan flop shows whether a gate opened or a macro wrote in the
  capture cycle. A tester with one pulse per clock cannot see it either.
- The reference copy is the same netlist with the same cell models, so the test shows
  that the chains load and unload the capture of the netlist's own logic. It does not
  compare that logic with the RTL, which the equivalence checks do with ``scan_en`` at 0.
- The simulation has no timing. The order of the pulses is the one that the integration
  notes state, and a capture with both pulses together was not simulated.
- The resets were held released and ``test_mode`` at 1 in every capture, and every
  functional input took a random value. Capture with a reset asserted was not run.
- The D-tied fault lies in a lane product register, whose capture differed from the tied
  value in 8 of 32 patterns. A flop whose capture seldom differs from it would need more
  patterns to show the same fault.
