======================
RONDAVEL-MRG interface
======================

The engine takes records from the read DMA on a 512-bit valid/ready stream,
returns one credit for each beat it has finished with, and sends the
surviving records to the write DMA on a second 512-bit stream. The host
configures each job through a serial control ring. Each core-domain output
is driven from a flop, and ``rd_ready``, ``rd_credit_valid`` and ``wr_valid``
are in addition gated by the core reset. Record layout, merge order and the
version filter are defined in RONDAVEL-MRG specification, sections Records
and order and Version filter.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1,176 ps
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``clk_shift0`` to ``clk_shift3``
     - in
     - 1 each
     -
     - shift clocks of scan groups 0 to 3, also the capture clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     -
     - scan enable
   * - ``scan_in``
     - in
     - 32
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 32
     -
     - chain outputs
   * - ``rd_valid``
     - in
     - 1
     - ``clk``
     - read DMA beat valid
   * - ``rd_ready``
     - out
     - 1
     - ``clk``
     - engine accepts the beat
   * - ``rd_run``
     - in
     - 4
     - ``clk``
     - run number of the beat
   * - ``rd_eor``
     - in
     - 1
     - ``clk``
     - the beat is an end-of-run marker and carries no record
   * - ``rd_data``
     - in
     - 512
     - ``clk``
     - record
   * - ``rd_credit_valid``
     - out
     - 1
     - ``clk``
     - one credit returned
   * - ``rd_credit_run``
     - out
     - 4
     - ``clk``
     - run of the returned credit
   * - ``wr_valid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``wr_ready``
     - in
     - 1
     - ``clk``
     - write DMA accepts
   * - ``wr_eom``
     - out
     - 1
     - ``clk``
     - the beat is the end-of-merge beat
   * - ``wr_data``
     - out
     - 512
     - ``clk``
     - surviving record
   * - ``ring_si``
     - in
     - 1
     - ``clk_ring``
     - ring serial input
   * - ``ring_so``
     - out
     - 1
     - ``clk_ring``
     - ring serial output
   * - ``ring_shift``
     - in
     - 1
     - ``clk_ring``
     - shift the ring register at this edge
   * - ``ring_update``
     - in
     - 1
     - ``clk_ring``
     - update request, a pulse of one ring cycle

The module header lists the ports in this order.


Record streams
==============

Transfers
---------

A beat transfers at a rising ``clk`` edge where valid and ready are both
high. Neither ready depends on the valid of the same cycle.

How long ingest waits for a bank and how long a job takes are free. On
legal input every beat offered with a credit is accepted, and every job
whose markers have all arrived ends, while the write DMA keeps taking beats.

The read DMA may raise ``rd_valid`` without waiting for ``rd_ready``, and
may change or withdraw a beat that has not yet transferred. The engine takes
only what it samples at a transfer edge.

Once ``wr_valid`` is high, ``wr_valid``, ``wr_eom`` and ``wr_data`` hold
until the beat transfers. The one exception is a core reset, which drops
``wr_valid`` at once. ``wr_ready`` may change in any cycle.

Input beats
-----------

A beat with ``rd_eor`` low carries one record for run ``rd_run`` in the
record layout. Each run must send its records in merge order. Bits 263:262
and 511:392 are ignored, a ``key_len`` above 32 is taken as 32, and key bytes
at or past the length are taken as zero.

A beat with ``rd_eor`` high ends run ``rd_run`` for the current job. Its
``rd_data`` is ignored. Each run in a job's run mask must end with one such
marker, including a run with no records.

The records of a job are, for each run in its mask, the records sent on that
run after the run's previous end-of-run marker (or after reset) and before
its marker for this job. Beats for a later job may follow the marker at once.
They wait in the run's queue and join the next job that has their run in its
mask.

Credits
-------

After a core reset the read DMA holds 5 credits for each run. It spends one
on each beat of that run, records and markers alike, and must not send a
beat for a run that has no credit. A returned credit can be spent from the
next cycle on, so the first beat on it transfers at the edge after the one
that samples ``rd_credit_valid``, at the earliest. The engine returns a
credit for each queue entry that leaves. A record's credit comes back when
it wins the merge, and a marker's credit at the end of its job.

``rd_credit_valid`` is high for one cycle for each credit, with
``rd_credit_run`` naming the run. At most one credit is returned a cycle.
There is no ready, so the read DMA must take each credit as it comes.
``rd_credit_run`` has no meaning while ``rd_credit_valid`` is low. At the
end of a job the markers' credits return one a cycle, and their order among
the runs is free.

Output beats
------------

Surviving records leave in merge order. A record beat carries the record as
cleaned at ingest (length at most 32, zero past the length) with bits 263:262
and 511:392 zero and ``wr_eom`` low.

Each job ends with one end-of-merge beat, sent after its last surviving
record, with ``wr_eom`` high and ``wr_data`` all zero. A job whose records are
all dropped, or whose runs are all empty, sends only this beat. No beat of
the next job leaves before it.


Control ring
============

The ring is a 478-bit shift register in each engine, daisy-chained through
``ring_si`` and ``ring_so``. ``ring_shift`` and ``ring_update`` are shared by
all engines on the ring. Ring inputs are sampled at rising ``clk_ring`` edges,
and ``ring_so`` is bit 0 of the register.

At each rising ``clk_ring`` edge the first case that applies is taken:

1. ring reset (after its synchronizer, section Resets): the register takes
   the default word (all zero) and the update request clears,
2. ``ring_update`` high: bits 3:0 take the status, bit 4 (load) clears, and
   the update request is raised for one ring cycle if the load bit was set.
   All other bits hold,
3. ``ring_shift`` high: the register shifts by one towards bit 0, bit 477
   takes ``ring_si`` and bit 0 leaves on ``ring_so``,
4. otherwise the register holds.

Update wins when ``ring_shift`` and ``ring_update`` are high at one edge. The
host sends bit 0 first, so after 478 shifts bit k of the word is the
(k+1)th bit that was sent. ``ring_update`` held high for more than one edge
acts as one update, because the first edge clears the load bit.

Ring word
---------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - status
     - written by the engine at each update, ignored when captured
   * - 4
     - load
     - set by the host to make this engine capture at the next update
   * - 5
     - level
     - bottommost level flag, enables the dropping of deletions
   * - 21:6
     - run_mask
     - bit r set when run r takes part in the job
   * - 22 + 57i + 55 : 22 + 57i
     - snap_seq[i]
     - sequence of snapshot i
   * - 22 + 57i + 56
     - snap_valid[i]
     - snapshot i is valid

Snapshot i, for i from 0 to 7, sits at these bits:

===  ============  ==============
i    snap_seq[i]   snap_valid[i]
===  ============  ==============
0    77:22         78
1    134:79        135
2    191:136       192
3    248:193       249
4    305:250       306
5    362:307       363
6    419:364       420
7    476:421       477
===  ============  ==============

Status field
------------

=====  ==============  ===================================================
Bit    Name            Set when
=====  ==============  ===================================================
0      armed           a captured configuration waits for its job to start
1      busy            a job is running
2      core in reset   the core domain is in reset
3                      always zero
=====  ==============  ===================================================

The core takes all three bits together into a snapshot at one ``clk``
edge 2.4 to 4.7 ns after each ring edge. An update edge writes the core's
state as sampled for the snapshot after the ring edge before it, 5.3 to
7.6 ns before the update, so the status is always one state that the core
had, never a mixture of two. Armed and busy read zero while the core is in
reset.

Loading a job
-------------

The host shifts in the word with the load bit set and pulses
``ring_update``. If the load bit is set, the engine captures bits 477:5 into
its pending copy at most 4.7 ns after the update edge and arms the next job,
or cancels a waiting one when the run mask is zero. The host may shift again
from the next ring edge. A job starts as soon as no job is running, so an
engine that was idle shows busy, and one that was running shows armed, once
the capture has reached the status field. A job starts within two ``clk``
cycles of its capture, or of the end of the job before it, and ends within
two ``clk`` cycles of the later of its end-of-merge beat's transfer and its
last marker credit.

Reading the status
------------------

The host pulses ``ring_update`` with the load bit of the register clear,
which writes the status and captures nothing. The load bit is clear after
any update and after a ring reset. The host then shifts the word out, status
bits first. To see the result of a load, this update must come at least
three ring cycles after the update that loaded. Shifting in the next word
shifts the current one out, so a status update followed by the next load
reads the status at no extra cost.


Resets
======

The two resets are independent and may overlap in any order, except at
power-up. For the core reset, E1 below is the first rising ``clk`` edge at
which ``rst_n`` is sampled high. Ring edges are counted from the rise of
``rst_ring_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Reset
     - Minimum length
     - During reset
     - First access after
   * - ``rst_n``
     - 4 ``clk`` cycles, with ``clk`` running. At power-up, low no later
       than ``rst_ring_n`` and until the third rising ``clk_ring`` edge
       after ``rst_ring_n`` falls
     - ``rd_ready``, ``rd_credit_valid`` and ``wr_valid`` are low from the
       moment ``rst_n`` falls, so no transfer completes and no credit is
       returned. A ring update is not captured
     - the internal reset releases at E2 of ``clk`` and ``rd_ready``
       rises at E3, so a beat offered in the cycle after E3 transfers
       at E4
   * - ``rst_ring_n``
     - 2 ``clk_ring`` cycles, with ``clk_ring`` running
     - the register takes the default word at the second edge after the
       first one that samples ``rst_ring_n`` low. The host must not shift
       or update while ``rst_ring_n`` is low
     - if ``rst_ring_n`` rises in step with ``clk_ring`` (driven from a flop
       on the rising ``clk_ring`` edge), the first shift or update is taken
       at the third rising edge after the rise. If it rises
       asynchronously, the synchronizer may take one more edge, so the host
       must allow four edges and shift or update no earlier than the
       fourth

After a core reset the engine holds no record, no job is running or armed,
and the active run mask is zero. The read DMA and write DMA channels of the
engine share ``rst_n``, so the read DMA again holds 5 credits for each run.
The output of an interrupted job is incomplete, and the job must be run
again. The ring register keeps its contents, so a word shifted in with the
load bit set and not yet updated is captured by an update after the reset.
An update clears the load bit at the update edge, so when a core reset has
lost a capture, or refused an update, the host must shift the whole word in
again with load set before the next update.

The power-up rule for ``rst_n`` has two reasons. The ring's update request
flop has no defined value until the ring reset acts. In silicon the flop
clears at the first ring edge and the core ignores a request that is high
when it leaves reset, so for the request the rule only removes an unknown
from four-state simulation. The status snapshot has no defined value until
the core takes its first one after the ring reset, in silicon as well. When
the ring sees both resets at one edge, an update writes core in reset as
the ring's own synchronizer has it, with armed and busy clear, until that
first snapshot, and the overlap of the two resets at power-up is what makes
sure of it. A later core reset on its own needs only its 4 ``clk`` cycles.

A ring reset changes only the ring register and the update request. It
does not arm a job or change the pending or active copy, so a running
job continues. The core takes no status snapshot from 4.7 ns after the
edge at which the ring reset acts until the ring leaves reset, so the
first update after a ring reset may write the state from the start of the
reset.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - fetch read of a key slot whose write is still buffered
     - the read is refused for that cycle, the write goes first and the
       read follows a cycle later
   * - fetch read of a value slot whose write is still buffered
     - the read returns the buffered data
   * - an ingest write to a bank that is being read
     - the read goes first and the write stays buffered. Ingest waits
       while the bank's buffer is full
   * - two reads of one key row (or of one bank) in a cycle
     - one is served, with tie port A first, then tie port B, then fetch.
       The others wait
   * - a tie read against a fetch read on one row
     - the tie read is served
   * - a winner and a tie result in one cycle
     - they write different matrix bits, because neither tied run can win
   * - two tied pairs pending
     - the pair with the lowest run numbers is settled first. The output
       does not depend on the choice
   * - a record for a run whose end-of-run marker is queued
     - it queues behind the marker and belongs to the next job that has
       the run in its mask
   * - a record for a run outside the current run mask
     - it queues and waits for a job that has the run in its mask
   * - an update during a job
     - it is captured as pending and arms. The running job keeps its
       configuration, and the next job starts with the new one after the
       end-of-merge beat has been accepted
   * - two updates during one job
     - the second replaces the pending copy. Only one configuration waits
   * - an update with an empty run mask
     - armed clears, which cancels a waiting configuration
   * - an update with the load bit clear
     - nothing is captured. Only the status is written
   * - a capture in the cycle a job starts
     - the starting job takes the previous pending word, and armed stays
       set for the new one
   * - an update during a core reset, or one whose request is still high
       when the core leaves reset
     - it is not captured. The status shows core in reset only for a
       reset that is still asserted when the core takes its snapshot after
       a ring edge, so a reset shorter than a ring cycle may not show. The update cleared the load bit, so after the reset the host
       shifts the whole word in again with load set, then updates
   * - a core reset during the ring-to-core transfer
     - the capture is lost or dropped, because armed clears. The update
       cleared the load bit, so after the reset the host shifts the whole
       word in again with load set, then updates
   * - a ring reset during the ring-to-core transfer
     - the core either captures the complete word or captures nothing,
       never a mixture. The status tells which as in Loading a job, unless
       the captured job has already ended by the status read. Armed and
       busy are then clear either way, and the job's end-of-merge beat
       tells the two apart
   * - a ring reset during a job
     - the job continues. Pending copy and armed are unchanged, and the
       first update after the reset may write the status from the start of
       the reset
   * - an update while the core's state changes, such as a job ending and
       the next starting one cycle later
     - the status is the state of one ``clk`` edge, never a mixture of the
       states before and after
   * - ``ring_shift`` and ``ring_update`` at one edge
     - the update is taken and the register does not shift
   * - ``rst_n`` low while ``rd_valid`` is high
     - nothing transfers, because ``rd_ready`` is low


Test ports
==========

``test_mode`` is static: 0 in functional mode and 1 in shift and capture.
In functional mode ``scan_en`` must be 0 and ``scan_in`` is ignored. The
chains are stitched by the flow, so ``scan_out`` toggles with the last flop
of each chain in functional mode and must be ignored there. In shift
``scan_in[c]`` feeds chain c and ``scan_out[c]`` is its last flop. Chain c
belongs to scan group c / 8 and shifts on ``clk_shift`` of that group. The
timing of ``scan_en`` follows RONDAVEL-MRG specification, section Scan. In
shift and capture the tester may change ``scan_en`` from 0 to 5 ns after a
clock edge, counted from the mean clock arrival at the registers (of each
group in shift) that sign-off also takes for ``scan_in`` and ``scan_out``,
because the tester drives all scan ports from one timing reference.
``scripts/scan_en_check.tcl`` checks this window at the SE pin of every scan
flop and clock gate and at every gate enable, for setup and hold at SS and
FF.
