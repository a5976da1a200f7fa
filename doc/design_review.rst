izumo-mdet design review
========================

The plan was reviewed before any design work by reviewers who had no part in it. They
worked concrete cases through it and reported 35 faults, each with its failing case. The
plan and the limits were fixed before the RTL was written, and the lane count was settled
by a synthesis of the lanes and the update before the sequencer was written (R27).

The specification's text for ECO 1 got the same review before any patch was written, by
a reviewer who saw only the requirements and the changed text and worked the cases
where the changes meet the rest: a long set while the other stream runs ahead, a void
set after a long one, an erroring transfer followed at once by another, ``BUS_ERROR``
against ``CLEAR`` and both resets, and the first cycle after each reset. Its seven
findings are R46 to R52, each fixed in the text before the patches and each with a check
in the patched testbench. R53 was found while the checks were written.

The specification's text for ECO 2 (``COUNT_WRAP``) and the plan's section on the
metal-only ECO got the same review before the ECO script was written, by a reviewer who
saw only the requirements, the plan and the interface specification. It worked the
cases where the flag meets the rest: a wrap at the edges of ``CLEAR`` and of a core
reset, two counters at one edge, a snapshot in flight, ``hresetn`` alone, scan shift and
both grades. Its eight findings are R54 to R61. R62 and R63 were found while the checks
were written.

Release 3.0's change, a clock gate in front of each SRAM macro, was reviewed in the plan
by one reviewer before any design work (P1 to P4). One more reviewer, who saw only the
requirements, the plan and the interface specification, then worked the cases where the
gates meet the rest: reads and writes in one cycle, the diagonal refresh, void sets and
swaps, each reset alone and with a gate closed, scan shift and capture, the four-state
reset run, the enable's timing at 800 ps and hold at the macro inputs. That review ran
while the RTL change was written, and none of its seven findings (R64 to R70) changed the
RTL. None was serious.

The plan's section on the compact derivative of release 3.1 was reviewed by one reviewer
before its layout, at a goal of 15% (k = 503). Its five findings are D1 to D5, and the
goal became 12%.

The plan's section on release 3.2 (test and reliability at hand-off) had five findings in its
review, S1 to S5, four of them serious. None changed the RTL, which stays frozen at 89e2dc9.

The plan's section on release 3.3 (the derivative's synchronizers on one leaf) had four
findings in its review, E1 to E4, all serious. Each concerns the derivative's layout; none
changed the RTL.

The table gives each finding as built. Several findings were made against the four-lane,
two-pass schedule, and the row says where the eight-lane design makes one moot. A run
named ``+test=NAME`` is a testbench run, and sign-off checks are named by their group.
Results are kept in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 35 25

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - A FIFO entry reserved when a subcarrier enters its slot is held for its whole solve,
       so four entries cap the rate far below target. An entry checked only at the slot
       change loses x_7 after ``sym_ready`` was low.
     - serious
     - The entry is reserved in arrival order when the last row issues. Without one the
       slot issues a bubble and retries at its next turn, 8 cycles later. Four entries
       and the output register.
     - ``+test=workload``, ``+test=backpressure``
   * - R2
     - An initial-guess or diagonal read in the free odd cycle overwrites the Gram read
       registers before pass 1 uses them.
     - serious
     - Moot at eight lanes. A row is one pass, read once, and all eight entries reach the
       lanes' transport registers at GT. Diagonal reads take whole issue turns, and the
       read registers load only after a read.
     - ``+test=jobs``, ``+test=workload`` (nRB from 1 to 16)
   * - R3
     - With one x0 staging register the slots lock into waits for x0 and the rate falls
       below target.
     - serious
     - Two staging entries, so the initial guess works a subcarrier ahead.
     - ``+test=workload`` (rate, and at most 256 cycles per 8 symbols)
   * - R4
     - SAT/BYP one cycle before the next row's operand capture leaves the bypass dead,
       and x_i lands in another slot's operand.
     - serious
     - Moot at eight lanes. The loop is exactly eight stages, so SAT/BYP (cycle 10) is
       the GT cycle of the slot's next row and the bypass is taken on every such row.
     - every bit-exact run, and the mutants of the bypass select in the bench sign-off
   * - R5
     - Locking a whole buffer per job, with buffers closed at ``mf_last``, idles the
       solver. Closing only when full never runs the last partial buffer.
     - serious
     - Jobs share buffers. A buffer closes when full, after 64 idle cycles or when the
       enable falls. A Gram set is readable at ``gram_last``.
     - ``+test=workload`` (36-subcarrier jobs), ``+test=jobs``
   * - R6
     - A synchronizer on ``hresetn`` keeps the slave in reset for the first cycle after it
       rises, and a write there is lost.
     - serious
     - ``hresetn`` is the synchronous reset of the ``hclk`` domain, timed as an AHB input.
     - ``+test=fabric_reset``
   * - R7
     - Synchronous resets never reach flops behind closed clock gates, and registered
       ready and valid outputs take a beat in the cycle in which ``rst_n`` falls.
     - serious
     - Gates in front of resettable flops (CTRL, counter holding register) include the
       reset in their enable. Other gates feed flops without reset. Stream ready and
       valid are ANDed with the reset synchronizer output.
     - ``+test=core_reset``, ``+test=reset_x``
   * - R8
     - A one-cycle error pulse on ``clk`` is missed by the ``hclk`` synchronizer in most
       runs.
     - serious
     - Errors are sticky levels in the core and cross as levels.
     - ``+test=malformed``, ``+test=random``
   * - R9
     - End-of-pipeline decisions taken from the slot's current state write x_7 over the
       next x0_7 and mark the wrong ``sym_last``.
     - serious
     - Every stage carries the tags of its own issue. x_7 goes to the FIFO alone.
     - ``+test=jobs``, ``+test=nrb1``
   * - R10
     - Diagonals reloaded only on an RB change keep the previous set's values across
       back-to-back jobs with nRB = 1.
     - serious
     - Reload at every job start and every RB change. The first job after reset is a job
       start.
     - ``+test=nrb1``
   * - R11
     - A rate timed from first input to last output misreads a target with 0.6% margin.
     - minor
     - Rate over symbols 64 to 416 of the workload, in a window that spans RB changes,
       buffer swaps and job changes. At eight lanes the margin is about 1.9 times.
     - ``+test=workload``
   * - R12
     - ``gram_last`` before row 8 leaves nRB = 0.
     - minor
     - The set is discarded with ``SET_EMPTY``, and the next job uses the next valid set.
     - ``+test=malformed``
   * - R13
     - ``sym_last`` from unreset FIFO entries is unknown after reset.
     - minor
     - ``sym_last`` is a reset flop, and every control output is known after reset.
     - ``+test=reset_x``
   * - R14
     - At LANES = 8 both stores are read every cycle and the initial guess gets no read
       cycles.
     - minor
     - Settled by the LANES decision. The b register file serves the relaxation, so the
       initial guess alone reads the matched-filter store, and the diagonal refresh takes
       issue turns. The RTL elaborates LANES = 8 only.
     - lane-count run record, ``+test=workload``
   * - R15
     - The kit's 256x32 model ORs writes into the old word, and the 128x64 macro has no
       model.
     - minor
     - Behavioural models of our own for both macros.
     - every run past the first buffer refill
   * - R16
     - A source at exactly the average rate cannot fill a buffer in its free window.
     - minor
     - The burst condition is stated in the interface specification, section Buffers and
       rates. The workload drives the stream at the full rate.
     - ``+test=workload``
   * - R17
     - The limits' pattern ``h*`` also caught ``hclk`` and ``hresetn``.
     - minor
     - AHB ports are listed by name.
     - sign-off early run, sdc
   * - R18
     - The four-lane stage table was deeper than the SS delays need.
     - minor
     - Moot at eight lanes. The loop is exactly eight stages, and the two spare cycles
       split the multiply and the scaling.
     - placement record in the runs (place-1 to place-4)
   * - R19
     - Area arithmetic gave 6,100 um2 for 50,000 cells at 0.12 um2.
     - minor
     - The outline follows from the first synthesis at 52% utilization (the plan, section
       Floorplan).
     - run record of the lane count (whole-RTL synthesis)
   * - R20
     - A core reset alone in mid-job drops the loaded set while the sources carry on, and
       every later job is misframed.
     - serious
     - After a core reset the core stays disarmed, with both streams not ready, until
       ``ENABLE`` is written 0 and then 1. ``RESET_SEEN`` records the reset.
     - ``+test=core_reset``
   * - R21
     - 20 subcarriers followed by silence, or an enable cleared in mid-buffer, leave
       subcarriers in an open buffer for ever.
     - serious
     - The buffer also closes after 64 idle cycles and when the enable falls, and only an
       open buffer closes. ``IDLE`` shows the drain.
     - ``+test=jobs``, ``+test=enable``
   * - R22
     - A counter read that waits on the handshake stalls AHB during a core reset, and a
       snapshot reloaded during a short reset tears a read.
     - serious
     - Reads never wait and return the last completed snapshot. The holding register
       loads only on a requested snapshot. A fabric reset drops the request. A core reset
       never clears the acknowledge and takes no snapshot, so a snapshot stays still from
       its acknowledge until the fabric side has loaded it.
     - ``+test=core_reset``, ``+test=fabric_reset``, ``+test=ahb``, ``make snapshot-sweep``
   * - R23
     - Random traffic never meets an exact tie, and saturation before rounding wraps
       2047.75 to -2048.
     - serious
     - Saturation is judged and counted on the rounded value.
     - ``+test=arith``, whose case generator stops if a tie or edge is missed
   * - R24
     - In func each scan output was a timed port path, and the tree of ``scan_en`` was
       timed in no mode.
     - minor
     - ``scan_out`` is gated by ``scan_en`` and ``test_mode``, so it is constant in func.
       ``scan_en`` is left free in the flow's constraints. Both resets are held while
       ``test_mode`` changes.
     - sign-off timing in both modes, chains in the floorplan check, the scan shift
       simulation of the final netlist
   * - R25
     - Register outcomes where requests meet were open.
     - minor
     - Given in the interface specification, section Where requests meet.
     - ``+test=ahb``
   * - R26
     - A wide subcarrier counter wraps at a power of two, not at 12, and the kit's SRAM
       model drives unknown data on cycles without a read.
     - minor
     - Wrapping counters per RB (0 to 11) and per set (0 to nRB-1). Read registers load
       only after a read.
     - ``+test=workload``, ``+test=jobs``, gate-level runs of the bench sign-off
   * - R27
     - The cell estimate puts the block at 31,000 to 35,000 cells at four lanes, so the
       choice of LANES would come after the sequencer was written, and the plan held that
       an 8-cycle loop could not fit.
     - serious
     - Lanes and update were synthesized alone first (18,517 cells at four lanes, 25,759
       at eight), and LANES = 8 was chosen. The plan gives the eight-lane schedule.
     - lane-count run record, ``+test=workload``
   * - R28
     - The AHB budgets add up to a whole period and the symbol budgets nearly so, so an
       input-to-output path fails.
     - minor
     - Every output comes from a flop, through at most the core reset gate of a stream
       handshake.
     - sign-off timing
   * - R29
     - In shift the catch-all load entry bound ``sym_*`` to 10 fF.
     - minor
     - Loads are given for both modes ahead of the catch-all.
     - sign-off sdc in shift
   * - R30
     - The limits put IR at the typical corner.
     - minor
     - The IR corner is SS, 18.9 mV per rail.
     - sign-off ir
   * - R31
     - 118 x 147 um is a ratio of 1.2458 and off the row and site grid.
     - minor
     - The outline is 0.216k by 0.27k um.
     - floorplan check in CI
   * - R32
     - The SRAM inputs need about 50 ps of hold, so about 500 hold buffers.
     - minor
     - Budgeted in the channel (estimate, typical-only SRAM model).
     - FF hold in sign-off timing
   * - R33
     - The stock 10 um halo does not fit the channel, the east side is too narrow for the
       logic side by side, M6 straps miss the SRAM supply pins, and one grid dropped the
       VSS stacks.
     - minor
     - Halos of 2 um. The logic is left to the placer east of the columns. Only M5 straps
       reach the SRAM pins. The flow checks both rails.
     - floorplan check in CI, sign-off grid and ir
   * - R34
     - The IR analysis counts each macro's power twice, 46 mW against 22 mW.
     - minor
     - None. The count is pessimistic, and the plan says so.
     - sign-off ir
   * - R35
     - At 1 ps resolution the 941 ps clock has unequal half periods.
     - minor
     - The testbench runs at 1 fs, and the rate is taken from simulation time.
     - ``+test=workload``

Second review
-------------

A second reading of the plan against the requirements, after the first full pass, gave
four more cases. All four held for the plan as it stood. R36 and R37 were faults of the
design and R38 and R39 gaps of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 35 25

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R36
     - A set with ``gram_last`` before row 8 was dropped, but its job's subcarriers still
       came, so every later job was solved with the next job's set and the last job
       never left. The reference model followed the same rule.
     - serious
     - The set is kept in the job order as a void set of one RB whose rows read as zeros,
       so its job gives zero symbols and later jobs keep their own sets. Specification,
       model and RTL changed.
     - ``+test=malformed`` (void sets first after power-up, of one row and after full sets), ``+test=random``
   * - R37
     - ``rst_n`` gated the three stream handshakes directly, so a reset asserted between
       clock edges changed ``gram_ready``, ``mf_ready`` and ``sym_valid`` inside the
       setup window of neighbours that are not reset with the core. No timing check can
       see an edge unrelated to ``clk``.
     - serious
     - Both edges of ``rst_n`` go through the synchronizer. Its second stage resets the
       handshake registers, one edge before the register that resets the rest of the
       core. The design has no asynchronous reset left, and the minimum pulse is stated.
     - ``+test=core_reset`` (six resets at offsets between edges, and pulses of two edges), sign-off crossings
   * - R38
     - Whether an enable already high when the core leaves reset arms it was open. Either
       answer breaks one case: a core reset in mid-job re-arms on the middle of a set, or
       a power-up with the enable written before ``rst_n`` rises never arms.
     - moderate
     - The design already reset the edge history to 1, so neither case re-arms by
       itself. The specification now says that software writes ``ENABLE`` 0 and then 1
       once ``CORE_RESET`` reads 0, at power-up too.
     - ``+test=enable`` (enable written during the power-up reset, and held through a mid-job reset)
   * - R39
     - After a disable or a fabric reset in mid-job the specification did not say whether
       the next beats resume the open job or start a new one. A new job would take the
       old job's place and set, with no error.
     - moderate
     - The design resumes. The specification now says that the sources must continue an
       open set and job, that only a core reset abandons them, and ``STATUS`` gains
       ``SET_OPEN`` and ``JOB_OPEN`` so that software can tell after a fabric reset.
     - ``+test=fabric_reset`` (a fabric reset and a disable in a 192-subcarrier job, continued bit-exact)

Reading of release 1.0
----------------------

A reading of the release 1.0 build (commit 7edd195, run signoff-10) found area and power
that a production block would not carry, and one claim of the records that the
repository did not show. The RTL stayed frozen at 1d72866 and the outline unchanged; each
finding was worked in the layout of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 35 25

   * - #
     - finding
     - severity
     - fix, or reason for none
     - test or run
   * - R40
     - The chains were stitched in placement order before the tree existed, so neighbours
       often hung on different leaves: 6,248 of 9,172 hold buffers served only scan inputs.
     - moderate
     - The chains are stitched again by clock leaf once the tree is built, with the plan's
       rules kept. 391 hold buffers serve only scan inputs.
     - scan shift simulation and hand-off scan description on the final netlist,
       floorplan check (chains); ``make hold-report``, run signoff-11
   * - R41
     - A flat 12 ps hold margin, chosen for the SRAM inputs, padded every end.
     - moderate
     - The flow's hold slack was measured against sign-off's by class of end (p99 4.7, 4.5
       and 7.2 ps at FF), and the margins are 5, 5 and 8 ps. The bar stays the limits'
       8 ps uncertainty.
     - run hold-1; sign-off hold at SS, TT and FF, run signoff-11
   * - R42
     - The SRAMs were clocked about 16 to 30 ps after the register mean at FF, and their
       inputs took 1,167 hold buffers, most in the channel.
     - moderate
     - Each SRAM's clock buffer is fed two tree levels above the leaves and stands at the
       pin. The SRAMs now lead the register mean, and one hold buffer is left on their
       inputs; the Gram inputs keep over 270 ps of setup.
     - ``make risks`` (SRAM clocks), ``make hold-report``; sign-off slack, run signoff-11
   * - R43
     - Lanes 0 to 4 were split across the update, with registers up to 100 um apart.
     - moderate
     - Each lane's registers and logic (by query) are gathered into a column against the
       update after the first global placement. Guide regions failed with the router's
       closed regions. Lanes 0 and 1 still have their banks apart (117 and 73 um between
       register group centres).
     - ``make risks`` (lanes), runs lanes-1 and signoff-11
   * - R44
     - Cell rails, wells and the M9 straps reached up to 63 nm past the north and south
       edges, and the integration notes asked the top for a halo.
     - minor
     - The rows stop one row inside those edges. Every GDS and LEF shape lies inside the
       outline, and the halo request is gone.
     - ``scripts/check_outline.py`` and the abstract check in ``make handoff``
   * - R45
     - The records named a tag for release 1.0 that the landed repository does not hold.
     - minor
     - Releases are named by commit and release run, in the README and in the run record.
     - none (records)
   * - R46
     - While ``CLEAR`` stays 1, an erroring transfer sets ``BUS_ERROR`` at one edge and
       ``CLEAR`` clears it at the next, so no read can return it; the draft said such a
       read returns 1 and that the error wins, without a condition.
     - moderate
     - The specification states that the error wins at its edge and stays only if ``CLEAR``
       is 0 ahead of the next edge, and that no read returns it while ``CLEAR`` stays 1.
     - ``+test=ahb`` (errors while ``CLEAR`` is 1, and the bus monitor on every ``ERROR``
       read)
   * - R47
     - A set whose 129th row comes long after its 128th cannot be told from a full set at
       row 128; if its job were solved from row 128, its first symbols would not be zeros.
     - moderate
     - No subcarrier of a job is solved before its set's ``gram_last`` is accepted, as for
       every set; the specification now says so beside the long-set rule.
     - ``+test=malformed`` (long set held after row 128 while the matched-filter stream is
       two buffers ahead)
   * - R48
     - The draft did not say at which row ``SET_LONG`` is raised, so the rule that an event
       wins over ``CLEAR`` could not be applied.
     - minor
     - ``SET_LONG`` is raised when the set's ``gram_last`` is accepted.
     - ``+test=malformed`` (``CLEAR`` held over rows 129 to the one before ``gram_last``)
   * - R49
     - "One edge after the write's data phase" could mean the edge that ends the data
       phase, and the draft said only that a read there "can still" return 1.
     - minor
     - A ``CTRL`` write taken at edge n changes ``CLEAR`` at n+1 and ``BUS_ERROR`` at n+2;
       reads taken at n+1 and n+2 return the old value.
     - ``+test=ahb`` (reads of ``ERROR`` at n+1, n+2 and n+3 return 1, 1 and 0)
   * - R50
     - A write to ``ERROR`` was said to have no effect, though it sets ``BUS_ERROR``.
     - minor
     - It has no effect other than setting ``BUS_ERROR``.
     - ``+test=ahb`` (a write to each read-only register)
   * - R51
     - The changed text did not limit the new error to taken transfers; an IDLE with
       ``hwrite`` 1 and ``haddr`` 0x004, or a cycle with ``hsel`` or ``hready`` at 0, could
       be read as an erroring write.
     - minor
     - Only taken transfers are checked; IDLE, BUSY and unselected cycles get no response
       of their own and never set ``BUS_ERROR``, and every cycle without a data phase has
       ``hreadyout`` 1 and ``hresp`` 0.
     - ``+test=ahb`` (IDLE, BUSY, ``hsel`` 0 and ``hready`` 0 with a read-only write
       address), seen failing on an RTL mutant that ignores ``htrans``
   * - R52
     - A lost ``gram_last`` joins two sets into one; if it is longer than 128 rows, its job
       gives zeros and every later job is paired with the set after its own, with no flag
       but ``SET_LONG``.
     - minor
     - No fix in the block, which cannot see a lost ``gram_last``. The specification and
       the integration notes tell software to restart both streams after a core reset when
       it cannot rule this out.
     - ``+test=malformed`` (two 100-row sets joined, then two normal sets)
   * - R53
     - Found while the checks were written: the text did not say whether a malformed set
       whose ``gram_last`` is transferred at edges 1 to 3 of a core reset leaves its flag
       set once the core is out of reset.
     - minor
     - The Resets table states that the core reset clears ``SET_EMPTY``, ``SET_PARTIAL``
       and ``SET_LONG``, and that such a set leaves none of them set.
     - ``+test=core_reset`` (long sets cut at reset edges 1, 2 and 3), which catches the
       mutant that drops the reset of the ``SET_LONG`` event register
   * - R54
     - A wrap at edge 4 of a core reset one ``clk`` edge long: the plan gated the wrap event
       with ``CLEAR`` alone, and a flag whose events win over the clear would be set by it
       and stay set after the reset.
     - serious
     - The flag's next state is (flag OR events) AND NOT (``CLEAR`` OR core reset), so both
       clears win. The RTL patch's reset branch and the layout's OR of ``CLEAR`` and the
       core reset both give that.
     - wrap run (a symbol at reset edge 2 with ``SOLVES`` at all ones, all three counters
       at all ones ahead of edge 4: ``ERROR`` reads ``RESET_SEEN`` alone afterwards)
   * - R55
     - "While ``COUNT_WRAP`` reads 0, no counter has wrapped" was false for a read in the
       first two ``hclk`` cycles after ``hresetn``, a read while the flag is still in its
       synchronizer, and a read of ``ERROR`` ahead of the second ``SNAP``. A core reset
       between two snapshots showed nowhere if ``RESET_SEEN`` was never cleared.
     - serious
     - The specification gives the order: ``ERROR`` is read once ``SNAP_BUSY`` has read 0
       for the second snapshot, and ``COUNT_WRAP`` and ``RESET_SEEN`` both at 0 then mean
       no wrap and no core reset between the two samples.
     - wrap run (``hresetn`` with the flag set: edges 1 and 2 read 0, edges 3 on the
       core's value; wraps deposited just before, at and after the snapshot's sample)
   * - R56
     - A wrap at edges 1 to 3 of a core reset, or in the cycle before ``CLEAR`` reaches the
       core, sets the flag for less than an ``hclk`` cycle, so a read may or may not see
       it, and differently at the two grades.
     - minor
     - The specification says such a pulse may or may not be read, and from when reads
       return 0 (3 ``hclk`` plus 3 ``clk`` cycles after edge 4, 4 ``hclk`` plus 6 ``clk``
       cycles after the edge that takes the ``CLEAR`` write).
     - wrap run (wraps at reset edges 1 to 4 and ``CLEAR`` reaching the core 0 to 3
       cycles after a wrap, either value accepted in the window and 0 required after it)
   * - R57
     - No run reaches a wrap (2^32 events), and the plan named no bench change,
       equivalence run or sign-off configuration for the ECO.
     - minor
     - The wrap run deposits counter values through a wrapper top, outside the sign-off
       bench, which may not reach into the design. The plan lists it with the equivalence
       check against release 2.0 and a sign-off configuration for each grade.
     - at release 2.1 ``make eco2-wrap`` and ``make eco2-wrap-netlist`` at both grades, seen
       failing on release 2.0's RTL, ``make eco2-equiv`` and sign-off of both ECO
       configurations; from release 3.0 on ``make wrap`` and ``make wrap-netlist``, seen
       failing on the fault ``wrap_not_read``
   * - R58
     - The spare flops keep their names, while the RTL names the flag
       ``u_regs.error_flags[4]``; name-matched equivalence, constraints and frozen
       exceptions would miss the three registers, and more than one clock leaf changes.
     - minor
     - The spare map is the name map. The sign-off equivalence pairs the registers by
       behaviour, the crossing entry names the flag's spare, the frozen table names the two
       flops that change leaves, and our equivalence check takes those two out of release
       2.0's netlist.
     - at release 2.1: sign-off equiv, crossings and frozen of both ECO configurations;
       ``make eco2-equiv``, which failed when ``u_regs.hrdata[5]`` was left off its list
   * - R59
     - Bit 5 built from the address alone would drive ``hrdata[5]`` on an erroring read or
       a transfer that is not taken at 0x008.
     - minor
     - Bit 5 takes the flag under the select that bits 0 to 4 use: the layout's net that
       holds the read data at 0 outside an OKAY read, with the decode of word 2.
     - sign-off equiv and rtl of both ECO configurations (netlist equal to the patched
       RTL); wrap run (erroring and untaken reads at 0x008 with the flag at 1)
   * - R60
     - Wording: the ``CLEAR`` bullet said that a new event still sets its flag, against
       the table for ``COUNT_WRAP``; the plan's crossing table counted four core flags.
     - minor
     - Both texts fixed.
     - none needed
   * - R61
     - A chain insertion ahead of a flop that is the first of its leaf would make a shift
       path across leaves, which no hold buffer can mend in metal.
     - minor
     - A new flop goes ahead of a flop whose scan input comes from a flop on the same leaf,
       and takes that leaf, as in ECO 1.
     - ``make scan-shift`` on the ECO's netlist (chain 2 one flop longer, chain 7 two);
       shift-mode hold at FF in sign-off
   * - R62
     - Found while the checks were written: release 2.0's bench failed any ``sym_valid`` at
       edge 3 of a core reset, although the specification lets a symbol be transferred up
       to edge 3. No release 2.0 run puts a symbol there; the wrap run does.
     - minor
     - The patched bench accepts ``sym_valid`` at edge 3 and counts the symbol. Release
       2.0's bench, which is locked, keeps its stricter check.
     - the twelve runs and the wrap run on the patched copy
   * - R63
     - Found while the checks were written: the specification did not say at which edge a
       counter steps, which the read timing of ``COUNT_WRAP`` counts from.
     - minor
     - The flag is set at the edge at which the counter steps to 0, and ``SOLVES`` steps
       one ``clk`` cycle after the edge that takes its symbol.
     - wrap run (first read of 1 between 3 ``hclk`` plus 4 ``clk`` cycles of the symbol)
   * - P1
     - A gate behind the wrapper is an ``ICGx1`` that drives the 25 fF macro pin alone:
       314 ps of slew at SS against the macro's 227 ps table and the 60 ps clock-pin limit
       at TT. The flow's SRAM clock step, which looked for an ungated leaf on the pin's net,
       stops.
     - serious
     - The gate takes the place of the SRAM tree tap, and the ``BUFx16f`` at the pin stays
       behind it. The flow finds each macro's gate by query and stops where it finds none.
     - sign-off electrical and slack; ``make risks`` (gate and pin arrival of each macro)
   * - P2
     - A gate balanced as an ordinary sink puts the macro pin about 28 ps after the
       register mean at FF, release 1.0's case (1,167 hold buffers on SRAM inputs).
     - serious
     - The gate's clock input hangs one tree level above release 2.1's tap, so the pin's
       arrival stays release 2.1's.
     - ``make hold-report`` (hold buffers on SRAM inputs, SRAM pin arrival at FF); hold at
       FF in sign-off
   * - P3
     - The gate samples its enable at its own clock, earlier than the macro pin, and the
       matched-filter inputs had about 99 ps of setup at SS at 800 ps.
     - minor
     - The enable path is measured behind the tree. Every gate's enable kept +135 ps or
       more of setup at SS there, so no enable is registered ahead of its gate.
     - ``make risks-cts`` and ``make risks`` (enable setup of each gate); setup in sign-off
   * - P4
     - The plan counted the whole 28 mW of the macros' Liberty power as idle waste, which
       includes about 1 mW of leakage that no gate stops.
     - minor
     - The plan gives 26.9 mW of clock-pin power at 800 ps.
     - the idle power run of each grade (``signoff/izumo_mdet_1g25_idle.toml``)
   * - R64
     - The plan said that a macro is clocked in every cycle of scan shift and capture. In a
       capture cycle ``scan_en`` is 0, so the gate's test input is low and a macro is clocked
       only if its shifted-in chip enable is 1.
     - minor
     - The plan says so. The gate's test input stays the internal scan enable.
     - the capture test on both final netlists (``make capture``, ``runs/capture-1.rst``)
       with its planted gate fault, which shows only at the macro
   * - R65
     - No run sees a gate fault: a test input stuck at 0 on an SRAM gate (no chain flop
       sits behind it) or a gate enable stuck at 1, which only clocks a macro with
       ``ce_in`` at 0 and costs about 3.4 mW.
     - minor
     - Checks bound into the gate cell and the SRAM models: outside scan each macro is
       clocked in exactly the cycles of its chip enable, every gate passes every pulse
       while scan is enabled, and no ``clk`` gate opens from the fifth edge of a core reset.
     - the extra benches (mutant check with them, default draw: 29 of 30)
   * - R66
     - The pin's arrival after the move is claimed, not budgeted: the higher tap adds load
       after balancing, the shared clock path ends one level higher, and the plan gives no
       rule where the tree is shallower.
     - minor
     - Arrival measured at each macro behind the tree and on the final layout, and loads
       that made a branch late are answered by the late-branch step (section Release 3.0).
       The step stops where the tree lacks the levels.
     - ``make risks`` (SRAM clocks at SS), ``make hold-report`` (at FF), ``make check-skew``
   * - R67
     - The fallback of a registered enable was undefined: the write terms come from the
       ports a cycle ahead, and a gate enable from another source than ``ce_in`` could lose
       an access.
     - minor
     - Not needed: every gate's enable keeps +135 ps or more of setup at SS behind the
       tree, so the gate's enable is the chip enable itself and no second source exists.
     - ``make risks-cts``; the macro check of R65
   * - R68
     - The plan gives no spacing between a set's or buffer's last write and its first read,
       so a read and a write could meet on one single-port macro. The gates do not cause
       this.
     - minor
     - A check on RTL runs that no macro gets a read and a write request in one cycle.
     - the extra bench's release runs (RTL only; not in mutant runs)
   * - R69
     - The power check could miss the gating: the net from each pin buffer to its macro is
       made by the flow and has no RTL activity.
     - minor
     - The sign-off power check simulates the final netlist itself, so every pin's activity
       is its own. The saving is measured on the routed layout by macro.
     - sign-off power on the workload and the idle run (``runs/power-1.rst``)
   * - R70
     - The sections Clock tree, Clock gating and Verification contradicted release 3.0
       (119 gates as tree sinks, no SRAM gate, a survivor covered by the scan shift run).
     - minor
     - The plan's sections say 127 gates, with the eight SRAM gates off the tree.
     - the plan
   * - D1
     - At 15% under the specification's outline (k = 503, core 14,697 um2) release 3.0's
       placed 11,052 um2 would be 75.2%, and release 1.1's routed 10,705 um2 at 941 ps
       72.8%, both over the 70% placed bar. The 6,255 um2 start figure had been
       synthesized without the 80 ps placement margin.
     - serious
     - The goal is 12% (k = 512, core 15,229 um2). The cell area at 941 ps was measured at
       the first synthesis (6,299.6 um2, 60.2% of the core with the macros), and a
       placement trial at k = 512 came before the rest of the layout. The derivative's
       placed bar is 72%, from the trial's routed 70.1% with free tracks on every global
       route edge.
     - trials compact-t1 to compact-t3 (``runs/compact-1.rst``); the floorplan check with
       the derivative's bar
   * - D2
     - The update's guide square (49.2 um, closed to other cells) and the symbol FIFO strip
       keep their size in a narrower field, so the cells outside the regions fill more of
       the rows left to them, as in run lanes-1's failed attempt.
     - serious
     - Sized from their register area and the field and judged at global route: a smaller
       update region (compact-t2) and a band across the field (compact-t3) congested the
       global route more than the square at three times its registers' area (compact-t1),
       which is kept. The strip stays at its 5 um floor.
     - global route congestion map and worst paths of each trial; ``make risks`` lanes
       table
   * - D3
     - A separate build folder moves only outputs. The outline, the grade and the
       constraint files that the flow sources are shared, so building the derivative would
       edit inputs of release 3.0's stages and change release 3.0's DEF.
     - serious
     - The derivative's outline, grade, cell name and floorplan come from its own settings
       file (``flow/part_compact.tcl``), selected by ``make PART=compact``, with its own
       build folder. Shared files keep release 3.0's values by default.
     - release 3.0's final DEF rebuilt after the change (SHA-256 5d2f3fca...d9b3, as in
       signoff-29) and in the release run
   * - D4
     - The derivative's views would carry the cell name ``izumo_mdet`` beside release
       3.0's cell of the same name and another size, so a library or GDS merge holding
       both takes whichever comes first.
     - minor
     - The hand-off views of a part are named after its cell, ``izumo_mdet_compact``, when
       they are written (LEF macro, GDS top cell, Liberty cell, netlist module, SPEF).
     - ``make handoff-readback PART=compact`` on the renamed views
   * - D5
     - A third of the new width is 568 M7 tracks against release 3.0's 616, so the
       carrier-aggregation bus, which does not shrink with the block, would lose 48 tracks.
     - minor
     - The derivative keeps 616 reserved tracks, eight stripes of 77 (35.6% of its width).
     - the floorplan check (reserved tracks counted by their centre lines)
   * - S1
     - A release run that raises ``scan_en`` to catch the clock gate's test-enable survivor
       also runs on the synthesized and final netlists, where the chains are stitched:
       every flop shifts, the reset synchronizer too, ``scan_out`` carries chain data, and
       the control flops reset only about four edges after scan ends, so a check of a quiet
       window after a core reset fires on a good netlist.
     - serious
     - Every release run raises ``test_mode`` and ``scan_en`` for 24 ``clk`` cycles inside
       both power-up resets, with no job open, and ends 8 ``clk`` and 4 ``hclk`` edges before
       either reset is released. ``scan_out`` is not judged during the episode, the checks
       with a quiet window after a core reset count their edges again from the end of scan,
       and the bench fails if the core reset has not acted again by the release.
     - the sign-off command's gate-level runs on the synthesized netlist and on both final
       netlists (runs ``gatesim-bench-1`` and ``gatesim-bench-2``, 24 of 24 items each), and
       the release run
   * - S2
     - With one capture pulse on both clocks, the ``hclk`` leaves (about 74 to 79 ps at FF)
       come before the ``clk`` leaves (141 to 192 ps), so a ``clk`` register that samples an
       ``hclk`` register takes the new value in silicon where a zero-delay expectation takes
       the old one. The crossings' false paths hide it from timing.
     - serious
     - One capture pulse per clock, ``hclk`` first and ``clk`` a shift period (10 ns) later,
       and an expectation that follows that order. The integration notes give the order and
       the 110 flops that capture from the other clock.
     - capture test on both final netlists, and its copy with the opposite order
   * - S3
     - During a 1,370-cycle load the SRAM gates pass every shift pulse, so the macros read
       and write at addresses that the shifting flops set, and a read register captures data
       that no outside expectation knows. The spare flops join no chain.
     - serious
     - The expectation is a second copy of the netlist loaded directly, whose macros take
       the device's contents and read data before the capture. An unknown fails only where
       the expectation is known, the 39 spare flops (32 in the derivative) are left out by
       name, and the test reports 9,749 flops compared in each of its 32 patterns.
     - capture test with its three planted faults (a flop's capture input cut, one chain's
       scan enables held high, an SRAM gate that does not open), each caught on both final
       netlists
   * - S4
     - A placement ECO that moves ``u_enable_sync.second_stage`` 46.3 um onto its first
       stage keeps its clock pin on the old leaf (leaves 141 to 192 ps apart at FF), so a
       3 um path has only clock-to-output delay against the skew, and a hold buffer between
       the stages would eat settling time.
     - serious
     - The tree stage places each second stage, with the gate between the stages, beside
       its first stage and joins it to the first stage's leaf before the tree's late
       branches, the restitching by leaf and every repair. The move follows the tree
       builder, because made before it the register tree came out 46 ps later on average
       and the symbol stream's ready path missed by 28 ps at global route. The risks report
       fails a pair more than 3 um apart, on two leaves, or with a cell that synthesis did
       not put between the stages. The one gate of the stage's synchronous reset (an
       inverter at the core reset's flops, which have only an inverted output) stays, since
       the RTL is frozen.
     - risks report's synchronizer placement table on both layouts (``make risks``), and
       ``make check-sync-test`` on six bad tables
   * - S5
     - The derivative's 15 pairs are already 0.5 to 2.8 um apart, so laying it out again
       throws away its signed-off database and its byte-for-byte guard, with 1.34 mW of
       power margin, 45 hold buffers and 1.6 ps of port skew to lose.
     - minor
     - Only release 3.0's layout is laid out again. The derivative's settings leave the step
       out and its final DEF rebuilds byte for byte. The risks report holds it to the rule,
       and it fails there: three of its pairs (``u_enable_sync``, ``u_acknowledge_sync``,
       ``u_job_open_sync``) sit on two leaves. This stays a listed miss of the release.
     - derivative's DEF SHA-256 in the release run; risks report; trial compact-s1 with the
       step
   * - E1
     - Joining ``u_snapshot.u_acknowledge_sync.second_stage`` to its first stage's leaf on a
       layout whose chains are already stitched leaves its chain neighbours on the old
       leaf, so a path from one flop's output to the next one's scan input crosses two
       leaves, where the derivative's worst hold at FF already stood (+8.7 ps).
     - serious
     - The join runs in the derivative's tree stage right after the tree builder and before
       the chains are stitched by leaf, as in release 3.0's layout, so the moved flop's
       scan neighbours are chosen on its new leaf.
     - sign-off hold at FF in both modes; scan shift run and capture test in the own checks
       (``runs/compact-2.rst``)
   * - E2
     - Routing a ``clk`` leaf and two ``hclk`` leaves again on the routed layout shifts every
       sink of those leaves and lets the router move other nets, with 1.4 ps of port skew
       margin in ``shift`` and 3.7 ps of hold margin.
     - serious
     - The derivative is laid out again whole with the join, from synthesis to GDS, and
       judged on its own figures; nothing is patched on the routed database.
     - sign-off port skew in both modes and hold at FF on each trial's DEF
   * - E3
     - As an ECO on the routed database, the requirements' ECO form (own configuration, a
       ``[frozen]`` table and its targets) would apply, and the plan gave none.
     - serious
     - Not an ECO: the derivative's flow gains the join (placement untouched) and its new
       final DEF becomes its reference, with a record run.
     - the derivative's record run and its DEF's SHA-256 in the release run
   * - E4
     - "Abandon the change on a leaf over its fanout or a new hold miss" names no limit, so
       a layout at +3 ps of hold or 40.2 ps of port skew could be kept and fail the
       release.
     - serious
     - A trial is kept only if sign-off's timing of its DEF gives hold at FF of at least
       +5.0 ps in both modes, port skew of at most 40 ps in both modes, setup met at every
       corner and the joined leaves' clock-pin slew within the limits. The first trial
       (compact-j1) failed the port skew bar in ``shift`` by 0.3 ps and was not kept.
     - ``signoff run signoff/izumo_mdet_compact.toml --only slack,clocks,electrical`` on
       each trial's DEF before the record run

Not adopted
-----------

Two findings of the first review were judged not to be faults and changed nothing.
LANES = 8 was adopted (R27), and N1 is the finding against it that was not adopted.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 35 25

   * - #
     - finding
     - severity
     - fix, or reason for none
     - test or run
   * - N1
     - Choosing LANES = 8 to come nearer 50,000 cells would be logic added to reach a
       size.
     - not a fault
     - The lanes are function. Eight lanes take a row in one pass and double the solve
       rate, to 64.14 M solves/s on the workload against the 33 M target, where four lanes
       left a margin of 0.6% (R11). The requirements accept 4 to 8 lanes, and the plan
       (section Lane count) chose eight on the synthesis of the lanes and the update at
       both counts, because eight lanes also come nearer the planned size (about 40,000
       cells against about 30,000). Nothing beyond the lanes is added to reach the size.
       The whole RTL gave 37,773 cells and the frozen RTL 39,179.
     - lane-count run record, run signoff-7 (cells), ``+test=workload`` (rate)
   * - N2
     - ``cells = 100000`` in the limits is a wrong planned size.
     - not a fault
     - It is a ceiling at twice the estimate, because synthesis settings alone move the
       count by half. The outline fixed at RTL freeze bounds the area.
     - floorplan check in CI, die area goal in sign-off
