izumo-mdet plan
===============

izumo-mdet is the uplink detector of the 64T64R baseband. It solves G x = b for one
subcarrier at a time, where G is the regularized 8x8 Gram matrix of a resource block (RB)
and b is the subcarrier's matched-filter vector. It starts from the Jacobi guess
x0 = D^-1 b, runs exactly two Gauss-Seidel sweeps and sends the eight equalized symbols.
The block is one flat ASAP7 hard macro with eight SRAM macros, built for 1.0625 GHz
(941 ps) at SS, 0.63 V and 100 C. Everything seen at the ports and registers is specified
in the interface specification. This note describes how the block is built.

izumo-mdet is a single level. There is no hierarchy below it, so there is no flat timing
across levels to run, and the whole IR-drop budget belongs to this level.

Gram rows arrive on the west edge, one row a cycle, and are written into the loading one
of two Gram sets. Matched-filter beats arrive on the west edge too, at most one every
8 cycles, and each is written as eight 32-bit words into the open one of two
matched-filter buffers. The initial guess reads one subcarrier at a time from a closed
buffer, scales b by the RB's inverse diagonals and stages x0 and b. The sequencer loads a
staged subcarrier into a free solver slot and runs its 16 rows through the eight lanes
and the update. The symbol FIFO sends the results east in arrival order.

Units
-----

There is one module per file. Every SRAM, clock gate and synchronizer sits behind a
wrapper of its own.

========================  =============================================================
unit                      contents
========================  =============================================================
``izumo_mdet``            top level, LANES check, scan_out gates
``mdet_gram_ingest``      input register, row and RB counting, error events, set state,
                          void sets, open-set flag
``mdet_gram_store``       two sets of three 128x64 SRAMs, a read register per set that
                          reads zeros from a void set
``mdet_mf_ingest``        input register, serializer into eight 32-bit writes, idle close,
                          open-job flag
``mdet_mf_store``         two 256x32 SRAM buffers, fill counts, job-end flags, read
                          register
``mdet_init_guess``       job position, dinv registers and refresh, x0 scaling, two
                          staging entries of x0 and b
``mdet_sequencer``        slot turns and states, sweeps, x0 loads, FIFO reservation, tag
                          pipeline, Gram set release
``mdet_lane`` (8)         one layer of the solution register file, operand register and
                          bypass, transport register, complex 12x12 multiply
``mdet_update``           b register file, reduction, subtraction, scaling, rounding
``mdet_round``            round half to even and saturate to 12 bits
``mdet_output``           four FIFO entries, symbol assembly, output register
``mdet_ahb_regs``         AHB-Lite slave, enable and arming, error flags, counters
``mdet_sync_bit``,        wrappers of the two-flop synchronizer, the counter snapshot
``mdet_sync_handshake``,  handshake, the core reset synchronizer, the ICG cell and the
``mdet_reset_sync``,      two SRAM macros
``mdet_clock_gate``,
``mdet_sram_*``
========================  =============================================================

Solver schedule
---------------

The solver holds up to eight subcarriers, one per slot. The solution register file is
8 slots x 8 layers x 24 bits, and lane k's bank holds layer k of every slot, so each lane
owns the one layer that the bypass must reach. The turn moves to the next slot every
cycle, and slot s issues in the cycles where cycle mod 8 = s. A row takes one pass through
the eight lanes, so a slot issues one row every 8 cycles and a subcarrier, two sweeps of
rows 0 to 7, takes 16 of its turns.

The table follows row i of a slot, issued at cycle 0, and the same slot's next row,
issued at cycle 8. The sequencer decides in cycle -1 for the slot whose turn comes next.

=====  =======  ========  ==========================================================
cycle  row i    next row  work
=====  =======  ========  ==========================================================
0      IS                 issue register (slot, row, last-row and job-end flags, FIFO
                          entry), Gram address
1      RD                 Gram SRAM access, read register beside the macros
2      GT                 row entries into the lanes' transport registers, bank read
                          into the operand registers, dinv_i to the update
3      M1                 four real 12x12 products per lane
4      M2                 complex product, 25-bit real and imaginary parts
5      R                  sum of the eight lane products, b_i from the b register file
6      SB                 b_i x 2^8 minus the sum
7      S1                 residual times the low and high 12 bits of dinv_i
8      S2       IS        scaled value
9      N        RD        round half to even, saturate, clip flag, into the N register
10     SAT/BYP  GT        x_i through the bypass mux into the operand register of lane
                          i, bank write at the end of the cycle
=====  =======  ========  ==========================================================

From the operand capture at the end of cycle 2 to the next row's operand capture at the
end of cycle 10 the loop is exactly eight stages, so the bypass is live on every row that
follows a row of the same subcarrier. Rows issued at cycle 16 or later read x_i from the
bank. The plan review measured single stages at SS, with the 5% derate and 28 ps
uncertainty, at 698 ps for the complex multiply, 773 ps for the scaling, 504 ps for the
reduction, 356 ps for the subtraction and 241 ps for rounding. That leaves two spare
cycles in the loop, and we spend them on splitting the multiply and the scaling. Rounding
and saturation both sit in N, so the SAT/BYP cycle holds only the layer and slot compare,
the bypass mux and the wire to the lane. This is the one-cycle path of the requirements.

Every stage carries the tags of its own issue, and decisions at the end of the pipeline
never look at the slot's current state. A slot's results land in cycles where
cycle mod 8 = s + 2 and its loads in cycles where cycle mod 8 = s, so a load and a result
never meet in one bank entry. At its turn a slot does one of the following, in this
order of priority:

* If the initial guess is refreshing its diagonals, the turn is taken for one Gram read.
* An active slot issues its next row. Its last row (row 7 of the second sweep) issues only
  with a FIFO entry reserved, in arrival order. Without one the slot issues a bubble and
  tries again 8 cycles later, and its state waits in its bank.
* A slot whose last row has issued starts the symbol assembly, and loads and issues row 0
  of a staged subcarrier if there is one. An empty slot does the same without the
  assembly. Loads are kept a cycle apart, so the staging head is the entry being taken.

No stage ever stalls once a row has issued.

The last row, issued at cycle 0, sends x_7 at cycle 10 to its FIFO entry alone, never to
the bank or the bypass. At the slot's next turn (cycle 8) the assembly reads x_0 to x_6
from lanes 0 to 6, all written by the end of cycle 2. In the same turn the staged x0 goes
into the slot's bank entries and b into its b register file entry, and row 0 of the new
subcarrier issues. The load is written at the end of cycle 8, after the assembly has read
the old values and before row 0 captures its operands at the end of cycle 10. x0_0 is
loaded but never read, because row 0 recomputes x_0 first.

Arithmetic
----------

The exact computation and the binary points are given in the interface specification,
section Arithmetic. Products and sums are exact, and each update rounds once, half to
even, then saturates to 12 bits. Saturation is judged and counted on the rounded value.

============================================================  =====  =============
value                                                         bits   stage
============================================================  =====  =============
real 12x12 partial product                                    23     M1
complex product G[i][j] x[j], real and imaginary              25     M2
sum of seven products (the diagonal lane multiplies by zero)  28     R
residual b_i x 2^8 minus the sum                              29     SB
residual times a 12-bit half of dinv_i                        42     S1
scaled value, rounded at 2^30                                 53     S2, N
initial guess b_j dinv_j, rounded at 2^22                     41     initial guess
============================================================  =====  =============

Buffers, sets and queues
------------------------

**Matched-filter buffers.** The ingest takes a beat while the last word of the previous
beat is written, and only if the open buffer has a free place, so ``mf_ready`` admits one
beat every 8 cycles at most. The open buffer closes when it is full, after 64 cycles
without a beat, or when the core disarms because the enable fell, provided it holds a
subcarrier. Ready falls for a cycle at a close, so the next beat goes to the other
buffer. Only the buffer on the write side can close, and only while it is open: after a
close the write side may stand on a buffer that the initial guess is still reading, and
it waits there for that buffer to be freed. Consecutive jobs share buffers, and a job-end flag is kept for each subcarrier. A
closed buffer is read by the initial guess alone, in subcarrier order, and is freed when
its last subcarrier is taken. The initial guess copies b through its staging entries
into the b register file, so the relaxation never reads the store.

At the full rate a buffer fills in 32 x 8 = 256 cycles. The initial guess needs
13 cycles a subcarrier, so it cannot drain a buffer in less than 32 x 13 = 416 cycles,
and at the solver's pace of about 16.7 cycles a solve it takes about 533 cycles. A freed
buffer therefore has about 533 cycles to fill while the other drains, against the
256 cycles it needs. A source that averages one beat every 16.7 cycles keeps the full
rate, and one beat every 32 cycles still meets the 33 M solves/s target.

**Gram sets.** The ingest writes one row a cycle into the loading set, counts whole RBs
and raises the error events of the interface specification, section Malformed Gram sets.
A set becomes readable at ``gram_last``. One without a whole RB is kept as a void set of
one RB, so that every job keeps the set that was sent for it. The read registers load
zeros instead of a void set's rows, which makes dinv and G zero and every x of its job
exactly zero, without saturation. The void flag of a set changes only when the set is
loaded again, which is at least two cycles after its last read has passed the read
register. Ready falls for the cycle
after ``gram_last`` and stays low while the next set is still in use. The sets alternate,
and jobs take them in order. A set is released when its job's last subcarrier issues its
last row. Last rows issue in arrival order, so every earlier subcarrier of the job has
read its last Gram row by then. The first write of the next set reaches the SRAM two
cycles after that last read at the earliest.

**Diagonal refresh.** The initial guess keeps the current RB's eight dinv values in
registers and reloads them at every job start and every RB change. The first job after
reset is a job start. A new job always reloads, because its set may lie where an earlier
set with the same RB number was. The Gram port is busy every cycle at LANES = 8, so each
of the eight reads takes one slot's turn, and the last diagonal is in 11 cycles after the
first read.

**Staging entries.** One subcarrier's x0 takes the initial guess 13 cycles (a start
cycle, eight reads and four cycles of read latency and scaling), or 24 cycles when a
refresh comes first. Slots finish one every 16.7 cycles on average. With one entry the
next x0 could start only after the last one was taken, and every refresh would leave a
finishing slot without x0. Two entries let the initial guess work a subcarrier ahead.
They cover 2 x 16 = 32 cycles of demand against at most 24 cycles of production.

**Symbol FIFO.** The FIFO has four entries plus the output register. An entry is
reserved when the last row issues, receives x_0 to x_6 at cycle 8 and x_7 at cycle 10,
and moves into the output register at cycle 11 at the earliest. An entry is held about
12 cycles against one solve every 16.7 cycles, so with ``sym_ready`` high one entry would
do. The four entries let the symbol stream stop for about 4 x 16.7 = 67 cycles before a
slot has to hold its last row.

Throughput
----------

A slot issues 16 rows at one row every 8 cycles, so it finishes a subcarrier every
128 cycles, and eight slots finish one every 16 cycles. The diagonal refresh takes
8 turns at each RB change, which is every 12 subcarriers, and at each job start. A solve
therefore takes about (12 x 16 + 8) / 12 = 16.7 cycles, about 64 M solves/s at 941 ps.
That is 1.9 times the 33 M solves/s target and 2.8 times the 23 M solves/s that an
instance needs. The workload run measures 64.14 M solves/s, or 16.6 cycles a solve (see
Verification).

Lane count
----------

The requirements accept 4 to 8 lanes. We wrote ``mdet_lane`` and ``mdet_update`` for both
counts first and synthesized them alone, before the sequencer was written. The last three
columns are estimates.

=====  ================  ===============  ===============  =============
LANES  lanes and update  rest             added in layout  block
=====  ================  ===============  ===============  =============
4      18,517 cells      8,000 to 12,000  2,000 to 3,000   about 30,000
8      25,759 cells      8,000 to 12,000  2,000 to 3,000   about 40,000
=====  ================  ===============  ===============  =============

Eight lanes come nearer the planned size of about 50,000 cells and double the solve
rate, so LANES = 8, and the RTL stops with an elaboration error at any other value. At
eight lanes both stores would be read every cycle, leaving the initial guess no read
cycles. The b register file and the refresh in stolen turns answer that. A synthesis of
the whole RTL at eight lanes has since given 37,773 cells (9,509 registers, 119 clock
gates), inside the estimate. Both counts are in the run record of the lane count, and
nothing is added to reach the size. The frozen RTL of commit 1d72866 gives 39,179 cells
with 9,745 registers (run signoff-7).

Clocks and resets
-----------------

``clk`` is the core clock (941 ps) and ``hclk`` the fabric clock (2.5 ns). They are
asynchronous. In scan shift both run at 10 ns. Only the AHB slave and the fabric side of
the crossings run on ``hclk``.

======================  ===========  ================================================
signal                  direction    scheme
======================  ===========  ================================================
``ENABLE``              hclk to clk  two-flop synchronizer with reset value 1, and a
                                     rising edge arms the core
``CLEAR``               hclk to clk  two-flop synchronizer
snapshot request        hclk to clk  level from a flop, two-flop synchronizer
snapshot acknowledge    clk to hclk  level from a flop, two-flop synchronizer
counters, 3 x 32 bits   clk to hclk  held in the snapshot register while the
                                     acknowledge is high, loaded on ``hclk`` once
                                     the synchronized acknowledge is seen
``ARMED``, ``IDLE``,    clk to hclk  levels, a two-flop synchronizer each
``SET_OPEN``,
``JOB_OPEN``, core in
reset
error flags (4, 5 in    clk to hclk  sticky levels, a two-flop synchronizer each
release 2.1)
``rst_n``               into clk     both edges through the core reset synchronizer
                                     and a register
======================  ===========  ================================================

The constraints bound every wire between the two clocks to one core period, so that a
synchronizer keeps its settling time and the held counters settle before they are loaded.

``rst_n`` passes through a two-flop synchronizer on ``clk`` on both edges, and the design
has no asynchronous reset. An asynchronous assertion would change the stream handshakes
at any time, inside the setup window of the sources and the demapper, which keep running
and are not reset with the core. The synchronizer's second stage resets the ready and
valid registers of the three streams, and a register after it is the synchronous reset of
every other control flop on ``clk``. The handshakes therefore fall on the edge before the
logic behind them is reset, and no beat is taken into logic in reset. A pulse shorter
than two ``clk`` cycles resets the whole core or nothing, since one flop drives every
reset. ``hresetn`` is released synchronously by the AHB system, so it
serves directly as the synchronous reset of the ``hclk`` domain, and a transfer in the
first cycle after it rises is taken. Datapath flops have no reset, nor have the snapshot
handshake's three flops on ``clk`` (see below), which follow the request level that the
fabric reset clears.

A reset of one domain leaves the other running. A core reset loses all work in the core,
disarms it until ``ENABLE`` is written 0 and then 1, and sets ``RESET_SEEN``. The enable
synchronizer and the edge register reset to 1, so an enable that is high when the core
leaves reset, whether written during a power-up reset or held through a core reset in
mid-job, never arms the core. A fabric reset clears CTRL, so the core disarms and drains.
It keeps an open set and job, which the sources continue when the core arms again, and
``SET_OPEN`` and ``JOB_OPEN`` tell software after the fabric reset whether one is open. A
fabric reset drops a snapshot request. The core reset never clears the snapshot
handshake's request synchronizer or acknowledge on ``clk``. In reset the core takes no
snapshot and the acknowledge can only fall, so the acknowledge rises exactly when a
snapshot is taken and stays high until the fabric side has loaded it and dropped the
request. A core reset never makes the core take a snapshot again, and a request that
reaches the core in reset is taken once it is out of reset. The outcomes at the ports are listed in the
interface specification, section Resets.

Clock gating
------------

The RTL places a gate wherever a register group loads only now and then: each slot of
each lane bank, the lane operand and multiply stages, each update stage from GT to N,
each slot of the b register file, the ingest input registers, the Gram read registers,
the initial guess product and staging entries, each FIFO entry, the output data register,
the snapshot register, and on ``hclk`` the CTRL register and the counter holding
register.

Gates in front of resettable flops include the reset in their enable, so that a reset
reaches flops behind a closed gate. These are the CTRL register and the counter holding
register. Every other gate feeds datapath flops without reset, which need no such term.
Valid bits, states and counters run on the free clock. The test enable of every gate is
the internal scan enable. From release 3.0 on, each of the eight SRAM macros has a gate of
its own as well, enabled by the macro's chip enable (section Release 3.0), so there are
127 gates in all.

Scan
----

The flow replaces every flop with the scan flop of the same drive and threshold. The
internal scan enable is ``scan_en`` and ``test_mode`` together. Chain 7 holds the
``hclk`` flops alone. Chains 0 to 6 take the ``clk`` flops in seven vertical stripes of
equal count, in the order of their ``scan_in`` pins from west to east, and each runs
down the west half of its stripe and back up the east half, so that both ends lie near
its pins on the north edge. No chain mixes the clocks, and no chain ends on the first
stage of a synchronizer, the core reset synchronizer's included.

The chains are stitched twice. After global placement they are stitched in placement
order, so that placement sees their wires. Once the clock tree is built they are
stitched again by clock leaf: the ``clk`` flops are sorted by the centre of the leaf
that clocks them and cut into the seven stripes again, so that a chain takes whole
leaves one after the other, in the same U order, and inside a leaf each flop is followed
by its nearest neighbour. Neighbours on one leaf see almost no skew between them, so a
direct QN-to-SI wire then meets hold without a buffer. Release 1.0 stitched only in
placement order, before the tree existed, and with a flat 12 ps hold margin 6,248 of its
9,172 hold buffers served only scan inputs.

In the final layout (run signoff-11) chains 0 to 6 hold 1,369 or 1,370 flops on 61 to 75
leaves and chain 7 holds 160 flops on 10 leaves; a chain passes from one leaf to the next
479 times in all. 391 hold buffers serve only scan inputs.

Each ``scan_out`` is gated by the internal scan enable, so the chain ends are constant in
functional mode. The core reset synchronizer has no bypass, because every flop has a
synchronous reset and its two stages are scan flops, so test controls the core reset
through the chains. ``scan_en`` is left free in the flow's constraints, so its buffer
tree is built and timed during layout. Both resets must be held asserted while
``test_mode`` changes.

Floorplan
---------

.. code-block:: text

                   north: scan 0-6, rst_n, clk, hclk, hresetn, AHB, scan 7
            +------------------------------------------------------+
            | G0a |         | G1a |                                |
            | G0b | channel | G1b |   AHB and crossings  sequencer |
   west:    | G0c |         | G1c |                                |  east:
   Gram,    |     |         |     |   initial    lanes      FIFO   |  symbols
   MF       | MF0 |         | MF1 |   guess      update            |
            +------------------------------------------------------+

The outline is 0.216k um wide and 0.27k um tall for a whole number k, which gives the
ratio of 1.25 exactly on the 0.054 um site and 0.27 um row grid. The core spans the
outline's width and stops one row (0.27 um) inside its north and south edges. In release
1.0 the rows ran to those edges, and shapes of the cells and on M1 to M5 and M9 (rails,
straps, wires) reached up to 63 nm past them; now every shape of the GDS and of the
abstract lies inside the outline (``scripts/check_outline.py`` on the hand-off GDS, and
the abstract check), so the top needs no halo round the block.

The RTL was first frozen at commit 61c6d54. Its first synthesis had 38,010 cells and
A = 6,148 um2 of standard cells by their LEF area, so k is the smallest whole number with
k >= sqrt((A + 2,869) / (0.52 x 0.216 x 0.27)), which is 546. The outline is therefore
117.936 um wide and 147.420 um tall, and it is a goal of the sign-off limits since that
freeze. After the freeze an RTL change needs a reason from a report, a review or a
failing test, which is recorded with it.

The second reading of the plan (design review, R36 to R39) changed the RTL after that
freeze, and it is frozen again at commit 1d72866 with the same outline. Its synthesis has
39,179 cells and 6,255 um2, for a starting utilization of 52.5%, within our floorplan
check's two points of the target (52.7% of the core, one row shorter at each end). In
the final layout (run signoff-11) utilization is 59% after placement, 61% after the
clock tree and hold repair, 62% on global routes and 61.8% routed (58.8%, 63.7% and
64.3% routed in release 1.0).

* Macros stand in two columns that face each other across a 14 um channel, with halos of
  2 um. The west column (Gram set 0 and then matched-filter buffer 0, from the top) is
  flush with the west edge in MY. The east column (set 1, then buffer 1) stands in R0 at
  x = 30.726 um, which is 16.72 + 14 um rounded up to the site grid. The SRAM pins are on
  M4 at one edge, so both columns face their pins into the channel and no macro is
  rotated. The macro edges along a column lie on a 2.16 um grid, which both the rows and
  the M4 tracks divide.
* Each column starts at the top edge and stacks its macros one grid step (2.16 um)
  apart: Gram macros at y = 125.28, 101.52 and 77.76 um, the matched-filter buffer from
  32.40 to 74.40 um. A column is therefore 114.5 um tall, and 32.4 um of rows stay free
  below it. The columns end at x = 47.446 um, which leaves 70.5 um for the logic.
* The channel holds the read registers and write paths of both stores. The SRAM inputs
  need about 50 ps of hold at every corner (estimate, from the typical-only SRAM model).
  Of the block's 3,338 hold buffers, 1,111 stand in the channel (run signoff-11; 1,902 of
  9,172 in release 1.0). 1,072 of them hold the Gram and matched-filter input registers
  against their ports, whose minimum input delay is 0, and 39 serve scan inputs. The
  SRAM inputs need one (section Clock tree).

Pins are spread evenly along their edge in bus order.

=====  ====  ====================================  ====================================
edge   pins  ports                                 layer
=====  ====  ====================================  ====================================
west   454   Gram and matched-filter streams       M4, or M6 where a macro lies behind
east   195   symbol stream                         M4
north  108   ``scan_en``, ``test_mode``, scan 0    M5
             to 6, ``rst_n``, ``clk``, ``hclk``,
             ``hresetn``, AHB, scan 7 (from west
             to east)
=====  ====  ====================================  ====================================

Signals are routed on M2 to M7, clocks on M4 to M7. The SoC takes one third of the M7
tracks over the whole outline for the carrier-aggregation bus. The floorplan reserves
them as eight evenly spaced vertical stripes over the full height, each a whole number of
M7 tracks (0.064 um pitch) and a third of its eighth of the width. The LEF leaves them
open for the top.

Placement
---------

Placement runs at a target density of 0.62. Two guide regions hold registers:

* the symbol FIFO and output register in a strip of 5.02 um against the east edge, twice
  as wide as their cell area needs;
* the update in a square of 49.2 um (three times its register area) in the middle of the
  field east of the macros.

The router's placer closes a region to every cell that is not in it, so the logic of
these units stands round their regions, not in them.

Left free, placement split lanes 0 to 4 across the update in release 1.0: their banks lay
south or east of it and their product registers north of it, up to 100 um apart. The
lanes are therefore gathered after the first global placement. Each lane's cells are its
399 registers, found by name, and the logic that only they read, found by query (a cell
whose outputs reach through logic only registers of lane k belongs to lane k), about 2,150
cells a lane. The four lanes whose cells lie furthest north go into four columns north
of the update and the others into four columns south of it, each a quarter of the field
wide (15.9 um) and running from the update to the edge, in the order of the lanes'
centres from west to east. Inside its column a lane keeps the arrangement that placement
gave it, scaled down, and placement then goes on incrementally from there.

Guide regions for the lanes were tried first and dropped (run lanes-1): columns holding
only the lanes' registers left their multipliers outside, and the global route then
missed by 359 ps with 3,586 congested gcell edges, while columns to the edge left too few
rows to the cells outside them.

In the final layout (run signoff-11; ``make risks``, lanes table in
``runs/release-1.1.rst``) lanes 2 to 7 keep bank, operand and product registers within
about 25 um of each other. Lanes 0 and 1 still have their banks apart from their products
(about 100 um and 40 um) after the incremental placement. Every bank is also written
from the initial guess's staging registers and read by the sequencer's controls (a
fan-in query); whether that pull is what moves these two banks was not measured. The
recurrence closes with the margins in section Known risks on the final layout.

Power grid and IR drop
----------------------

=========  ==================================================================
layer      supply
=========  ==================================================================
M1, M2     rails on the rows, 0.018 um
M5         straps of 0.12 um at 5.4 um pitch, which also reach the SRAM pins
M6         straps of 0.288 um at 5.4 um pitch
M7         one pair of 0.544 um straps (0.5 um apart) in the middle of the free
           tracks of each stripe period of 14.742 um, 16 straps in all
M8, M9     straps of 1.6 um at 10 um pitch, offset 5 um, with the supply pins
           on M9
=========  ==================================================================

No via stack to the mesh passes through a reserved M7 stripe. The SRAM supply pins run
horizontally on M4, parallel to M6, so only the M5 straps connect to them. The stock via
arrays between M6 and M7 and between M8 and M9 break the spacing rules, so those
connections have cut pitches of 0.078 um and 0.114 um. The flow checks both rails after
the grid is built, because a grid generator can drop one rail's via stacks without a
message.

The M8 and M9 mesh first had a pitch of 20 um. The top 18 um of the die then had no VDD
strap on M8, and the north-west Gram SRAM dropped 4.2% at SS (run signoff-1). At 10 um
both rails reach within 9 um of every edge.

IR drop is analyzed at the SS corner, where 3% of 0.63 V is 18.9 mV per rail, with the
block fed from its M9 pins. The analysis adds 3 mW for each 128x64 macro and 2 mW for
each 256x32 macro on top of the power that the macros' Liberty already gives, so each
macro counts twice. We keep this because it is pessimistic. The macro power comes from
the typical-only model and is an estimate. The final layout drops 2.35% on VDD and 1.93%
on VSS at 64.4 mW (run signoff-11; 2.36% and 1.91% at 64.6 mW in release 1.0). The core
now stops one row inside the north and south edges, so the M9 straps, which carry the
supply pins, run from y = 0.261 to 147.159 um.

Clock tree
----------

Each clock has one tree from its port on the north edge. The tree builder takes a
``BUFx24`` root buffer and ``BUFx4``, ``BUFx8``, ``BUFx12`` and ``BUFx16f`` below it, all
LVT, with leaves of at most 24 pins. It aims at 45 ps of slew at the registers and 30 ps
of skew, and estimates clock wires on M5 (19 ohm/um) rather than at the platform's blend.
Clocks route on M4 to M7 without a non-default rule. Leaves of 64 pins reached 78.5 ps of
slew at TT in an early tree, against the limit of 60 ps. In the final layout the tree
builder placed 598 buffers (89 ``BUFx4``, 333 ``BUFx8``, 23 ``BUFx12``, 39 ``BUFx16f``,
114 ``BUFx24``) for 9,745 register sinks, 9,585 on ``clk`` and 160 on ``hclk``.

The 119 register clock gates (all ``ICGx1``) sit inside the tree as ordinary sinks, and
the registers behind them hang on gated branches that the builder balances with the rest.
From release 3.0 on, a gate whose registers arrive late is fed one level higher, and the
eight SRAM gates are no sinks of the tree at all (section Release 3.0).

SRAM clocks. The tree builder would put the eight SRAMs on a tree of their own, clocked
well before the registers. Their clock pins are therefore taken off before the tree is
built and hung on the register tree afterwards, each on a ``BUFx16f`` of its own that
stands at the SRAM's clock pin. In release 1.0 that buffer was a copy of the nearest
ungated leaf driver, fed from the leaf's input, so an SRAM was clocked like a register:
at FF its clock arrived 182 to 196 ps after the edge, against 150 to 195 ps for the
registers, and so 16 to 30 ps after the mean. The SRAM inputs ask 50 ps of hold, and a
flop that writes one launches in about 31 ps at FF, so with the 8 ps uncertainty each
input needed up to six hold buffers: 1,167 in all, most of them in the channel.

The SRAM clock is therefore taken two tree levels higher: the buffer is fed from the
input of the tree buffer two levels above the nearest leaf driver, and standing at the
pin it leaves the long wire to the tree. This moves each SRAM's clock 46 to 66 ps
earlier at FF and 66 to 109 ps at SS (run signoff-11, against signoff-10):

===================  ===================  ===================  ==========================
figure               release 1.0          release 1.1          source
===================  ===================  ===================  ==========================
SRAM clock at FF     182 to 196 ps        128 to 147 ps        ``make hold-report`` at FF
register mean at FF  166.0 ps             160.9 ps             own skew check
SRAM clock at SS     293 to 306 ps        194 to 235 ps        ``make risks``
hold buffers on      1,167                1                    ``make hold-report``
SRAM inputs
worst SRAM input     +18.7 ps             +20.6 ps             ``make hold-report`` at FF
hold at FF
worst SRAM input     +111.7 ps (MF1)      +159.5 ps (MF1),     ``make risks``
setup at SS          +332 to +400 ps      +270 to +329 ps
                     (Gram)               (Gram)
worst read setup     +478 to +580 ps      +591 to +698 ps      ``make risks``
at SS
===================  ===================  ===================  ==========================

The cost falls on the SRAM input setup: the Gram macros lost 8 to 120 ps of setup slack
and keep over 270 ps. The matched-filter inputs gained, because their writing registers
moved. The read paths into the read registers gained 85 to 126 ps. The choice was made
behind the tree on one placement (that of run lanes-1, attempt 1), counting the hold
buffers on SRAM inputs after the tree's repair: 882 one level up and 917 two levels up
with the buffer beside the tree buffer that it copies (it then drove 40 to 60 ps of wire
to the pin), and 277 two levels up with the buffer at the pin; fed like the leaf, the
release 1.0 placement had 1,162 there.
On the final layout one such buffer is left. The SRAM input setup leaves room for a
third level, which was not tried.

Skew and insertion. The own skew check measures the final layout with its extracted
wires, one corner a session (run signoff-11). Port skew is the largest distance of a
port register's arrival from the mean over all port registers, against 5% of the period.

=======  ======  ==================  ==================  =====================
clock    corner  insertion mean      min to max          port register skew
=======  ======  ==================  ==================  =====================
clk      SS      261.3 ps            231.8 to 311.4 ps   22.7 ps (limit 47.0)
clk      TT      197.1 ps            174.0 to 234.7 ps   16.3 ps
clk      FF      160.9 ps            140.7 to 192.0 ps   15.7 ps
hclk     SS      132.9 ps            128.4 to 135.8 ps   4.6 ps (limit 125.0)
hclk     TT      97.8 ps             93.6 to 100.0 ps    4.2 ps
hclk     FF      77.9 ps             73.6 to 79.3 ps     4.3 ps
=======  ======  ==================  ==================  =====================

The worst clock slew at TT is 37.4 ps, at a register, against the limit of 60 ps.

Hold repair. Behind the tree and again on the global routes, hold is repaired with a
margin by class of end on top of the 8 ps uncertainty: 5 ps for scan inputs, 5 ps for
SRAM inputs and 8 ps for the other ends. Each is the 99th percentile of how far the
flow's slack behind the tree lay above sign-off's at FF on the release 1.0 layout (run
hold-1: 4.7, 4.5 and 7.2 ps). Release 1.0 used a flat 12 ps for all ends. The repair runs
from the smallest margin up and sets aside, for hold, the ends of the classes already
served.

Routing and ECO
---------------

Global routing reduces the capacity of M2 to M7 by 25%, and the global router stops on
overflow of the real tracks. Detailed routing starts only from a global route with at
most 20 ps of negative slack at SS. Timing is repaired after the tree and again on the
global routes, with a margin of 10 ps for setup at SS and the hold margins by class of
section Clock tree at SS and FF. In the final layout (run signoff-11) the global route
ends with +23.0 ps of setup slack and 31 gcell edges over the reduced capacity in the
congestion report (107 in release 1.0), none over the real tracks. The detailed route
ends with an empty violation report and +30.1 ps on the router's own extraction.

The ECO stage runs once for each mode, ``func`` and then ``shift``, on the routed
database with its extracted wires. It repairs only what fails, with margins of 3 ps for
setup and 5 ps for hold, and its hold repair touches only the ends that miss, since one
failing end in shift once brought 736 buffers. Only the nets of changed cells are routed
again. In the final layout both passes found setup and hold met and changed nothing, so
the smaller hold margins behind the tree left nothing for the ECO to mend.

=================  ===================  ===================
hold buffers       release 1.0          release 1.1
                   (signoff-10)         (signoff-11)
=================  ===================  ===================
behind the tree    7,865                1,682
on global routes   1,307                1,656
in all             9,172                3,338
scan inputs only   6,248                391
SRAM inputs        1,167                1
other ends         1,757                2,946
=================  ===================  ===================

The hold buffers are counted by ``make hold-report`` (``flow/hold_report.tcl``), which
follows each buffer's loads through logic to the register, SRAM and port pins that end
its paths: a buffer that reaches an SRAM input counts for the SRAMs, one that reaches
only scan inputs for scan, and the rest as other.

Threshold voltages
------------------

LVT is the default threshold. Synthesis maps to LVT alone, and the clock tree uses LVT
buffers. Repair may also use RVT and SLVT, with SLVT on at most 25% of cells. Release
2.0's layout has 10,599 SLVT cells of 49,438 (21.4%, layout-800-5), which our floorplan
check holds to the limit. At 941 ps, release 1.1 needed 4,885 of 47,371 (10.3%).

Known risks on the final layout
-------------------------------

The requirements name four risks. The timer read them on the final database at SS with
the extracted wires and the ``func`` constraints of the 1.25 GHz grade, 5% derate and
28 ps uncertainty included (``make risks``; release 2.0 in ``runs/risks-3.txt``, release
1.1 at 941 ps in ``runs/risks-2.txt``, release 1.0 in ``runs/risks-1.txt``).

===============================  ===================================================
risk                             release 2.0 at 800 ps (layout-800-5)
===============================  ===================================================
recurrence latency, at most 16   a row's result reaches the next row's operand
cycles after issue               register at the end of cycle 10, through the
                                 eight-stage loop. Worst stage slack 32.5 ps (M1),
                                 then 37.3 ps (S1) and 45.9 ps (SB); release 1.1
                                 had 30.1 ps (M1) at 941 ps
one-cycle path, N register       slack 157.1, 144.1, 215.5, 220.7, 143.4, 196.9,
through saturation and the       140.3 and 202.6 ps into the operand registers of
bypass into each lane            lanes 0 to 7, longest wire 105.3 um
Gram read, SRAM to read          SRAM to read register 473.1 ps of slack, read
register to lane transport       register to the transport registers 300.0 ps at
                                 worst (lane 2), longest wire 72.5 um
M7 in the two thirds left to     signal wires use 23.8% of the free M7 track length
the block                        and the supply straps about 12.3% of the free
                                 tracks. No signal wire touches a reserved stripe
SLVT share                       21.4% of cells against the cap of 25%
===============================  ===================================================

The bypass has over 140 ps to spare because rounding and saturation sit in N, so the
SAT/BYP cycle holds only the compare, the mux and the wire. The SRAM read arrival
includes the clock insertion at the macro and the 218 ps access time of the typical view
with its 10% derate.

Port budgets
------------

The budgets are the locked limits. They are the neighbours' delays, so they are the same
in both grades. Minimum delays are 0 ps, every input is driven by
``BUFx4_ASAP7_75t_L``, and the uncertainty is 28 ps for setup and 8 ps for hold. The last
two columns give what remains inside the block for setup before OCV, at 941 and at 800 ps.

=============================  =====  ========  ========  =======  ========  ========
ports                          mode   input     output    load     941 ps    800 ps
=============================  =====  ========  ========  =======  ========  ========
Gram stream (``gram_*``)       func   425 ps    425 ps    10 fF    488 ps    347 ps
matched filter (``mf_*``)      func   375 ps    375 ps    5 fF     538 ps    397 ps
symbol stream (``sym_*``)      func   470 ps    470 ps    15 fF    443 ps    302 ps
AHB, ``hresetn`` included      func   1,250 ps  1,250 ps  10 fF    1,222 ps  1,222 ps
scan ports, ``test_mode``      func   470 ps    470 ps    10 fF
every port                     shift  2,500 ps  2,500 ps  as func
=============================  =====  ========  ========  =======  ========  ========

A stream budget covers both directions of its interface, so ``gram_ready`` and
``mf_ready`` carry their stream's output delay and ``sym_ready`` the symbol stream's input
delay. An input-to-output path would keep 1 ps of the 941 ps period on the symbol stream
(none at 800 ps) and none of the 2.5 ns on AHB, so every output comes from a flop. ``rst_n`` has no input
delay, and its wire to the synchronizer's first stage is bounded to one core period.

Speed grades
------------

One hard macro serves two grades of the SoC: the specification's 1.0625 GHz (941 ps) and
a faster grade at 1.25 GHz (800 ps), both with the fabric clock at 400 MHz and scan shift
at 100 MHz. Release 2.0 is one layout, implemented at 800 ps, that signs off against the
specification's limits at 941 ps (configuration ``izumo_mdet``) and against the grade's
limits at 800 ps (``izumo_mdet_1g25``). It keeps release 1.2's outline, pins and pin
order, so it drops into release 1.2's place on the SoC floorplan, and release 1.2's
function, with ECO 1 merged into the source.

The core period of each grade is set once, in ``constraints/grade_1g0625.sdc`` and
``constraints/grade_1g25.sdc``. The clock, the bounds on the crossings and on the core
reset's wire follow it, and so do the design description of the grade
(``design_1g25.json``, written by ``scripts/grade_design.py``), the simulator's period and
the own checks' bars, such as port register skew at 5% of the period (40 ps at 800 ps).
The port delays are the neighbours' and stay absolute. Synthesis, the flow and the own
checks run at 800 ps.

**Pipeline at 800 ps.** The schedule, the eight loop stages and the work in each are
those of the table under Solver schedule. At 800 ps with the 5% derate and 28 ps
uncertainty, the first synthesis left M1, M2, R, SB and S1 47 to 97 ps short at
placement, because synthesis built narrow carry networks where its own estimate saw
time (run grade-1). Synthesis now builds the core clock against 80 ps more setup
uncertainty than the constraints give, and every stage then closed by sizing, with no
change to the RTL. Data path delays at SS below are those of placement with ideal
clocks (clock to output included); slacks on the final layout include the clock tree
and the extracted wires (``runs/risks-3.txt``).

=======  ======================================  ===============  ===============
stage    work                                    delay, placed    slack, final
=======  ======================================  ===============  ===============
M1       four real 12x12 products per lane       708.2 ps         +32.5 ps
M2       complex product, 25 bits                688.2 ps         +46.5 ps
R        sum of the eight lane products          700.7 ps         +53.3 ps
SB       b_i x 2^8 minus the sum                 642.0 ps         +45.9 ps
S1       residual times both halves of dinv_i    693.2 ps         +37.3 ps
S2       scaled value                            636.6 ps         +66.4 ps
N        round half to even, saturate            593.6 ps         +162.6 ps
SAT/BYP  compare, bypass mux, wire to the lane   551.2 ps         +140.3 ps
=======  ======================================  ===============  ===============

The RTL of release 2.0 is frozen at commit c537330, release 1.2's RTL with ECO 1
merged. No stage moved, so the tags, the bypass timing, the refresh and assembly turns
and the reset behaviour are release 1.2's. A later RTL change needs a reason from a
report, a review or a failing test.

**Threshold voltages.** Repair uses SLVT where LVT and RVT do not close: 21.4% of cells at
800 ps, against the cap of 25% (section Threshold voltages).

**Lanes.** Each lane is gathered into a column against the update, four north and four
south of it, as in release 1.1. The lanes' registers are now held in place through the
incremental placements, so a lane's bank, operand, product and transport registers stay
within 16.5 to 41.7 um of each other (117.4 um at worst in release 1.1). The long wires
are then the Gram read register's to the transport registers, which have 300 ps to spare.

**Hold.** Hold is repaired behind the tree, on placement estimates, and on the routed
layout, on extracted wires, where every end that holds less than 5 ps is repaired. It is
not repaired on global routes: there the clock behind a clock gate came out 15 to 22 ps
late at FF, and the repair padded the gated Gram and matched-filter input registers and
the b register file with buffers that sign-off did not need. This had raised release
1.1's buffers on other ends, and took 4,159 buffers in the first layout at 800 ps.
The ECO keeps 9 ps in hand, since sign-off read the port inputs 3.6 ps below the flow
(signoff-19). Release 2.0 has 1,846 hold buffers, against the cap of 3,338.

**Spares.** 39 groups of 13 LVT cells (three inverters, NAND2, NOR2, AND2, OR2, AOI22,
OAI22, AO22 as the 2:1 mux, a scan flop, tie-low and tie-high cells), 507 cells or
1.03% of the placed cells, stand on a grid of 19.7 x 21.0 um, so that every row site lies
within 14.4 um of a group. They are placed after the chains are stitched and join no
chain. Inputs are tied, outputs open, and the gates are under dont_touch. The flop takes
``clk`` and is left free, because a flop under dont_touch stops the tree builder. A fix
in metal only must lift dont_touch from the spares that it connects. The integration
notes list the groups.

Verification
------------

The specification and the reference model came before the RTL. The model uses integer
arithmetic only and has a self-check of the rounding ties, the saturation edges,
convergence and the framing of malformed sets. A case generator uses it to write every
run's stimulus and expected symbols. The testbench is written from the specification by
an engineer other than the RTL's author and compares every symbol bit for bit. It runs
at a precision of 1 fs, so the 941 ps clock has equal half periods. The workload run
prints ``FIGURE solve_rate_msps`` as 8j solves over the time from symbol m to symbol
m+8j, with m = 64 and a window that spans RB changes, buffer swaps and job changes. Runs
are selected with ``+test=NAME`` and ``+seed=N``.

================  ==============================================================
run               covers
================  ==============================================================
``workload``      sustained rate at the full input rate, jobs of 1 to 16 RBs, and
                  at most 18 cycles a subcarrier over the window
``backpressure``  ``sym_ready`` low for long and short spells, a solved symbol
                  offered while ``sym_ready`` is 0
``core_reset``    core reset alone in mid-traffic, snapshot during it, restart,
                  then ``rst_n`` at six offsets and lengths from a ``clk`` edge,
                  with the handshakes 0 from edge 3, no beat taken right after
                  release and ``CORE_RESET`` polled in every cycle
``fabric_reset``  fabric reset alone, access right after it, ``STATUS`` and
                  ``ERROR`` read at the first three ``hclk`` edges after it, long
                  reset and drain, then a job and a set left open across a
                  fabric reset, a disarm and a core reset, with ``SET_OPEN`` and
                  ``JOB_OPEN``
``enable``        ``ENABLE`` written during the power-up reset and held through
                  a core reset in mid-job without arming the core, then enable
                  cleared in mid-set and mid-buffer, drain and idle
``malformed``     empty, partial and long Gram sets, the first one void after
                  power-up, then void sets of one to seven rows among full sets,
                  each void job giving zero symbols
``jobs``          stream stopped in mid-buffer, jobs of 12 to 168 subcarriers,
                  then 24 jobs of one subcarrier against ``IDLE`` and nine jobs
                  whose second beat meets the buffer's idle close
``nrb1``          40 back-to-back jobs with nRB = 1
``arith``         rounding ties of both signs, saturation edges, extreme values
``ahb``           register access, responses, snapshots, ``CLEAR`` and increments
``random``        random gaps on all three streams, malformed sets, enable toggles
``reset_x``       four-state simulation, no control output unknown after reset
================  ==============================================================

The bench entry of design.json holds twelve runs, ``random`` with seeds 11 and 12 and
each other run above once, and ``reset_x`` runs apart in four states. On RTL 1d72866
(bench of commit b53bbef) the twelve runs pass in about 2 s under the sign-off command,
and the workload measures 64.14 M solves/s. Coverage is 100% of lines and 99.6% of
branches. The one branch not taken is a wait of the snapshot handshake for a late
acknowledge. The mutant check passes (26 of 30 mutants and 20 of 20 in control logic
caught), with four survivors that the release bench cannot see:

* a clock gate's test enable stuck at 0, which shows only in scan mode;
* one Gram macro's chip enable stuck at 1, which only adds reads whose data the read
  register never takes;
* an index of the sequencer's refresh tags, which at worst lets a diagonal read return
  during a core reset, while the diagonal registers are still marked invalid;
* a lane's stage-valid reset lost, which only opens the lane's own clock gates before
  the first row, while the update's valids ignore what they load.

From release 3.0 on, extra benches in ``tests/bench/`` see three of them. Checks bound into
the clock gate cell and the SRAM models hold that outside scan each macro is clocked in
exactly the cycles of its chip enable, that every gate passes every pulse while scan is
enabled, and that no ``clk`` gate opens from the fifth ``clk`` edge of a core reset. A
bench of their own drives scan enable, core resets against the diagonal reads, ``IDLE``
against subcarriers in flight, reads after a fabric reset and a rounding case. Checks on
RTL runs only (the mutant check flattens the design, so they bind to nothing there) hold
the sequencer's refresh returns and forbid a read and a write request in one cycle at any
single-port macro. The extra benches count for coverage and mutants but not at a release,
where the release bench alone is judged. With them the default draw catches 29 of 30 and
seed 5 catches 27 of 30 (23 without them), on release 3.0's RTL. The refresh-tag index
stays a survivor, since its only effect writes the diagonal registers while they are
marked invalid and the next job rewrites them. Seed 5 leaves three: a reset value of the
void flags that no read can load, a state compare that the next-state select overrides,
and a tag stage whose slot is always busy.

Known weaknesses of the bench: counter wrap at 0xFFFFFFFF is not reached in its twelve
runs (release 2.1's wrap run reaches it by deposits, section Metal-only ECO), scan is
enabled only inside the power-up resets (see below), the core reset is never
asserted exactly on a rising clock edge, and the exact three-cycle latencies of the
status crossings are checked only as upper bounds. Simulation has no metastability, so a
``rst_n`` edge inside a flop's setup window, and a pulse shorter than two ``clk``
cycles, are covered by the synchronizer's structure alone (the sign-off crossings
check) and not by a run. The bench's check that the stream outputs change only on
``clk`` edges allows a netlist half a period of delay after the edge. Our own floorplan check holds the placed
design and the flow's settings to the targets that the sign-off command does not measure
(outline, utilization, macros and halos, pin sides, routing layers, the M7 reservation,
the SLVT share and the scan chains), and CI runs it. The scan shift simulation shifts a
random pattern through all eight chains of the final netlist and checks ``scan_out``
gated to 0 outside shift. A skew script reports insertion and port-register skew at SS,
TT and FF. ``make signoff`` runs all of them, the hand-off set with its read-back and the
known risks with the whole sign-off, and ``make release`` does the same with the release
bars. The release run of release 1.2 passed on commit 8b6ed8b (run signoff-17), that of
release 1.1 on commit ae559d0 (run signoff-12), and that
of release 1.0 on commit 7edd195 (run signoff-10), as the
whole sign-off had on commit 0ead73f (run signoff-7) and, for the first RTL, on commit
f26e841 (run signoff-4).

Release 3.2: the release bench at the mutant bar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release is judged on the release bench alone, and at release 3.1 it caught 26 of 30
mutants at the default draw, just at the bar, and 23 of 30 at seed 5. For release 3.2 the
testbench was opened again, with the RTL frozen at 89e2dc9, so that the sign-off command's
own runs see what only the extra benches saw. Every check of the bench stays, the twelve
runs stay, and the new checks act at the ports or in the SRAM models that the sign-off
configurations list.

* Scan inside both resets. Every run raises ``test_mode`` and then ``scan_en`` for 24
  ``clk`` cycles inside the power-up resets, with random ``scan_in``, and ends 8 ``clk``
  and 4 ``hclk`` edges before either reset is released. No job is open then. The same
  bench runs on the netlists, where the chains are stitched and every flop shifts, the
  reset synchronizer included. So ``scan_out`` is not judged during the episode, and the
  checks with a quiet window after a core reset (handshakes 0 from edge 3, readies 0
  while the core is not armed, AHB outputs idle while ``hresetn`` is low) count their
  edges again from the end of scan. The bench fails if the core reset has not acted again
  by the release.
* Gram set macros. The three 128x64 macros of a set hold one row at one address, so
  ``sim/fakeram7_128x64.sv`` fails when two macros of a set are clocked at the same edge
  with a different ``ce_in``, ``we_in`` or ``addr_in``. The set is read from the instance
  name (``u_set1_sram2``), which the netlists keep. Scan opens every gate, so a chip
  enable that differs only while its set is idle shows during the scan episode.
* ``IDLE``. The ``jobs`` run ends with 24 jobs of one RB and one subcarrier, whose symbols
  the bench works out itself, since only row 0 has entries off the diagonal. Each job's
  beat follows its set after a delay that grows by one ``clk`` cycle a job, and its symbol
  waits 16 cycles on the stream. ``STATUS`` is read in every ``hclk`` cycle, and ``IDLE``
  must read 0 once a subcarrier has been in flight for 3 ``hclk`` plus 4 ``clk`` cycles
  and 1 once none has been for as long (1,925 reads are judged). The first of these jobs
  is the rounding case in which Q of x[0] is 33 times 0xF83E10 over 2^30, 2^29 + 16, just
  above half a step.
* Latency floor. A lone beat's buffer is available only after 64 idle cycles, and two
  sweeps of eight rows at one row a slot every 8 cycles take at least 120 cycles more, so
  each of those symbols must come at least 184 cycles after its beat (212 measured).
* Idle close. Nine jobs of two subcarriers follow, the second beat taken 61 to 69 cycles
  after the first, so that one is taken in the cycle in which the buffer would close on
  64 idle cycles. It must join the open buffer.
* Reads after ``hresetn``. Every read of ``STATUS`` or ``ERROR`` taken at the first or
  second ``hclk`` edge after ``hresetn`` rises must return ``CORE_RESET`` at 1 and the
  rest of the core's status and flags at 0 (interface specification, section Registers),
  and the ``fabric_reset`` run reads there after a short fabric reset with ``RESET_SEEN``
  set in the core. The counter registers must then read 0, although the last snapshot had
  counted about 70 symbols.
* Backpressure. A solved symbol must be offered while ``sym_ready`` is held 0.
* Full rate. The workload fails above 18 cycles a subcarrier (16.57 measured). A refresh of
  the diagonals before every subcarrier gives 24 cycles (44.28 M/s) and passed the 33 M/s
  bound alone.

The scan episode leaves the snapshot register at 0 where its start was random before. A
hold gate with an inverted enable at seed 2 had been caught only through that random start,
and is now caught by the counter read after a fabric reset.

The command takes no ``--release`` with ``--only``, so ``make mutants-bench SEED=N`` writes a
copy of ``signoff/izumo_mdet.toml`` without its ``[[extra_bench]]`` tables to the build
folder and runs the mutant check on it (``make coverage-bench`` runs coverage on the same
copy). The figures below are the release bench alone, on commit c21def7, each draw in a run
of its own.

=======  ================  ================  =========================
draw     release 3.1       release 3.2       run
=======  ================  ================  =========================
default  26 of 30, 20/20   27 of 30, 20/20   ``mutants-bench-default``
seed 2   28 of 30, 20/20   28 of 30, 20/20   ``mutants-bench-2``
seed 3   29 of 30, 16/20   29 of 30, 18/20   ``mutants-bench-3``
seed 4   26 of 30, 16/20   27 of 30, 18/20   ``mutants-bench-4``
seed 5   23 of 30, 20/20   27 of 30, 20/20   ``mutants-bench-5``
=======  ================  ================  =========================

The second figure of each draw is the control-logic mutants. Every draw now meets the
command's bar of 26 of 30 and 14 of 20. The default draw misses the release's own target
of 28 of 30 by one, because two of its three survivors show only at a clock gate's pins,
and the sign-off command never runs a check there. The sign-off configurations list models
for the two SRAM macros alone, so the command simulates ``ICGx1_ASAP7_75t_L`` from the
kit's Liberty, in RTL and netlist runs alike, and ``sim/ICGx1_ASAP7_75t_L.sv`` serves only
``make sim`` and the scan shift simulation. A check of the gate pins in the release bench
would have to bind into the design, which a release bench must not do. The survivors,
each listed once with the draws that hold it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - reason
   * - gate test enable stuck at 0 at one bank slot's gate (default 10), and ``test_mode``
       stuck at 0 for lane 0 (seed 3, 10)
     - Only the gate's ``SE`` pin differs. In scan the bank slot or lane register keeps its
       value instead of loading, and every slot and lane register is loaded again
       before it is read.
   * - lane 5's stage-valid reset lost (default 25)
     - The lane's multiply and sum gates pass one or two pulses after reset edge 4, on the
       row that the reset cut off. The update's own valids are reset, and the next
       row computes its products afresh.
   * - reset of the third refresh tag lost (default 18)
     - A diagonal read in flight at reset edge 4 keeps ``refresh_return`` at 1 through the
       reset. It writes the diagonal registers while they are marked invalid, and the
       next job reads all eight again before it uses them.
   * - reset value of set 1's void flag inverted (seed 4, 0, and seed 5, 10)
     - The flag is 1 only while the core is in reset, when set 1's read register loads only
       in scan, and a read loads it again before it is used.
   * - initial guess of layer 0 written at every pulse of its staging entry (seed 4, 105)
     - Row 0 is the first row of the first sweep, and its own operand is the diagonal, taken
       as 0, so layer 0's initial guess is never read.
   * - one FIFO entry's job flag written at assembly as well (seed 4, 99)
     - The last row writes the flag again two cycles later, before the entry is complete and
       can be taken.
   * - bank write takes the load whenever the load slot matches (seed 3, 100)
     - A slot's results land two cycles after its turn and the load slot follows the turn by
       one cycle, so the two never meet outside scan.
   * - ``load_valid`` left out of the sequencer's idle (seed 4, 7)
     - The load makes its slot active at the same edge.
   * - one slot read twice in the sequencer's idle (seed 2, 21), and one of the tag stages 0
       to 7 read twice (seed 5, 19)
     - While a slot is active or done, a tag of its own, the initial guess or a waiting
       symbol keeps the core busy. The extra benches' tag check holds the second
       case.
   * - a state compare of the snapshot handshake (seed 5, 12)
     - The next-state select overrides it.
   * - matched-filter ready raised only once the serializer is empty (seed 4, 10)
     - A beat is taken every 9 cycles instead of 8. The specification allows at most one
       every 8, and the 32 beats of a buffer still arrive while the other is solved.
   * - idle counter of the matched-filter ingest restarting at 8 (seed 2, 12)
     - The buffer closes after 56 idle cycles instead of 64, so its symbols come 8 cycles
       early. The ports show that, but the specification bounds no symbol's latency
       so closely.
   * - stage-delay reset of the initial guess lost (seed 3, 90)
     - A core reset one edge long that meets the reads of an initial guess lets one stale
       product count in ``SAT_INIT`` if it saturates. No run places a reset there, so
       the bench misses it.

With the extra benches the default draw catches 29 of 30 (run ``mutants-combined``), and
only the refresh tag survives.

The extra benches under ``tests/bench/`` stay, and count for coverage and mutants but not
at a release. Their checks cannot move into the release bench. The clock gate checks
(every gate passes every pulse in scan, no ``clk`` gate opens from the fifth edge of a core
reset) and the macro clocking check are bound into every gate cell and SRAM model, and the
refresh, tag and single-port checks into RTL modules. A release bench must not reach into
the design, and in the mutant check's flattened design the last three bind to nothing. The
cell bench's ``scan`` run compares ``scan_out`` with ``scan_in``, which holds on RTL only.
The checks of its ``idle`` run with its rounding case, and the early reads of its
``fabric_reset`` run, are now also in the release bench, at the ports. A release therefore judges the release bench's checks at the ports, the
Gram set check in the 128x64 model, and the watchdog, on RTL and on both netlists.

The twelve runs with the new checks pass on the synthesized netlist and on the final
netlist of each layout, from three random starts and from all ones, under the sign-off
command's gate-level check (runs ``gatesim-bench-1`` on release 3.0's layout and
``gatesim-bench-2`` on the derivative's, both on release 3.1's built files). The scan
episode, with the chains shifting through every flop, the reset synchronizer included,
fires none of the checks there. The scan shift simulation, whose clock gates open on every
shift pulse so that the macros are clocked at the addresses the chains hold, passes on
release 3.1's final netlist with the Gram set check in the model (run
``scan-shift-bench``), and so do the four-state reset run and the wrap run. Coverage is 100% of lines and 99.6% of branches (245 of
246) with the extra benches (run ``coverage-combined``) and with the release bench alone (``coverage-bench``),
as at release 3.1, and the branch left is the same wait of the snapshot handshake. The
twelve runs take 2.7 s together under the command (run ``bench-time``, 2.3 s at release
3.1), against its 40 s.

Each new check was seen to fail once, on a mutant of the runs above (its log in the run's
``mutants/runs``):

========================  ====================================================
check                     failure seen
========================  ====================================================
Gram set macros           default 16 in scan, seed 4 15 at every access
``IDLE``                  seed 5 2 and 5, ``IDLE`` read 1 with a subcarrier in
                          flight
rounding case             seed 5 11, Q of x[0] 0 instead of 1
reads after ``hresetn``   seed 5 14, ``RESET_SEEN`` read at edge 2
counters after hresetn    seed 2 18, ``SOLVES`` read 72
backpressure              seed 4 108, no symbol offered
full rate                 seed 3 108, 24 cycles a subcarrier
idle close                seed 4 95, symbol 316 wrong
latency floor             seed 3 105, symbols 167 cycles after their beats
========================  ====================================================

Functional ECO
--------------

Once the SoC floorplan and the block's pins are fixed, a change of function is made as an
ECO on the routed database of the last release, and signed off with its own
configuration. ECO 1 (release 1.2) is the first, on release 1.1's database. Release 2.0
merged ECO 1 into the source, and its patches, script, configuration and make rules left
the tree with that, so the files named below are those of release 1.2's commit
(074b3e2). A later ECO on release 2.0 would use its spare cells (section Speed grades). The tree that
builds the release stays as it is, so that ``make`` still rebuilds its final DEF byte for
byte. The ECO checks that DEF against the SHA-256 in ``eco/release-1.1.sha256`` before it
starts.

* RTL, model, case and testbench changes are patches in ``eco/``. Make applies them to a
  copy of the tree (``build/eco1/tree``), runs the patched model's self-check and case
  generator there, and points the copy's design description at the copy's files. CI
  applies them too and runs the testbench on the patched RTL, so a patch that no longer
  applies fails in CI.
* The copy's RTL is synthesized with the flow's synthesis script. ``eco/cones.py`` takes
  the fan-in cones of the changed registers (listed in ``eco/eco1-registers.txt``) and of
  any new register, back to register outputs, ports (behind their input buffers) and
  macro and clock gate pins. Register names match between the two syntheses and the
  layout. A cone cell whose function and input nets a cell of the layout already has is
  taken from the layout rather than added.
* ``eco/eco1.tcl`` opens the routed database with its extracted wires. It adds the
  cones' cells and nets, moves each changed register's D pin to its new cone, and removes
  the gates left without load. Each new cell is placed at the mean of the pins that it
  connects, and legalized into free sites with every start cell locked. A new flop takes
  the scan flop of its drive and threshold, the clock leaf of the nearest ``hclk`` flop
  whose scan input comes from a flop on the same leaf, and the place ahead of it in the
  chain, so its shift path needs no hold buffer. The nets whose pins changed lose their
  wires and are routed again incrementally. Fill and the supply connections are redone.
* The flow's repair stage then runs on the ECO's folder in both modes, as for a release.
  It repairs only what fails, so a change that meets timing passes through it unchanged.
  Final database, GDS and views follow.

What may change: the new cells, the gates that the change leaves dead, fill, the wires of
the touched nets and of neighbours that the router moves, and one clock leaf's sinks.
What is kept: ports, pin shapes and order, outline, the clock tree's cells and places,
and the place of every start cell. The sign-off command's frozen comparison holds the
ECO to that, with the removed gates and the new flop named as exceptions.

We prove with our equivalence check (``make eco1-equiv``) that the ECO's final netlist
differs from the release's only at the changed registers. Both netlists get the
next-state inputs of those registers cut to the same free ports, and the new register's
output becomes a free port in the ECO's netlist. Every other register's next state and
every output must then be equal, with ``scan_en`` at 0. The outputs that ECO 1 changes
(``hreadyout``, ``hresp`` and ``hrdata[4]``) each come straight from one of its changed
registers.

ECO 1 changed 17 registers and added one (``u_regs.bus_error``):

====================================  ============================================
register                              change
====================================  ============================================
``u_gram_ingest.set_blocks`` (10)     a set longer than 128 rows loads one RB
``u_gram_ingest.set_void`` (2)        and is void
``u_regs.data_write``                 writes to 0x004 to 0x014 get the ERROR
``u_regs.error_second``               response and have no effect
``u_regs.hreadyout``
``u_regs.hresp``
``u_regs.hrdata[4]``                  reads ``BUS_ERROR`` at 0x008
``u_regs.bus_error`` (new)            the ``BUS_ERROR`` flag
====================================  ============================================

Its cones held 90 cells, of which 30 were found in the layout. The ECO added 60 gates
and the flop, and removed 25 cells. No start cell moved, and the sign-off command counted
166 nets routed again (run eco-1, ``runs/eco-1.rst``).

The patched testbench keeps the twelve runs and every check of the release's bench, and
adds ECO 1's checks to the runs that they belong to:

* ``malformed``: sets of 129, 131, 136, 150, 200 and 264 rows, each void (zeros,
  ``SET_LONG``, counted in ``SOLVES``, no saturation count) and followed by a normal job
  that must be solved right; a long set held after its 128th row while the
  matched-filter stream runs two buffers ahead; ``CLEAR`` held over the rows after the
  128th; two 100-row sets joined by a lost ``gram_last``;
* ``ahb``: a bus monitor in every run that judges each response and models
  ``BUS_ERROR`` cycle by cycle; a write to each read-only register (ERROR, no effect,
  ``BUS_ERROR`` set); each old erroneous transfer setting ``BUS_ERROR``; an erroring
  transfer followed at once by a valid write and by reads; ``CLEAR`` against a new error,
  held at 1, and the reads at n+1 to n+3 after it is written; transfers that are not
  taken; ``hresetn`` and the first cycle after it and after a core reset;
* ``core_reset``: long sets whose ``gram_last`` is transferred at reset edges 1 to 3.

On the patched RTL the twelve runs pass, coverage is 100% of lines and 99.6% of branches,
and the mutant check passes with the release's four survivors. The ECO's checks fail on
release 1.1's RTL (runs ``malformed``, ``ahb`` and both ``random``), and the check of
transfers that are not taken failed on an RTL mutant that takes a transfer whatever
``htrans`` is. The mutant that drops the reset of the ``SET_LONG`` event register is
caught only by a core reset one ``clk`` edge long, which the specification allows to
have no effect; the bench accepts either outcome there. With mutant seed 5 the check
stays under its bar (23 of 30), with seven survivors outside the changed logic; seeds 1 to
4 and 6 to 8 pass.

Metal-only ECO
--------------

Release 2.0 placed 507 spare cells in 39 groups (section Speed grades), so that a later
change can be made in metal alone. ECO 2 (release 2.1) is the first such change: the
``COUNT_WRAP`` flag of ``ERROR`` bit 5 (interface specification, section Registers).
Release 3.0 merged ECO 2 into the RTL, the model, the cases and the testbench, and its
patches, scripts, configurations and make rules left the tree with that, so the ECO's
files named below are those of release 2.1's commit (0ab3aca). The wrap run stays as an
own check: ``make wrap`` on the RTL and ``make wrap-netlist`` on the final netlist, both
grades each, under ``tests/wrap/wrap_top.sv``, seen failing on the planted fault
``wrap_not_read`` (``ERROR`` bit 5 never reads the flag) in the sign-off configuration of
the specification's grade.
Every cell of release 2.0 keeps its master, name and place, the fill stays, and only the
wires of the nets whose pins change are drawn again. No cell can be added, so a hold
miss can only be met by the choice of spares and their wiring.

The flag is one more core flag:

* the wrap event of a counter is its increment while it holds all ones; the incrementer
  already forms the carry into bit 31 (all lower bits at 1 and the increment), so a
  counter's event is that carry with bit 31 at 1;
* the flag's next state is (flag OR events) AND NOT (``CLEAR`` OR core reset), so both
  clears win over a wrap; the OR of ``CLEAR`` and the core reset is the counters' own
  clear, which the layout already forms;
* two synchronizer flops on ``hclk``, cleared by ``hresetn``, carry it to the fabric;
* bit 5 of the read data takes the synchronized flag under the select that bits 0 to 4
  of ``ERROR`` use (an OKAY read of 0x008 taken by the slave), ORed into the old terms of
  that bit, which come from ``STATUS`` bit 5 and the counter words.

The RTL patch names the flag ``u_regs.error_flags[4]`` and its synchronizer
``u_regs.g_error_sync[4]``. In the layout the three registers are spare flops and keep the
spares' names, so ``eco/eco2-spares.tsv``, the spare map, is the name map: each row gives
a function, the cell that takes it, and its pins. The sign-off command pairs registers by
behaviour where names differ, and the ECO's crossing entry names the flag's spare.

* ``eco/eco2.tcl`` opens release 2.0's routed database, lifts dont_touch from the used
  spares, and connects their pins as the map says, with no input left on a tie cell. The
  flag's spare keeps its ``clk`` leaf. Each synchronizer flop takes the ``hclk`` leaf of
  the nearest ``hclk`` flop whose scan input comes from a flop on the same leaf, and joins
  the chain ahead of that flop, so no shift path crosses leaves. The flag joins a ``clk``
  chain by the same rule on its own leaf. A net that gained a pin loses its wires.
* A net that only lost pins (a tie net, or a ``clk`` leaf that gave up a spare flop)
  keeps its wires. ``eco/eco2_trim.py`` cuts from its DEF wiring only the stub that led
  to each lost pin, up to the first point that still joins two wires or reaches a kept
  pin, so a clock leaf keeps its routing and its upper layers.
* ``eco/eco2_route.tcl`` reads that DEF in a scratch session and turns every other net
  into a special net, its wires into special shapes, so the router sees them as fixed
  obstacles and moves none of them. The nets that gained pins are routed on M2 to M5,
  below the clock trunks and the SoC's M7 tracks. ``eco/eco2_splice.py`` copies their
  wires back into the ECO's DEF, which is read back as the ECO's database.
* The flow's final stage, GDS and views follow on ``build/eco2``. The flow's repair stages
  are not run, because they could add cells.

The cone of the flag stands in spare group 31, next to bit 31 of the three counters; the
flag is that group's flop. The first synchronizer stage is group 30's flop, beside the
other core flags' synchronizers on ``clknet_leaf_2_hclk``, and the second is group 26's,
whose ``clk`` stub reaches no higher than M5, on ``clknet_leaf_4_hclk`` next to the read
data register. The flops of groups 35 and 36, nearer to that leaf, hang from M6 and M7
stubs of their ``clk`` leaf, which the ECO would have had to cut.

What changes: the pins of 11 spare cells and of ``u_regs.hrdata[5]``, and the wires of 37
nets: 30 routed again (11 new nets, the 11 nets that the new logic reads, two ``hclk``
leaves, and for each new flop the scan enable net and the scan input that it takes over)
and 7 trimmed (the tie nets of three spare groups and two ``clk`` leaves). What is kept: every cell's master and
place, fill, ports, pin shapes and order, outline, the clock tree's cells, and every wire
on M6 and above. The sign-off command's frozen comparison holds the ECO to that, with the
two synchronizer flops named as the clock tree's exceptions.

Verification of ECO 2:

* the copy's testbench expects ``COUNT_WRAP`` at 0 in all twelve runs, where no counter can
  wrap; a wrap run (``+test=wrap`` under ``eco/eco2_wrap_top.sv``), outside the sign-off
  bench because it deposits counter values into the design's registers, checks each
  counter's wrap, two counters at one edge, ``CLEAR`` and core resets against a wrap at
  every edge of their windows, ``hresetn`` alone, the read select with the flag set, the
  snapshot order and the read timing, on the patched RTL and on the ECO's netlist at both
  grades, and fails on release 2.0's RTL;
* our equivalence check (``make eco2-equiv``) proves the ECO's final netlist equal to
  release 2.0's at every register and output but ``u_regs.hrdata[5]`` and the three
  spare flops, and fails when ``u_regs.hrdata[5]`` is left off its list;
* the sign-off command's equivalence and RTL checks compare the ECO's netlist with the
  patched RTL, in ``signoff/izumo_mdet_eco2.toml`` (941 ps) and
  ``signoff/izumo_mdet_1g25_eco2.toml`` (800 ps).

Release 3.0: power recovery, the SRAM clocks gated
--------------------------------------------------

Release 2.1's power at SS on the workload is 78.69 mW at 800 ps and 67.25 mW at 941 ps
(its release run, signoff-26). By part, the SRAM macros' Liberty power is 27.97 mW of it
at 800 ps (23.93 mW at 941 ps), more than all the flops, the clock tree and the logic
together (24.7 mW), and 26.9 mW (22.9 mW) of that is the macros' clock pins: the kit's
128x64 and 256x32 models charge 1.345 pJ on every clock edge, whatever ``ce_in`` does,
and every macro is clocked in every cycle. The rest is the macros' leakage, about 1 mW
in all, which no gate stops. The fixed macro allowance of the limits, which the IR check
counts, is not touched. This is the first change of the RTL since its freeze for release
2.0 (commit c537330), and its reason is that power by part, first seen in release 2.0's
release run (signoff-23) and the same in release 2.1's; the function is release 2.1's.

The gates
~~~~~~~~~

* Each SRAM wrapper (``mdet_sram_128x64``, ``mdet_sram_256x32``) holds a clock gate of
  its own (``u_clock_gate``, an ``ICGx1``) in front of its macro's clock pin: enabled by
  the macro's chip enable of the same cycle, with the internal scan enable on its test
  input. The chip enables stay as they are, so the macro sees a clock edge exactly in
  the cycles in which it reads or writes, and in every cycle of scan shift. In a capture
  cycle ``scan_en`` is 0, so a macro is clocked there only if its shifted-in chip enable
  is 1, and then reads or writes at the shifted-in address as in release 2.1.
  There are eight gates, one for each macro, even where three Gram macros share one chip
  enable; synthesis keeps each instantiated gate.
* The enables are those of release 2.1: for each Gram set, a row write from the ingest
  into that set or a read of that set by the sequencer (issue turns and the diagonal
  refresh, from registers); for each matched-filter buffer, a word written into it or a
  read request registered for it.
* A macro that is not clocked keeps its contents and its read data, as a macro with
  ``ce_in`` at 0 does; the read registers load only in the cycle after a read, so no
  output can tell the two apart.

Duty inside a long job, from the schedule: the Gram set that serves the solver is
read in about 97% of cycles (a row per issue turn and the diagonal refresh), the loading
set is written in about 4% (eight rows an RB at the input rate), and each matched-filter
buffer is active in about half the cycles (eight writes a beat, eight reads a solve).
That is about four macros' worth of clocking, so about 13.4 mW goes at 800 ps and
11.4 mW at 941 ps (about 65.3 and 55.8 mW left). At idle (core enabled, no traffic) every
macro clock stops, so the 26.9 mW of clock-pin power at 800 ps goes; the leakage stays.
The estimate is checked against the sign-off power at the first placement, which counts
the gated clocks from the workload's activity. The workload's jobs are short, so its two
Gram sets take turns at about half each. Their sum is about that of a long job's two sets
(105.6% against 104.0%, run longjob-1), and so is the eight macros' clocking.

Clock tree
~~~~~~~~~~

Since release 1.1 each SRAM's clock is a ``BUFx16f`` at its pin, fed from the input of
the tree buffer two levels above the nearest ungated leaf driver (section Clock tree), so
that it arrives early (128 to 147 ps at FF against a register mean of 160.9 ps) and the
SRAM inputs need about one hold buffer instead of 1,167.

* A gate balanced by the tree builder as an ordinary sink would put the macro pin behind
  the register mean, release 1.0's case. The gate therefore takes the place of the tap,
  not of the pin buffer: the flow's SRAM clock step finds each macro's gate by query (the
  gate cell whose output net reaches the macro's clock pin), takes the gate off the tree
  before the tree is built, and afterwards feeds it from the input of the tree buffer
  three levels above the nearest ungated leaf driver, one level higher than release 2.1's
  tap. The gate stands at the macro's clock pin and drives the ``BUFx16f`` there, which
  drives the pin; the gate's delay takes the place of one tree buffer's, so the pin's
  arrival stays release 2.1's. The step stops with an error where it finds no gate at a
  macro's pin, or fewer tree levels than it needs above the leaf.
* A lone ``ICGx1`` never drives the macro pin (314 ps of slew at SS against the macro's
  227 ps table and the 60 ps clock-pin limit at TT).
* The gate samples its enable at its own clock input, which arrives one gate and one
  buffer delay before the macro pin. The matched-filter macros' inputs had about 99 ps of
  setup at SS at 800 ps in release 2.1. The enable path to each gate is measured behind
  the tree; where it is short, each macro's enable for the next cycle is registered in a
  flop beside its gate, since the terms are known a cycle ahead.
* The known SRAM read risk stays: the read register takes the data 218 ps after the
  macro's own clock edge, and the pin's arrival does not move.
* Late branches. The tree builder balances a clock gate as one sink, so the registers
  behind a gate with a deep branch arrive late, and the SRAM gates, hung on the tree after
  it is balanced, load the nets above them. Behind the tree the flow therefore feeds the
  head of every branch whose latest register lies more than 20 ps after the mean at SS
  (its gate, or else its leaf buffer) from one tree level higher, in two rounds, each head
  at most once, and removes a tree buffer that is left with no load. This rebalances the
  sign-off port skew in ``shift`` at its cause (the b register file's gated slots).
* Root buffers. Each clock's root buffer stands at its pin, so that the port net has no
  long unbuffered wire, which a timing model can give only as a pin capacitance.

The layout
~~~~~~~~~~

The layout is new, implemented at 800 ps for both grades, at release 2.1's outline, pins
and pin order (``make check-pins`` against the same table), with spare cells as in
release 2.0 and the lanes held together. It is also the place to rebalance the sign-off
port skew in ``shift`` (48.3 ps in release 2.0, late gated branches of the b register
file) to at most 40 ps in both modes, and to keep at least +5.0 ps of hold at FF on the
ingest ports.

Targets of release 3.0, as goals in both configurations where the sign-off command
measures them: power at SS on the workload at most 70.0 mW at 800 ps and 60.0 mW at
941 ps; setup at SS at 800 ps at least +25 ps; hold at FF at least +5.0 ps; at most 2,300
hold buffers; port skew at most 40 ps; the solve rate, IR drop and SLVT share as locked.

Measured
~~~~~~~~

On the first routed layout of the new RTL the sign-off power at SS on the workload is
63.01 mW at 800 ps and 53.94 mW at 941 ps (runs try30b, ``runs/power-1.rst``). The macros'
Liberty power fell from 27.97 to 13.44 mW (23.93 to 11.61 mW), 14.53 mW at 800 ps, a
little more than the estimate. The Gram sets' turns on the workload do not explain the
difference, since a long job clocks the macros about as often (run longjob-1). The
difference was not traced. At idle the macros keep only their leakage, about 1 mW.

The placed timing of the new RTL met 800 ps with ideal clocks (worst slack +4.9 ps at the
flow's placement, against +11.5 ps for release 2.0's netlist), so the RTL is frozen again
for release 3.0 at commit 89e2dc9. The tree's late-branch step (section Clock tree) and
the root buffers at the clock pins are layout changes only.

Release 3.1: the compact derivative at the specification's grade
----------------------------------------------------------------

Release 3.0's one layout is implemented at 800 ps and serves both grades in the
specification's outline, so at 941 ps it carries +168.5 ps of setup slack that an SoC
running the detector at 1.0625 GHz pays for in area in all eight instances. Release 3.1
adds a derivative for such an SoC, ``izumo_mdet_compact``: release 3.0's RTL and function
(frozen at 89e2dc9, unchanged), implemented at 941 ps in an outline at least 12% smaller
and signed off as a configuration of its own. Release 3.0's two configurations and its
layout stay as they are.

Build
~~~~~

The derivative's outline, grade, cell name and floorplan come from its own settings file,
``flow/part_compact.tcl``, which ``make PART=compact`` reads after the shared settings and
which builds in ``build/compact``. With no part named, every shared flow, constraint and
check file keeps release 3.0's values, and release 3.0's final DEF is rebuilt byte for byte
(SHA-256 5d2f3fca...d9b3). The hand-off views carry the part's cell name, renamed as they
are written (LEF macro, GDS top cell, Liberty library and cell, netlist module, SPEF).

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

* Outline by the grid rule (0.216k x 0.27k um) with the largest k under the 15,300 um2
  goal: k = 512, 110.592 x 138.240 um, 15,288 um2, 12.1% under 17,386 um2. The core is
  15,229 um2.
* The first synthesis at 941 ps gave 6,299.6 um2 of standard cells (release 3.0 at 800 ps:
  6,692.7 um2), so the core starts at 60.2% with the macros.
* Pins: release 3.0's sides and order on each edge, spread over the shorter edges. The
  derivative's pin positions and its LEF are its own, so it is not a drop-in for release
  3.0.
* M7: the carrier-aggregation bus does not shrink with the block, so the derivative keeps
  release 3.0's 616 reserved tracks, eight stripes of 77 (35.6% of its width), not a third
  of the new width (568).
* SRAM columns, channel, lanes' columns and matched-filter buffers as in release 3.0. The
  update's guide region stays a square at three times its registers' area and the symbol
  FIFO strip at its 5 um floor: a smaller region and a band across the field both
  congested the global route more (trials compact-t1 to compact-t3,
  ``runs/compact-1.rst``).
* Power grid as release 3.0's on the new outline: M5 and M6 straps at 5.4 um, M7 pairs in
  the free tracks of each stripe period, M8 and M9 at 10 um with the supply pins on M9,
  both rails within 9 um of every edge.
* Spares as in release 2.0, lanes held together, hold buffers reported by kind.

Utilization bar
~~~~~~~~~~~~~~~

The 70% placed bar was set for the specification's outline. The derivative's is 72%, from
its routability: its layout ends at 70.1% after the ECO, with free tracks on every global
route edge and no routing violation, and two points stay for repair in a later ECO.

======================  ===============  ================
stage                   release 3.0      derivative
======================  ===============  ================
synthesis               55.2%            60.2%
placement               61.9%            68.0%
behind the tree         63.8%            70.1%
global route            63.7%            70.0%
routed, after the ECO   63.8%            70.1%
======================  ===============  ================

Targets
~~~~~~~

SIGNOFF PASS with the release bars; die area at most 15,300 um2 and power at SS on the
workload at most 53.9 mW (locked); solve rate at least 33.0 M/s (locked); setup met at every
corner in both modes; hold at FF at least +5.0 ps; at most 2,300 hold buffers; port skew at
most 40 ps in both modes; IR at most 3% per rail; SLVT at most 25% of cells; the timing
models within 1 ps of flat timing. Idle power is recorded as for release 3.0.

Measured
~~~~~~~~

The derivative's layout signs off at 941 ps with +44.4 ps of setup at SS and +8.7 ps of
hold at FF, 52.56 mW at SS on the workload (53.94 mW for release 3.0's layout at 941 ps)
and 27.31 mW at idle, a port skew of 38.4 ps in ``func`` and 38.6 ps in ``shift``, IR drop
of 1.65% and 1.44%, 10.3% SLVT cells and 2,255 hold buffers (runs signoff-30 and idle-31,
``runs/compact-1.rst``). The saving is in the logic, which synthesis builds smaller for the
longer period, and the macros and flops draw as before. The timing models agree with the
flat timing within 0.7 ps.

Release 3.2: test and reliability at hand-off
---------------------------------------------

Release 3.1 signs off two parts, ``izumo_mdet`` and the compact derivative
``izumo_mdet_compact``. Release 3.2 closes three gaps in what the hand-off shows: the
release bench stood at the mutant bar, capture was never simulated, and the synchronizers
had no placement rule and no MTBF figure. The RTL and function stay frozen at 89e2dc9 and
the limits are unchanged. Only release 3.0's layout is laid out again.

The release bench
~~~~~~~~~~~~~~~~~

Section Verification, "Release 3.2: the release bench at the mutant bar", gives the new
checks, the scan episode inside both resets (review S1), each draw's figure and the
reason for each survivor. The default draw gives 27 of 30 against the target of 28.

Capture
~~~~~~~

The capture test (``make capture``, and ``make capture-faults`` with its planted faults)
runs on the final netlist of each layout in the own checks, and so in ``make signoff`` and
``make release``. It loads 32 random patterns through the eight chains at the shift
clock, drops ``scan_en``, gives ``hclk`` and then ``clk`` one capture pulse a shift period
(10 ns) apart, unloads, and compares every chained flop with a second copy of the netlist
whose flops are set directly and which gets the same pulses (reviews S2 and S3). The
integration notes, section Capture, give the order and the flops that a tester must mask;
``runs/capture-1.rst`` gives the method.

Synchronizers
~~~~~~~~~~~~~

Each instance has 15 two-flop synchronizers: the core reset synchronizer, three levels
from ``hclk`` into ``clk`` and eleven from ``clk`` into ``hclk``. The tree stage finds them
by query from the crossing entries of the layout's sign-off configuration
(``scripts/crossing_levels.py`` writes the levels, ``flow/sync_pairs.tcl`` follows each
level to its first stage and that stage's output to the second), places each second
stage, with the gate of its synchronous reset, in the nearest free spot beside its first
stage, holds the pair through legalization, and joins the second stage's clock pin to
the first stage's leaf where the tree builder split them (review S4). The risks report
lists each pair's distance, both clock nets and the cells between the stages, and
``scripts/check_sync.py`` fails a pair more than 3 um apart (centres, x + y), on two
leaves, or with a cell between that synthesis did not put there or more than one.

* The step follows the tree builder, where the requirement placed it before. Made before
  it (trial sync-t1), the register tree came out one level shallower and 46 ps later on
  average at SS, and the symbol stream's ready path to the output gate missed by 28 ps at
  global route. After it, the tree is release 3.0's and the moved pairs join their first
  stage's leaf, which is what the rule asks of the tree.
* Each pair has one cell between its stages: the gate of the second stage's synchronous
  reset (a NOR2, NAND2 or inverter), which synthesis builds from the frozen RTL because no
  scan flop of the kit has a reset pin. The rule as written, no cell between, therefore
  cannot be met without an RTL change. The check allows that one gate and nothing else,
  and the settling slack of each pair is taken through it.
* The derivative's settings leave the step out (review S5). Its risks report holds it to
  the rule and fails: three of its pairs (``u_enable_sync``,
  ``u_snapshot.u_acknowledge_sync``, ``u_job_open_sync``) stand within 3 um but on two
  leaves. A trial of the derivative with the step (compact-s1) put every pair on one leaf
  but read a port skew of 40.8 ps, over the 40 ps goal, so the derivative's layout stays
  release 3.1's.

Two changes to the ECO came with the new layout, because its first routed trial read
+22.0 ps of setup at SS at 800 ps (timing-32a) against the goal of +25 ps, on the symbol
stream's ready paths:

* The ECO repairs setup where the extracted slack is under 30 ps, not only where it
  fails, and reads the constraints again once the wires are loaded, so that the port
  budgets count from the same register as sign-off (trial timing-32c, +24.6 ps).
* The symbol stream's output gate takes its enable from ``sym_ready`` and stood about
  28 ps ahead of the register mean. Where its enable holds less than 35 ps behind the
  tree (it read -22.5 ps), the tree stage clocks it through one ``BUFx4`` (run timing-32d,
  +37.9 ps).

The derivative keeps release 3.1's ECO rules, and its final DEF rebuilds byte for byte.
``runs/sync-1.rst`` records the trials.

Metastability and MTBF
~~~~~~~~~~~~~~~~~~~~~~

The synchronizers' flop, ``SDFHx1_ASAP7_75t_L``, is simulated at SS (0.63 V, 100 C, the
kit's slow transistor models) from the kit's extracted transistor netlist
(``char/sdfh_capture.sp``, ``char/metastability.py``, ``make metastability``). The fit of
the clock-to-output delay against the data-to-clock offset gives tau = 12.41 ps and
T_w = 3.06 ps (``runs/metastability-1.rst``, with what the figures rest on and what was
not modelled). Each synchronizer's MTBF is e^(t_s / tau) / (T_w f_clk f_data), with t_s
its settling slack at SS on the final layout, f_clk its capture clock and f_data its
source clock; for the core reset synchronizer ``rst_n`` is taken to change once a
microsecond. The risks report gives each synchronizer's figure at every grade that the
layout signs off at and fails under 1,000 years for the 15 synchronizers of eight
instances together.

==========================  =====  ========================  ====================  ===============
layout                      grade  least, one synchronizer   one instance, all 15  eight instances
==========================  =====  ========================  ====================  ===============
``izumo_mdet`` (3.2)        800    ``u_enable_sync``, 8.5e8  3.9e8 years           4.9e7 years
                            ps     years (t_s 646.2 ps)
``izumo_mdet`` (3.2)        941    ``u_enable_sync``,        4.0e13 years          5.0e12 years
                            ps     8.6e13 years
``izumo_mdet_compact``      941    ``u_enable_sync``,        3.4e12 years          4.3e11 years
                            ps     3.6e12 years (t_s
                                   747.9 ps)
==========================  =====  ========================  ====================  ===============

The figures come from the risks reports of runs own-32 and own-33. The ``clk`` synchronizers
bind, since their settling time is a ``clk`` period; those on ``hclk`` have 2.5 ns.

Targets
~~~~~~~

SIGNOFF PASS with the release bars for ``izumo_mdet_1g25``, ``izumo_mdet`` and
``izumo_mdet_compact``, every own check of both layouts passing, and the goals of releases
3.0 and 3.1 unchanged; the release bench alone at least 28 of 30 and 20 of 20 at the
default draw and 26 of 30 and 14 of 20 at seeds 2 to 5; the capture test on both final
netlists with each planted fault caught; every synchronizer's stages within 3 um, on one
leaf, with no cell between; MTBF at least 1,000 years for eight instances at each grade.

Measured
~~~~~~~~

Release 3.0's layout laid out again signs off at both grades (record runs signoff-33 and
signoff-34): +37.9 ps of setup at SS at 800 ps (+178.9 ps at 941 ps), +8.2 ps of hold at
FF, 62.83 mW at 800 ps and 53.79 mW at 941 ps on the workload, 32.33 and 27.81 mW at idle
(run idle-32), a sign-off port skew of 24.9 ps in ``func`` and 26.3 ps in ``shift``,
1,794 hold buffers (run hold-2), IR drop of 2.07% and 1.70% at 800 ps, 16.9% SLVT cells,
507 spares, and timing models within 0.7 ps of flat timing (run own-32). The outline, pins
and pin order are release 3.0's. Its final DEF, SHA-256 d547a27e...fe87f, is the new
reference. The 15 synchronizers stand 0.27 to 1.40 um apart, each on one leaf
(``runs/sync-1.rst``). The derivative's layout is release 3.1's, rebuilt byte for byte.

Release 3.3: the derivative's synchronizers on one leaf
-------------------------------------------------------

Release 3.2 signs off three configurations, but its release run reported the derivative's
own checks failed: its layout, kept byte for byte from release 3.1, had three synchronizers
(``u_enable_sync``, ``u_snapshot.u_acknowledge_sync``, ``u_job_open_sync``) whose stages
stood within 3 um but on two clock leaves. Release 3.3 changes the derivative's layout
only. The RTL stays frozen at 89e2dc9, the limits are unchanged, release 3.0's layout
rebuilds byte for byte (d547a27e...fe87f), and the testbench is locked as release 3.2 left
it (``signoff lock`` passes).

* The derivative is laid out again with the leaf join alone. Its 15 pairs already stand
  0.5 to 2.8 um apart, so placement is not touched (``sync_pairs_together`` stays 0); right
  after the tree builder each split pair's second stage moves to its first stage's leaf
  (``sync_pairs_joined``), as in release 3.0's flow, and the chains are then stitched by
  leaf, so that the moved flop's scan neighbours share its leaf (review E1). The layout is
  routed whole, not patched (E2). It is not an ECO on a routed database, so the
  requirements' ECO form does not apply (E3); its new final DEF is the derivative's
  reference, with a record run.
* The derivative's ECO takes release 3.2's correction: the port budgets are read again
  once the wires are extracted, so that the ECO times the ports from the same register as
  sign-off. It repairs setup below 10 ps. The derivative has no setup margin goal at
  941 ps; 10 ps covers the 8 ps by which the ECO's port paths read better than sign-off's
  before the correction (run timing-32b), in case the correction leaves part of it. Its
  layouts stood 40 ps and more above it, so it changed nothing there.
* Each trial is judged by sign-off's own timing of its DEF and kept only with hold at FF of
  at least +5.0 ps in both modes, port skew of at most 40 ps in both modes, setup met at
  every corner and the clock-pin slew within the limits (E4).
* The port skew goal is closed at its cause. The first trial (compact-j1) put every pair on
  one leaf but read 40.29 ps in ``shift``. Its latest port registers, eight leaves of the
  initial guess, the matched-filter ingest and the sequencer, stood 41 ps after the
  register mean at SS, as they had in release 3.1's layout (38.6 ps of skew then). Their
  path runs through a ``BUFx4`` that the tree builder left over six tree buffers, 47 ps at
  SS against 30 to 44 ps for the tree's other stages. In the derivative's tree stage, a
  tree buffer weaker than ``BUFx8`` that drives three or more tree buffers now takes the
  ``BUFx8`` (``branch_buffer``), behind the late branches and before the repairs. Trial
  compact-j3 read 26.4 ps in ``func`` and 27.9 ps in ``shift``. Release 3.0's settings leave
  ``branch_buffer`` empty, so its layout is unchanged. ``runs/compact-2.rst`` gives the
  trials, the paths read and what differs from release 3.2's trial compact-s1.
* The risks report's rule is unchanged: within 3 um, on one leaf, and only the reset gate
  that synthesis builds between the stages. That gate stays a listed deviation (section
  "Release 3.2: test and reliability at hand-off", Synchronizers).
* ``make mtbf`` reads the current risks record, ``runs/risks-7.txt``: release 3.0's layout
  as in release 3.2 and the derivative of release 3.3.
* Release 3.0's power saving had rested on the workload's short jobs. The locked release
  bench's jobs test holds a job of 16 RBs and 168 subcarriers. Counted over that job at
  941 ps on release 3.0's layout (``signoff/izumo_mdet_longjob.toml``, run longjob-2), the
  block draws 56.91 mW at SS, against 56.88 mW over the workload's rate window
  (``signoff/izumo_mdet_rate_window.toml``, run ratewin-1); the macros draw 0.45 mW less
  inside the long job (``runs/longjob-2.rst``).

Targets of release 3.3: ``make release`` from a clean checkout beside the lock gives
SIGNOFF PASS for ``izumo_mdet_1g25``, ``izumo_mdet`` and ``izumo_mdet_compact`` with the
release bars, with every own check of both layouts passing and the make target ending
without failure, release 3.0's final DEF byte for byte and the derivative's as in its
record run. The derivative's goals stand: die area at most 15,300 um2, power at SS on the
workload at most 53.9 mW, setup met at 941 ps, hold at FF at least +5.0 ps, port skew at
most 40 ps in both modes, hold buffers at most 2,300, static IR drop at most 3% per rail,
SLVT cells at most 25%, solve rate at least 33.0 M/s, timing models within 1 ps of flat
timing, spares and pins as in release 3.1, the capture test with its three planted faults,
the synchronizer table passing and MTBF of eight instances at least 1,000 years.

Release 3.4: two RTL mends, both cells laid out again
-----------------------------------------------------

Release 3.4 mends two faults of the RTL that every earlier release has (interface
specification, section History) and lays both cells out again from the mended RTL with
release 3.3's flow and the changes below. The limits are unchanged. The release bench is no
longer locked, and its ``enable`` run gains the cases of the first fault.

* The matched-filter ingest closes only the open buffer (section Buffers, sets and queues).
  The test drops ``ENABLE``, or pulses ``hresetn``, right after the next subcarrier is
  written into the second buffer while the first is still being solved.
* In a core reset the snapshot handshake takes no snapshot and its acknowledge can only fall,
  and the core reset clears neither its request synchronizer nor its acknowledge (section
  Clocks and resets). ``make snapshot-sweep`` pulses ``rst_n`` at the clk edge that takes a
  snapshot, over the hclk phase at both grades, and checks that the snapshot register stays
  still from the fabric side's first sample of the acknowledge to its load.
* The derivative places each synchronizer's second stage beside its first before the tree, as
  release 3.0's layout does: placed as they fell, five of its pairs stood more than 3 um apart.
* Where the symbol stream's output gate is clocked through the extra buffer, a root buffer of
  the gate's own tree that drives a single tree buffer takes over that buffer's loads. On the
  new RTL the output registers otherwise stood up to 46 ps after the register mean.
* A late branch of the clock tree stage never moves onto a net fewer than three buffers below
  the clock port (``late_branch_min_depth``). Moved past a leaf buffer that hangs from the
  tree's first level, the b register file's gates stood 41 to 59 ps before the mean on the
  extracted wires, where the tree stage's estimate had them 20 to 26 ps late.

Targets of release 3.4: both layouts from a clean checkout, every own check of both layouts
passing, and SIGNOFF PASS for ``izumo_mdet_1g25``, ``izumo_mdet`` and ``izumo_mdet_compact``
with every goal of release 3.3 (section Release 3.3). The new final DEFs are the references for
later rebuilds. ``runs/mends-1.rst`` gives the runs, and ``runs/release-3.4.rst`` the release run
signoff-48, which met these targets.
