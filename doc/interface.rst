izumo-mdet interface
====================

izumo-mdet solves G x = b for one subcarrier at a time. G is the 8x8 regularized
Gram matrix of a resource block (RB) and b is the subcarrier's matched-filter
vector. The block starts from the Jacobi guess and runs exactly two
Gauss-Seidel sweeps, then sends the eight equalized symbols. This note gives
everything that is seen at the ports and registers. A testbench written from
it alone must be able to predict every output bit and every ordering rule.

Ports
-----

All stream ports are on ``clk``. The AHB-Lite ports are on ``hclk``. The two
clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0625 GHz (941 ps)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``hclk``
     - in
     - 1
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, synchronous to ``hclk``
   * - ``gram_valid``, ``gram_ready``
     - in, out
     - 1, 1
     - Gram stream handshake
   * - ``gram_data``
     - in
     - 192
     - one Gram row
   * - ``gram_last``
     - in
     - 1
     - last row of a Gram set
   * - ``mf_valid``, ``mf_ready``
     - in, out
     - 1, 1
     - matched-filter stream handshake
   * - ``mf_data``
     - in
     - 256
     - one subcarrier's matched-filter vector b
   * - ``mf_last``
     - in
     - 1
     - last subcarrier of a job
   * - ``sym_valid``, ``sym_ready``
     - out, in
     - 1, 1
     - symbol stream handshake
   * - ``sym_data``
     - out
     - 192
     - one subcarrier's eight equalized symbols
   * - ``sym_last``
     - out
     - 1
     - symbol of the subcarrier that carried ``mf_last``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     -
     - scan shift enable, test mode, chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - chain outputs, held at 0 unless ``scan_en`` and ``test_mode`` are both 1

In functional use ``scan_en`` and ``test_mode`` are 0. Both resets must be held
asserted while ``test_mode`` changes.

Streams
-------

A beat is transferred on a rising edge of ``clk`` at which valid and ready are
both 1. A source must hold valid and its data stable until the beat is
transferred, and the block holds ``sym_valid``, ``sym_data`` and ``sym_last``
the same way. Ready may rise and fall at any time and may depend on valid. When
ready is high is otherwise free, so a testbench must not expect it in any given
cycle, except where a rule below says that it is 0.

Every ready and valid output is driven directly by a flop on ``clk``, so no
output depends on an input in the same cycle and none changes between clock
edges, a core reset included.

Data formats
------------

All values are two's complement integers with a fixed binary point. A complex
value is packed with I in the low half and Q in the high half.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - fraction bits
     - range
     - packing
   * - Gram entry G[i][j], j not i
     - 12 + 12 signed
     - 10
     - -2 to 2
     - ``gram_data[24j+11:24j]`` I, ``[24j+23:24j+12]`` Q
   * - inverse diagonal dinv[i]
     - 24 unsigned
     - 20
     - 0 to 16
     - ``gram_data[24i+23:24i]`` of row i
   * - matched filter b[j]
     - 16 + 16 signed
     - 10
     - -32 to 32
     - ``mf_data[32j+15:32j]`` I, ``[32j+31:32j+16]`` Q
   * - symbol x[j]
     - 12 + 12 signed
     - 8
     - -8 to 8
     - ``sym_data[24j+11:24j]`` I, ``[24j+23:24j+12]`` Q

Arithmetic
----------

The block computes exactly the following, in integers. ``rne(v, n)`` divides
``v`` by ``2^n`` and rounds the quotient to the nearest integer, with ties to
the even integer. ``sat(v)`` clips ``v`` to -2048 to 2047. A value is counted
as saturated when ``rne`` gave a value outside -2048 to 2047 for its I or its Q
part (one count per update, not per part).

Initial guess, for each layer j::

    x[j] = sat(rne(b[j] * dinv[j], 22))          (I and Q apart)

Two sweeps, each over i = 0 to 7 in order, each update using the newest x::

    s    = sum over j != i of G[i][j] * x[j]      (complex, exact)
    r    = b[i] * 2^8 - s                         (complex, exact)
    x[i] = sat(rne(r * dinv[i], 30))              (I and Q apart)

The symbols are x after the second sweep. G[i][i] is never used, because slot
i of row i carries dinv[i]. Every product and sum is exact: s fits 28 bits,
r 29 bits and ``r * dinv[i]`` 53 bits.

Examples for ``rne`` at the output point (v / 2^n in output units): 2047.5
rounds to 2048 and saturates to 2047 and is counted; -2048.5 rounds to -2048
and is not counted; 2.5 rounds to 2; 3.5 rounds to 4; -2.5 rounds to -2.

Jobs
----

A job is one Gram set followed by its subcarriers.

A Gram set is 8 x nRB rows, nRB from 1 to 16, in RB order and in row order
within an RB, with ``gram_last`` on its last row. Row i of an RB carries G[i][j]
in slot j and dinv[i] in slot i.

The job's subcarriers follow on the matched-filter stream, one beat each, as
many as the source likes, with ``mf_last`` on the last. Subcarrier k of a job
(k counted from 0 within the job) uses RB ``(k div 12) mod nRB`` of the job's
set. Jobs are paired with Gram sets in order: the n-th job uses the n-th
valid set. The Gram stream may run ahead of the matched-filter stream by up to
one set, and the matched-filter stream may run ahead of the Gram stream by up
to two buffers of subcarriers; the other stream's ready then stays 0 until
space is free.

Symbols leave in the order in which their subcarriers arrived, one beat each,
with ``sym_last`` set on the symbol of the beat that carried ``mf_last``.

Malformed Gram sets
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - error flag
   * - ``gram_last`` before the eighth row (no whole RB)
     - the set stays in the job order as a void set; its job's subcarriers are taken as usual and each gives a symbol of zeros
     - ``SET_EMPTY``
   * - set of 8 nRB + m rows, m from 1 to 7, at most 128 rows
     - the m extra rows are dropped; nRB whole RBs are kept
     - ``SET_PARTIAL``
   * - set longer than 128 rows
     - the set stays in the job order as a void set, whatever its first 128 rows hold, and each subcarrier of its job is taken as usual and gives a symbol of zeros
     - ``SET_LONG``, raised when the set's ``gram_last`` is accepted (not at its 129th row)

The rows of a malformed set are still accepted at the usual rate up to its
``gram_last``, so the source never stalls on them. A void set keeps the pairing
of later jobs with their sets, so only its own job is lost. Its symbols leave in
order like any others (``sym_last`` on the one whose subcarrier carried
``mf_last``), are counted in ``SOLVES`` and never saturate. No subcarrier of a
job is solved before its set's ``gram_last`` has been accepted. A job whose set
turns out long after its 128th row therefore gives only zeros, even while the
matched-filter stream runs ahead.

Note that a lost ``gram_last`` joins two sets into one. If the joined set is
longer than 128 rows, its job gives zeros with ``SET_LONG``, and every later job
is then paired with the set after its own. Software that sees ``SET_LONG`` and
cannot rule out a lost ``gram_last`` must restart both streams after a core
reset.

Buffers and rates
~~~~~~~~~~~~~~~~~

The block holds two Gram sets and two matched-filter buffers of 32
subcarriers. A set is loaded while the other is in use. A buffer of
subcarriers becomes available to the solver when it holds 32 subcarriers, when
the matched-filter stream has transferred no beat for 64 cycles, or when the
enable falls. Consecutive jobs share buffers.

``mf_ready`` admits at most one beat every 8 cycles, because each beat is
written as eight 32-bit words. ``gram_ready`` admits one row a cycle while a
set is free.

The block solves one subcarrier every 32 cycles or faster in steady state
(at least 33.0 M solves/s); at its full rate it takes about 17 cycles a
subcarrier. To keep the full rate the matched-filter source must deliver the
32 beats of a buffer while the other buffer is being solved, which takes
about 530 cycles. A source that delivers a beat at least every 16 cycles
while ``mf_ready`` is high meets this, and one that delivers a beat every 32
cycles still meets 33 M solves/s. A slower source only lowers the rate.

Registers
---------

The AHB-Lite slave decodes ``haddr[11:0]`` and takes a transfer when ``hsel``,
``hready`` and ``htrans[1]`` are 1. Every register is 32 bits wide and must be
accessed with ``hsize`` = 2 at a word-aligned address.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``CTRL``
     - read/write
     - 0
     - [0] ``ENABLE``; [1] ``CLEAR``; [2] ``SNAP`` (write 1 to request a counter snapshot, reads 0); [31:3] read 0
   * - 0x004
     - ``STATUS``
     - read only
     - see below
     - [0] ``ARMED``; [1] ``CORE_RESET``; [2] ``IDLE``; [3] ``SNAP_BUSY``; [4] ``SET_OPEN``; [5] ``JOB_OPEN``; [31:6] 0
   * - 0x008
     - ``ERROR``
     - read only
     - see below
     - [0] ``SET_EMPTY``; [1] ``SET_PARTIAL``; [2] ``SET_LONG``; [3] ``RESET_SEEN``; [4] ``BUS_ERROR``; [5] ``COUNT_WRAP``; [31:6] 0
   * - 0x00C
     - ``SAT_INIT``
     - read only
     - 0
     - initial-guess updates that saturated, from the last snapshot
   * - 0x010
     - ``SAT_UPDATE``
     - read only
     - 0
     - relaxation updates that saturated, from the last snapshot
   * - 0x014
     - ``SOLVES``
     - read only
     - 0
     - symbols accepted on the symbol stream, from the last snapshot

Field meanings:

* ``ENABLE`` lets the core accept work (see Enable and arming).
* ``CLEAR``, while 1, clears the three counters and the five core flags of
  ``ERROR`` at every ``clk`` edge, and ``BUS_ERROR`` at every ``hclk`` edge. A
  new error or core reset event still sets its flag (see Where requests meet).
  No counter wraps while ``CLEAR`` is 1, so ``COUNT_WRAP`` stays 0.
* ``ARMED`` is 1 while the core accepts new beats.
* ``CORE_RESET`` is 1 while the core is in reset.
* ``IDLE`` is 1 when no accepted subcarrier waits or is in flight and no
  symbol is waiting on the symbol stream.
* ``SNAP_BUSY`` is 1 from a ``SNAP`` request until its snapshot is in the
  counter registers.
* ``SET_OPEN`` is 1 while a Gram set is open: at least one of its rows has been
  accepted and its ``gram_last`` has not.
* ``JOB_OPEN`` is 1 while a job is open: at least one of its subcarriers has
  been accepted and its ``mf_last`` has not.
* ``RESET_SEEN`` is set by every core reset (it reads 1 after power-up) and
  stays set until cleared with ``CLEAR``. ``CLEAR`` has no effect on the core
  while it is in reset, so ``RESET_SEEN`` stays 1 through a core reset.
* ``BUS_ERROR`` is set by every transfer that gets the ERROR response (see
  Responses) and stays set until cleared with ``CLEAR``. It lives in the
  ``hclk`` domain, is 0 after ``hresetn`` and is not touched by a core reset.
* ``COUNT_WRAP`` is set when one of the three counters steps from 0xFFFFFFFF
  to 0 by its own increment, and stays set until cleared with ``CLEAR``. A
  counter zeroed by ``CLEAR`` or by a core reset never sets it. It is 0 after
  a core reset, since the counters start again from 0 there. The flag is set
  at the ``clk`` edge at which the counter steps to 0. ``SOLVES`` steps one
  ``clk`` cycle after the edge that takes its symbol.

The counters count on at full speed. ``SAT_UPDATE`` can step once per ``clk``
cycle, so it can wrap after 2^32 cycles (4.0 s at 941 ps, 3.4 s at 800 ps),
and ``SOLVES`` after about 55 s at 800 ps. Software that takes the difference
of two snapshots reads ``ERROR`` once ``SNAP_BUSY`` has read 0 for the second
snapshot, whose ``SNAP`` was written after the last ``hresetn``. If
``COUNT_WRAP`` and ``RESET_SEEN`` both read 0 then, and no ``CLEAR`` was written
after the first snapshot, no counter wrapped and the core was not reset between
the two samples. A wrap at the edge that takes the snapshot, or later, may also
read 1 there.

A wrap at edges 1 to 3 of a core reset (see Resets), or in the ``clk`` cycle
before ``CLEAR`` reaches the core, sets ``COUNT_WRAP`` for less than an ``hclk``
cycle, so a read may or may not return it. Reads taken 3 ``hclk`` plus 3 ``clk``
cycles after edge 4, or 4 ``hclk`` plus 6 ``clk`` cycles after the edge that
takes the ``CLEAR`` write, return 0 until the next wrap.

Status, the five core flags and the counters live in the ``clk`` domain and
reach ``STATUS`` and ``ERROR`` within 3 ``hclk`` cycles plus 3 ``clk`` cycles. ``CORE_RESET``
reaches ``STATUS`` within 3 ``hclk`` cycles of the core entering or leaving
reset. A core reset shorter than two ``hclk`` cycles may not show in
``CORE_RESET``, but always sets ``RESET_SEEN``. After a core reset ``SET_OPEN``
and ``JOB_OPEN`` are 0. ``ENABLE`` and ``CLEAR`` reach the core within 3 ``clk``
cycles of the ``hclk`` edge at which ``CTRL`` changes, and the stream readies
follow ``ENABLE`` one ``clk`` cycle later.

The synchronizers that carry the core's status and flags to ``hclk`` are
cleared by ``hresetn``. Reads taken at the first two ``hclk`` edges after
``hresetn`` rises therefore return ``CORE_RESET`` at 1, and ``ARMED``,
``IDLE``, ``SET_OPEN``, ``JOB_OPEN`` and the five core flags of ``ERROR`` at 0,
whatever the core holds. From the third edge on they follow the core as above.

Counter reads
~~~~~~~~~~~~~

Counter registers never stall the bus. They return the last completed
snapshot. Software writes ``SNAP``, waits until ``SNAP_BUSY`` is 0, and then
reads the three counters, which were sampled in the same ``clk`` cycle. The
counter registers change only when a snapshot completes. A ``SNAP`` write while
``SNAP_BUSY`` is 1 is ignored. With no reset, ``SNAP_BUSY`` ends within 12
``hclk`` cycles of the edge that takes the ``SNAP`` write.

Responses
~~~~~~~~~

A transfer gets the two-cycle ERROR response (``hreadyout`` 0 and ``hresp`` 1
in the first cycle, both 1 in the second) when any of the following holds:

* ``hsize`` is not 2,
* ``haddr[1:0]`` is not 0,
* the address is above 0x014,
* it writes a read-only register (0x004 to 0x014).

Such a transfer has no effect other than setting ``BUS_ERROR``. Every other
transfer, which is a read of a register or a write of ``CTRL``, completes with
zero wait states and an OKAY response.

Only transfers that are taken (see Registers) are checked, so an IDLE or BUSY
transfer, or a cycle with ``hsel`` or ``hready`` at 0, gets no response of its
own and never sets ``BUS_ERROR``. In every cycle that is not the data phase of
a transfer, ``hreadyout`` is 1 and ``hresp`` 0. ``hrdata`` is 0 in every cycle
that is not the data phase of an OKAY read.

``BUS_ERROR`` follows these rules at each rising edge of ``hclk`` while
``hresetn`` is 1:

* it becomes 1 if the edge takes a transfer that gets the ERROR response
  (the edge that ends the transfer's address phase);
* otherwise it becomes 0 if ``CLEAR`` is 1 ahead of the edge;
* otherwise it holds.

A read of ``ERROR`` returns ``BUS_ERROR`` as it stands ahead of the edge that
takes the read. With ``CLEAR`` at 0, a read taken at the edge that ends the
second ERROR cycle of an erroring transfer therefore returns 1. While ``CLEAR``
stays 1, an erroring transfer makes ``BUS_ERROR`` 1 for one cycle only, and no
read returns it.

A read taken right behind a ``CTRL`` write returns the written ``CTRL`` value,
and ``STATUS`` reads ``SNAP_BUSY`` at 1 if that write requested a snapshot.

A write of ``CTRL`` taken at edge n changes ``CLEAR`` at edge n+1.
``BUS_ERROR`` then becomes 0 at edge n+2, unless an erroring transfer is taken
there. Reads of ``ERROR`` taken at edges n+1 and n+2 return ``BUS_ERROR`` as it
was before the clear.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests in the same cycle
     - outcome
   * - counter increment and ``CLEAR``
     - ``CLEAR`` wins; the counter is 0
   * - new error or core reset event and ``CLEAR``
     - the event wins; the flag is 1
   * - transfer that gets the ERROR response and ``CLEAR`` at 1
     - the error wins at that edge; ``BUS_ERROR`` stays 1 only if ``CLEAR`` is 0 ahead of the next edge
   * - ``hresetn`` low and a transfer
     - no transfer is taken; ``BUS_ERROR`` is 0
   * - two events of one counter
     - at most one solve and one saturation of each kind can occur per cycle, so none is lost
   * - counter at 0xFFFFFFFF and an increment
     - the counter wraps to 0 and ``COUNT_WRAP`` is set
   * - counter at 0xFFFFFFFF, an increment and ``CLEAR``
     - ``CLEAR`` wins; the counter is 0 and ``COUNT_WRAP`` is 0
   * - counter at 0xFFFFFFFF and an increment at edge 4 of a core reset
     - the reset wins; the counter is 0 and ``COUNT_WRAP`` is 0
   * - two or three counters wrap at one edge
     - ``COUNT_WRAP`` is set once; it does not say which counter wrapped
   * - ``SNAP`` and a counter increment
     - the snapshot holds the counter before or after the increment (the order is free)
   * - ``SNAP`` while ``SNAP_BUSY``
     - ignored
   * - ``ENABLE`` falling, or ``hresetn`` low, while a Gram set or a job is open
     - both readies fall; the open set and the subcarriers already accepted are kept, ``SET_OPEN`` and ``JOB_OPEN`` stay 1, and the next row and the next subcarrier after the core arms again continue the open set and job

Enable and arming
-----------------

The core accepts beats only while it is armed. It arms on a rising edge of
``ENABLE`` as seen by the core, and disarms when ``ENABLE`` is 0 or on a core
reset. The core leaves reset as if it had seen ``ENABLE`` at 1, so an
``ENABLE`` that is already 1 when a core reset ends does not arm the core. This
holds at power-up too, when ``ENABLE`` may have been written while ``rst_n``
was still low. Software arms the core by writing ``ENABLE`` to 0 and then to 1
once ``CORE_RESET`` reads 0. ``ENABLE`` must stay 0 for at least two ``clk``
cycles to be seen, which one ``hclk`` cycle covers, so two consecutive writes
are enough. A core reset in mid-job never re-arms the core by itself.

Disarming keeps an open set and an open job, and the core does not know
whether the sources have stopped or restarted. The sources must therefore
continue an open set or job with their next beat once the core arms again. A
new set or job cannot replace an open one. To abandon it, software asserts
``rst_n``, which empties the core, and the sources start again with a new set
and a new job. After a fabric reset, software reads ``SET_OPEN`` and
``JOB_OPEN`` to learn whether a set or a job was left open.

While the core is not armed, ``gram_ready`` and ``mf_ready`` are 0. Work
already accepted continues: the open matched-filter buffer becomes available,
every accepted subcarrier whose Gram set is complete is solved, and its symbol
is sent. ``IDLE`` rises once all of them have left.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` falls
     - with edge 1 the first ``clk`` edge that samples it low, ``gram_ready``, ``mf_ready`` and ``sym_valid`` are 0 from edge 3 on and stay 0 while the core is in reset, and the core is reset at edge 4; every set, buffer, subcarrier in flight and symbol is lost, beats transferred up to edge 3 included; ``CORE_RESET`` and ``RESET_SEEN`` read 1; ``SET_EMPTY``, ``SET_PARTIAL``, ``SET_LONG`` and ``COUNT_WRAP`` are cleared, and a set whose ``gram_last`` is transferred at edges 1 to 3 leaves none of them set once the core is out of reset
   * - ``rst_n`` rises
     - with edge 1 the first ``clk`` edge that samples it high, the core leaves reset at edge 3, not armed; counters are 0; a beat offered in the first cycle after ``rst_n`` rises is not accepted if ``rst_n`` was sampled low at three edges or more (after a shorter pulse the rule of the falling edge holds, so a beat may be transferred at its edge 3 and is lost)
   * - ``hresetn`` low
     - ``CTRL`` is 0, so the core disarms and drains as above; the counter registers read 0; ``BUS_ERROR`` is 0; AHB outputs are ``hreadyout`` 1, ``hresp`` 0 and ``hrdata`` 0; the core keeps running
   * - ``hresetn`` rises
     - a transfer in the first ``hclk`` cycle after it is accepted normally
   * - ``hresetn`` low during a snapshot
     - the request is dropped: ``SNAP_BUSY`` reads 0 and the counter registers read 0 until the next ``SNAP``
   * - ``rst_n`` low during a snapshot
     - the snapshot completes, and ``SNAP_BUSY`` ends within 12 ``hclk`` cycles of the edge that takes the ``SNAP`` write or of the core leaving reset, whichever is later; the counters are sampled in one ``clk`` cycle, either before the core is reset or once it is out of reset, when they count from 0

``rst_n`` reaches the core only through a two-flop synchronizer on ``clk``,
so that the stream ports and the logic behind them enter and leave reset on
``clk`` edges. ``clk`` must run while ``rst_n`` is low. ``rst_n`` must stay
low for at least two ``clk`` cycles to be certain of resetting the core. A
shorter pulse either resets the whole core as above or has no effect.

After a core reset alone the sources must start again with a new Gram set and
a new job once the core is armed: the first row after arming starts a set and
the first subcarrier starts a job. Symbols of subcarriers accepted before the
reset are never sent.

Outputs after reset
-------------------

Once ``rst_n`` has been low for four ``clk`` edges, and ``hresetn`` for two
``hclk`` edges while ``clk`` runs, every output is 0 or 1, never unknown,
except ``sym_data``, which is known whenever ``sym_valid`` is 1.

History
-------

This specification describes the function of release 3.4. Releases 2.1 to
3.3 have the function of release 2.1, which is release 2.0 with ECO 2, and
which release 3.0 keeps with ECO 2 merged into its source. Release 2.0 has the
function of release 1.2, which is release 1.1 with ECO 1. The ports, the
register map and every behaviour not listed here are the same in all releases.

Release 3.4 mends two faults that every earlier release has.

.. list-table::
   :header-rows: 1

   * - case
     - releases 1.0 to 3.3
     - release 3.4
   * - ``ENABLE`` falls, or ``hresetn`` is low, right after a subcarrier is written into one matched-filter buffer while the other buffer is still being solved
     - a later subcarrier may never be solved, or a symbol may be computed from another subcarrier's vector, with no error flag
     - every accepted subcarrier is solved once and sent in order
   * - ``rst_n`` low for two ``clk`` cycles right after the core takes a snapshot
     - the core may take the snapshot again while the fabric side loads it, so the counter registers may mix bits of two samples
     - the snapshot completes with the sample taken before the reset

The changes of release 2.1 were these.

.. list-table::
   :header-rows: 1

   * - case
     - releases 1.1 to 2.0
     - release 2.1
   * - ``ERROR`` bit 5
     - reads 0
     - ``COUNT_WRAP``, set when a counter steps from 0xFFFFFFFF to 0 by its own increment, cleared by ``CLEAR`` or a core reset

The changes of release 1.2 were these.

.. list-table::
   :header-rows: 1

   * - case
     - release 1.1
     - release 1.2
   * - Gram set longer than 128 rows
     - the first 128 rows are kept as 16 RBs and the rest are dropped, so the job is solved on them
     - void set, so every subcarrier of its job gives a symbol of zeros
   * - write to a read-only register (0x004 to 0x014)
     - OKAY, and the write is ignored
     - two-cycle ERROR response, and the write sets ``BUS_ERROR`` only
   * - ``ERROR`` bit 4
     - reads 0
     - ``BUS_ERROR``, set by every transfer that gets the ERROR response and cleared by ``CLEAR`` or ``hresetn``

``SET_LONG`` is raised for the same sets in both releases. A set joined by a
lost ``gram_last`` that is longer than 128 rows is now void too, so its job
gives zeros where release 1.1 solved it on the first 128 rows.
