izumo-mdet releases
===================

izumo-mdet is released as a commit and a release run. Every release run was ``make release`` from a
clean clone beside the lock of its time, and gave SIGNOFF PASS with the release bars for every
configuration of its time. Every own check passed up to release 3.1; in release 3.2 the derivative's
risks report failed its synchronizer rule, as listed in its section, and in release 3.3 every own
check passed again, as it did in release 3.4. Where the release commit only records
that run, the figures come from the commit that was cloned, which is named too. Each release builds
from its commit beside the lock of its time. The repository holds no tag for any release.

The current release and its open items are in the README. Every figure below names its run, and
the run records in ``runs/`` give the verdicts and the whole tables.

=======  =======  ============  ===========  ==========================
release  commit   figures from  release run  record
=======  =======  ============  ===========  ==========================
3.4      current  58f7c04       signoff-48   ``runs/release-3.4.rst``
3.3      19c5df4  f37005f       signoff-37   ``runs/release-3.3.rst``
3.2      c08c1ae  bd6081b       signoff-35   ``runs/release-3.2.rst``
3.1      20872be  5cac7bc       signoff-32   ``runs/release-3.1.rst``
3.0      6e717c2  914ae01       signoff-29   ``runs/release-3.0.rst``
2.1      0ab3aca  17497f9       signoff-26   ``runs/release-2.1.rst``
2.0      7b9c635  67f4075       signoff-23   ``runs/release-2.0.rst``
1.2      074b3e2  8b6ed8b       signoff-17   ``runs/release-1.2.rst``
1.1      ae559d0  ae559d0       signoff-12   ``runs/release-1.1.rst``
1.0      7edd195  7edd195       signoff-10   ``runs/release-1.rst``
=======  =======  ============  ===========  ==========================

Release 3.4
-----------

Release 3.4 is the commit that adds its release record, ``runs/release-3.4.rst``, with this section
("current" in the table, until the next release names it). Its figures come from commit 58f7c04
(release run signoff-48); the README gives its targets table and open items. It mends two faults
of the RTL that every earlier release has, lays both cells out again from the mended RTL (RTL
63e3ad7) and keeps the limits. Both final DEFs are new (55b72b88...9498 and d979f4c7...e2cb). It
closed:

- the matched-filter ingest asking for a close of a buffer that is already closed, after which a
  subcarrier could go unsolved or a symbol come from another subcarrier's vector; the release
  bench's ``enable`` run drops ``ENABLE``, or pulses ``hresetn``, right after the next subcarrier is
  written into the second buffer, and drops ``ENABLE`` under traffic (``runs/mends-1.rst``)
- the snapshot handshake taking a snapshot again after a core reset right behind its acknowledge,
  while the fabric side loads the counters; ``make snapshot-sweep`` sweeps the ``hclk`` phase at
  both grades with ``rst_n`` low at the snapshot edge and the next
- the interface specification's five outcomes that a reader had to guess: when the readies stop
  after ``ENABLE`` falls, a read right behind a ``CTRL`` write, ``hresetn`` and a core reset during
  a snapshot, how long ``SNAP_BUSY`` lasts, and ``CLEAR`` while the core is in reset
- the derivative placing each synchronizer's second stage beside its first before the tree, a
  root buffer of the symbol stream's output gate that drives one tree buffer taking over its loads,
  and a late branch never moving onto a net fewer than three buffers below the clock port
- idle power, and power over the long job and the rate window, measured again on the new layouts
  (runs idle-35 to idle-37, longjob-3 and ratewin-2)

Its listed misses are the release bench's 27 of 30 at the default draw and the one cell between
every synchronizer's stages (``signoff/pending``); the derivative's power stands 0.065 mW under its
goal.

Release 3.3
-----------

Release 3.3 is commit 19c5df4, which adds its release record, ``runs/release-3.3.rst``. Its figures
come from commit f37005f
(release run signoff-37); the README gives its targets table and open items. The RTL stays frozen at
89e2dc9, the limits are unchanged and release 3.0's layout rebuilds byte for byte. It closed:

- the derivative laid out again with each split synchronizer's second stage joined to its first
  stage's leaf right after the tree builder and before the chains are stitched, its placement
  release 3.1's; every one of its 15 pairs on one leaf, and every own check of both layouts
  passing at the release (``runs/compact-2.rst``)
- the derivative's port skew at its cause: a tree buffer over three or more tree buffers is at
  least a ``BUFx8`` in its tree stage, 26.4 ps in ``func`` and 27.9 ps in ``shift`` against 38.4 and
  38.6 ps before; its new final DEF a8ee5df4...0c74 recorded in signoff-36
- the derivative's ECO reading the port budgets on the extracted wires, with a 10 ps setup margin
- ``make mtbf`` reading the current risks record (``runs/risks-7.txt``), and ``make
  leaf-arrivals`` reading a layout's clock leaves against the register mean
- power over the release bench's 16-RB job on release 3.0's layout at 941 ps, 56.91 mW against
  56.88 mW over the workload's rate window (``runs/longjob-2.rst``)
- the review's E1 to E4 in the review table

Its listed misses are the release bench's 27 of 30 at the default draw and the reset gate between
every synchronizer's stages (``signoff/pending``); the derivative's hold at FF stands 0.7 ps above
its goal.

Release 3.2
-----------

Release 3.2 is commit c08c1ae, which adds its release record, ``runs/release-3.2.rst``. Its figures
come from commit bd6081b (release run signoff-35). The RTL stays frozen at 89e2dc9. It closed:

- the release bench off the mutant bar: a scan episode inside both resets that the gate-level runs
  take on the stitched netlists, the Gram set macros compared at every edge in the 128x64 model,
  and checks at the ports of ``IDLE``, the latency floor, the idle close, the reads after
  ``hresetn``, backpressure and the full rate; 27 of 30 at the default draw (target 28, listed) and
  27 to 29 of 30 at seeds 2 to 5 (plan, section Verification)
- the capture test on both final netlists, 32 patterns with ``hclk`` and then ``clk`` a shift period
  apart, 9,749 flops compared in each, three planted faults caught, in ``make signoff`` and
  ``make release`` (``runs/capture-1.rst``)
- the synchronizer step behind the tree builder, the risks report's placement table and its rule,
  seen failing on six bad tables (``make check-sync-test``); release 3.0's layout laid out again with
  its 15 pairs 0.27 to 1.40 um apart on one leaf each, setup +37.9 ps at 800 ps after two ECO
  changes (``runs/sync-1.rst``); its new final DEF d547a27e...fe87f recorded in signoff-33 and
  signoff-34
- the synchronizers' flop characterized at SS from the kit's transistor netlist (tau 12.41 ps, T_w
  3.06 ps, ``runs/metastability-1.rst``) and the MTBF of the 15 synchronizers of eight instances in
  the risks report: 4.9e7 years at 800 ps, 5.0e12 at 941 ps, 4.3e11 on the derivative
- the congestion map's reader failing on an entry it cannot parse (``make congestion-map-test``),
  and ``runs/compact-1.rst`` saying what each count of congested edges counts
- this document, with the earlier releases moved out of the README
- the review's S1 to S5 in the review table

Its listed misses are the release bench's 27 of 30 at the default draw, the derivative's three
synchronizers on two leaves (its risks report fails, so ``make release`` reports its own checks
failed), and the reset gate between every synchronizer's stages (``signoff/pending``).

Release 3.1
-----------

Release 3.1 is commit 20872be, with its figures from commit 5cac7bc (release run signoff-32,
``runs/release-3.1.rst``). It adds the compact derivative ``izumo_mdet_compact``, release 3.0's RTL
implemented at 941 ps in 110.592 x 138.240 um (15,288 um2), beside release 3.0's ``izumo_mdet``,
whose layout is rebuilt byte for byte and signed off again at both grades. Setup +27.5 ps at 800 ps
and +168.5 ps at 941 ps on release 3.0's layout and +44.4 ps on the derivative, hold +8.3 ps and
+8.7 ps at FF, 63.01, 53.94 and 52.56 mW (``izumo_mdet_1g25``, ``izumo_mdet``,
``izumo_mdet_compact``). Its targets against the figures of signoff-32 are below, with idle power
from runs idle-30 and idle-31 and the hold buffers from ``make hold-report`` on the same layouts.
Figures that rest on the SRAM timing and power models are estimates.

==========================  ========================  ==========================  ====================  ==========================
target                      limit or goal             ``izumo_mdet_1g25`` (800    ``izumo_mdet`` (941   ``izumo_mdet_compact``
                                                      ps)                         ps)                   (941 ps)
==========================  ========================  ==========================  ====================  ==========================
sign-off                    SIGNOFF PASS with the     SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30      SIGNOFF PASS, 29 checks
                            release bars              (goals 8 of 8, record 17    checks (goals 6 of    (goals 5 of 5, record 17
                                                      of 17)                      6, faults 1 of 1,     of 17)
                                                                                  record 17 of 17)
die area                    17,386 um2; the           117.936 x 147.420 um,       the same layout       110.592 x 138.240 um,
                            derivative at most        17,386 um2                                        15,288 um2
                            15,300 um2
power at SS, workload       at most 70.0 mW at 800    63.01 mW, of which the      53.94 mW, of which    52.56 mW, of which the
                            ps, 60.0 mW at 941 ps;    SRAM macros 13.44 mW by     the SRAM macros       SRAM macros 11.62 mW
                            the derivative at most    Liberty and the limits'     11.61 mW
                            53.9 mW                   allowance 25.88 mW
idle power at SS            recorded (core enabled,   32.43 mW                    27.92 mW              27.31 mW
                            no traffic)
setup at SS                 800 ps with at least +25  +27.5 ps, TNS 0             +168.5 ps             +44.4 ps
                            ps; 941 ps (5% OCV, 28
                            ps uncertainty)
setup at TT and FF          met in both modes         +101.6 and +142.4 ps        +242.6 and +283.4 ps  +157.9 and +214.9 ps
hold at SS, TT and FF       both modes, 8 ps          +14.8, +13.4 and +8.3 ps    the same layout       +17.2, +12.1 and +8.7 ps
                            uncertainty; at least
                            +5.0 ps at FF
hold buffers                at most 2,300             1,759, of which 268 on      the same layout       2,255, of which 367 on
                                                      scan inputs and 225 with                          scan inputs and 182 with
                                                      an SRAM load                                      an SRAM load
port skew, sign-off figure  at most 40 ps in both     21.9 ps in ``func``, 25.5   the same layout       38.4 ps in ``func``, 38.6
                            modes                     ps in ``shift``                                   ps in ``shift``
solve rate                  sustained workload, at    75.45 M solves/s            64.14 M solves/s      64.14 M solves/s
                            least 75.0 M/s at 800
                            ps; 33.0 M/s at 941 ps
static IR drop at SS        3% per rail (18.9 mV),    VDD 2.07%, VSS 1.70%        VDD 1.77%, VSS 1.45%  VDD 1.65%, VSS 1.44%
                            with the macro powers
                            added
SLVT share                  at most 25% of cells      18.4% (own floorplan        the same layout       10.3%
                                                      check)
outline and pins            release 2.1's; the        759 pins, order kept        the same layout       759 pins on release 3.0's
                            derivative keeps their    (``make check-pins``)                             sides, edge order and
                            sides, order and layers                                                     layers (``make check-pins
                                                                                                        PART=compact``)
placed utilization          at most 70%, fill left    63.8%                       the same layout       70.1%
                            out; the derivative at
                            most 72%
spare cells                 about 1% of the placed    507 cells, 1.00%, every     the same layout       416 cells, 0.88%, every
                            cells, every site within  site within 14.4 um                               site within 17.4 um
                            20 um of a group
models against flat timing  within 1 ps               within 0.5 ps at every      the same layout       within 0.7 ps at every
                                                      interface                                         interface
scan                        every chain shifts        chains of 1,369 and 1,370   the same layout       the same chains, 0 wrong
                                                      flops and 163 on ``hclk``,
                                                      0 wrong
``COUNT_WRAP``              set by each counter's     the wrap run passes on the  the same              the wrap run passes on the
                            wrap, cleared by          RTL and on the final                              derivative's final netlist
                            ``CLEAR`` and core reset  netlist at both grades and
                                                      fails on its planted fault
DRC and LVS                 no rule beyond a stock    none beyond stock; 0 LVS    the same layout       none beyond stock; 0 LVS
                            block's                   faults                                            faults
==========================  ========================  ==========================  ====================  ==========================

Closed:

- release 3.1's compact derivative: a settings file for each part, chosen by ``make PART=NAME``,
  with its own build folder, while every file common to the parts keeps release 3.0's values
  (release 3.0's DEF rebuilt byte for byte); the first synthesis at 941 ps (39,511 cells, 60.2% of
  the new core) and placement trials at k = 512 judged at global route by congestion map and worst
  paths (``runs/compact-1.rst``); the derivative's placed bar of 72% derived from its routability;
  616 reserved M7 tracks held by the floorplan check; the pin check of sides, order and layers
  against release 3.0's table, seen failing on a swapped pair, a moved side and a wrong layer
  (``make check-pins-test``); hand-off views named ``izumo_mdet_compact`` with the read-back on
  them; the review's D1 to D5 in the review table
- the risks report's table of the two-flop synchronizers (stages, their distance and the settling
  slack at SS) on both layouts
- the gates' duty inside a long job measured (run longjob-1): the Gram macros are clocked about as
  often as on the workload, so the power record no longer says that a long job saves less
- the review table's section Not adopted says that LANES = 8 was adopted and which finding against
  it was not

Release 3.0
-----------

Release 3.0 is commit 6e717c2, with its figures from commit 914ae01 (release run signoff-29,
``runs/release-3.0.rst``). It is a new layout of release 2.1's function at 800 ps for both grades,
dropping into release 2.1's place, with a clock gate in front of each SRAM macro
(``runs/power-1.rst``) and ECO 2 merged into the source. Setup +27.5 ps at 800 ps and +168.5 ps at
941 ps, hold +8.3 ps at FF, 63.01 and 53.94 mW (release 2.1: 78.69 and 67.25 mW). Release 3.1
rebuilds the same layout byte for byte. It builds from its commit with ``make release``, beside the
lock of its time.

Closed:

- release 3.0's power recovery: a clock gate in each SRAM wrapper, hung one tree level above release
  2.1's SRAM tap with the pin buffer kept, found by the flow by query; the saving measured by part,
  at work and at idle, against release 2.1 (``runs/power-1.rst``); the plan's review of the change
  (P1 to P4) and one more review of where the gates meet the rest (R64 to R70), each with its test
  or run
- ECO 2 merged into the RTL, the model and the testbench, with the specification stating release
  2.1's function; ECO 2's patches, scripts and configurations left the tree, ``runs/eco-2.rst``
  stays as its record, and the wrap run stays as an own check (``make wrap``, ``make wrap-netlist``)
  with its planted fault in the sign-off configuration
- the port skew rebalanced at its cause: the heads of late branches (the b register file's gated
  slots, and leaves that the SRAM gates' loads made late) are fed one tree level higher, so every
  ``clk`` register lies within 26.1 ps of the mean at SS (``runs/power-1.rst``, attempts gates-1 to
  gates-5)
- the timing models traced: the 2.7 ps came from ``hclk``'s unbuffered port wire, which a model can
  give only as a pin capacitance; each clock's root buffer now stands at its pin, and the models
  agree within 0.5 ps
- the synthesis margin derived from the constraints' setup uncertainty and a named placement margin
  of 80 ps
- tests for the release bench's mutant survivors as extra benches in ``tests/bench/`` (checks bound
  into the clock gate cell and the SRAM models, a bench of their own, and RTL-run checks of the
  sequencer and of the single-port macros); CI runs coverage beside the mutants; the default draw
  catches 29 of 30 with them and seed 5 27 of 30 (plan, section Verification)
- the documents in ``doc/``: the interface specification (release 2.1's function, kept by release
  3.0, with its history), the plan (with the sections Speed grades, Metal-only ECO and Release 3.0),
  the review table (R1 to R70 and P1 to P4) and the integration notes

Release 2.1
-----------

Release 2.1 is commit 0ab3aca, with its figures from commit 17497f9 (release run signoff-26,
``runs/release-2.1.rst``). It is release 2.0 with ECO 2, made in metal alone on release 2.0's routed
database, which added ``ERROR`` bit 5, ``COUNT_WRAP`` (``runs/eco-2.rst``). Setup +35.5 ps at 800 ps
and +176.5 ps at 941 ps, hold +5.3 ps at FF, 78.69 and 67.25 mW. It builds from its commit with
``make release``, beside the lock of its time.

Closed, beyond release 2.0's list:

- ECO 2 (release 2.1): ``COUNT_WRAP`` in the interface specification with its history, reviewed
  before the ECO script (R54 to R63 in the review table); the RTL, model, bench and check patches in
  ``eco/``, applied by make to a copy of the tree; the ECO script on release 2.0's routed database,
  with its spare map, its stub cutting and its routing with every other wire held; both ECO
  configurations signed off with frozen tables and goals; our equivalence check against release 2.0
  and the wrap run, each seen failing on a planted fault; the plan's section Metal-only ECO and the
  integration notes of release 2.1 (``runs/eco-2.rst``)
- the interface specification, which states release 2.1's function with a short history of what
  changed at 1.2 and 2.1, the plan (with the sections Speed grades and Metal-only ECO), the review
  table (R1 to R63) and the integration notes (the two grades of one macro, the drop-in, the SDC of
  each grade, the spares and the views that changed) in ``doc/``

Release 2.0
-----------

Release 2.0 is commit 7b9c635, with its figures from commit 67f4075 (release run signoff-23,
``runs/release-2.0.rst``). It is one new layout, implemented at 800 ps, of release 1.2's function,
with ECO 1 merged into the source, release 1.2's outline, pins and pin order, and 507 spare cells.
Setup +35.5 ps at 800 ps and +176.5 ps at 941 ps, hold +5.0 ps at FF, 78.69 and 67.25 mW. It builds
from its commit with ``make release``, beside the lock of its time.

Closed:

- the interface specification, which states release 1.2's function as the function with a short
  history of what changed at 1.2, the plan (with the section Speed grades: the pipeline at 800 ps,
  the RTL freeze, SLVT, lanes, hold and spares), the review table (R1 to R53) and the integration
  notes (the two grades of one macro, the drop-in, the SDC of each grade, the spares and the views
  that changed) in ``doc/``
- ECO 1 merged into the RTL, the model, the generated cases in ``tests/cases/`` and the testbench;
  its patches, script and configuration left the tree, and ``runs/eco-1.rst`` stays as its record
- the RTL at eight lanes, frozen for release 2.0 at commit c537330: at 800 ps every pipeline stage
  closed with synthesis margin and sizing, so no stage changed (``runs/grade-1.rst``)
- the testbench, locked (``tb/`` equals the lock, release 1.2's testbench): twelve runs pass on the
  RTL and on the synthesized and final netlists at both periods, and mutants pass with four
  survivors that no output can show (plan, section Verification)
- constraints for the ``func`` and ``shift`` modes with each grade's period set once
  (``constraints/grade_*.sdc``), the design description of the faster grade generated from
  ``design.json``, the flow from synthesis to GDS with spares, and the hand-off set with the SDC of
  each grade and the spare list, whose models agreed with the flat timing within 2.7 ps at release
  2.0
- release 1.2's outline, pins and pin order, checked against a table written from its LEF (``make
  check-pins``, seen failing on a moved pin, swapped pins, a wider outline and an empty file)
- the lanes gathered round the update, each within 41.7 um between its register groups (117.4 um in
  release 1.1), and the rise of hold buffers traced to the repair on global routes and fixed there:
  1,846 hold buffers against 3,338 in release 1.1 (``runs/grade-1.rst``)

Release 1.2
-----------

Release 1.2 is commit 074b3e2, with its figures from commit 8b6ed8b (release run signoff-17,
``runs/release-1.2.rst``). It is release 1.1 with ECO 1 made on its routed database, at 941 ps.
Setup +41.1 ps, hold +7.2 ps at FF, 64.45 mW. It builds from its commit with ``make release``,
beside the lock of its time.

Closed:

- the interface specification with ECO 1's function beside release 1.1's, the plan (with the clock
  tree, the final layout's figures, the known risks read on it and the functional ECO), the review
  table (R1 to R53, R46 to R53 from the review of ECO 1's text) and the integration notes in
  ``doc/``
- the reference model and the generated cases in ``tests/cases/``, and their ECO 1 versions as
  patches in ``eco/``
- the RTL at eight lanes, frozen at commit 1d72866 (the lane-count decision is in
  ``runs/lanes-count.rst``), and ECO 1's RTL as a patch
- the testbench, locked since release 1.1 (``tb/`` equals the lock): twelve runs pass on the RTL and
  on the synthesized and final netlists, mutants pass with four survivors that no output can show
  (plan, section Verification), coverage is 100% of lines and 99.6% of branches; the patched
  testbench of ECO 1 passes the same way on the patched RTL, the resynthesized netlist and the ECO's
  final netlist (signoff-17)
- constraints for the ``func`` and ``shift`` modes, the flow from synthesis through clock tree,
  routing and ECO to GDS, and the hand-off set (GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC
  by mode, scan description, manifest), whose models agree with the flat timing within 1.6 ps
  (``runs/handoff-2.rst``, and the ECO's read-back)
- ECO 1 on release 1.1's routed database, its own sign-off configuration with the frozen table and
  targets, its equivalence check against release 1.1 (seen failing on a register left off its list,
  the configuration's fault), and release 1.2 itself
- the outline goal of the locked limits, with every shape of the GDS and LEF inside the outline

Release 1.1
-----------

Release 1.1 is commit ae559d0 (release run signoff-12, ``runs/release-1.1.rst``), with RTL 1d72866,
the outline, the limits and the testbench of release 1.0. It recovered area and power in the layout:
hold buffers 9,172 to 3,338, placed cells 53,629 to 47,371, 64.62 to 64.45 mW, setup +35.0 to +41.1
ps. It builds from its commit with ``make signoff``, beside the lock of its time.

Closed at releases 1.0 and 1.1 (the first such list, written at release 1.1):

- the interface specification, the plan (with the clock tree, the final layout's figures and the
  known risks read on it), the review table (R1 to R39) and the integration notes in ``doc/``
- the reference model and the generated cases in ``tests/cases/``
- the RTL at eight lanes, frozen at commit 1d72866 (the lane-count decision is in
  ``runs/lanes-count.rst``)
- the testbench: twelve runs pass on the RTL and on the synthesized and final netlists, mutants pass
  with four survivors that no output can show (plan, section Verification), coverage is 100% of
  lines and 99.6% of branches
- constraints for the ``func`` and ``shift`` modes, the flow from synthesis through clock tree,
  routing and ECO to GDS, and the hand-off set (GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC
  by mode, scan description, manifest), whose models agree with the flat timing within 2.7 ps
  (``runs/handoff-1.rst``)
- the outline goal of the locked limits, and DRC on four further draws of windows
  (``runs/drc-seeds.rst``)

Release 1.0
-----------

Release 1.0 is commit 7edd195 (release run signoff-10, ``runs/release-1.rst``), with RTL 1d72866 at
the outline fixed at RTL freeze. Setup +35.0 ps, hold +9.5 ps at FF, 64.6 mW, 53,629 placed cells.
