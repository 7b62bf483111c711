==========================
RONDAVEL-MRG specification
==========================

RONDAVEL-MRG merges up to twelve sorted runs of key-value records into one
sorted stream and drops the versions that no reader can see. Records arrive
from the read DMA as 512-bit beats, one record a beat, each tagged with its
run number. They leave towards the write DMA in key order, with only the
versions that the current snapshots and the compaction level still need.
The block is one of four such engines on the compaction offload chip. It is
built flat in ASAP7 with a 1,176 ps core clock (850 MHz), nine SRAM macros
and staggered-clock scan.

The top module is ``rondavel_mrg`` with the parameter ``RUNS`` (12 to 16).
We build it with ``RUNS = 12``, which was chosen after the first synthesis
(section Size), and the figures below are for that size unless they say
otherwise. The bench case files are generated for 12 runs. Ports, transfer
rules and the control ring word are listed in the RONDAVEL-MRG interface
document. What the chip must
provide around the block is in RONDAVEL-MRG integration notes.


Data flow
=========

A record goes through these units in order.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Job
   * - Ingest
     - ``mrg_ingest``
     - input skid buffer, field decode, tag and length code, slot
       allocation, writes to both stores, push into the run queue
   * - Run queues and merge array
     - ``mrg_merge_array``
     - a 5-entry queue of each run in flops, the order matrix of the head
       records, the new-head comparators and the winner
   * - Tie resolver
     - ``mrg_tie_resolver``
     - full-key compare of two heads whose prefixes are equal
   * - Key store
     - ``mrg_key_store``
     - ``RUNS / 2`` banks of ``fakeram7_64x256`` (six), read arbitration
       for each row of banks, a one-entry write buffer for each bank
   * - Value store
     - ``mrg_value_store``
     - ``RUNS / 4`` banks of ``fakeram7_128x64``, rounded up (three), a
       two-entry write buffer for each bank
   * - Fetch
     - ``mrg_fetch``
     - reads the key and value reference of each winner in merge order and
       assembles the record
   * - Version filter
     - ``mrg_version_filter``
     - finds the start of each user key, forms the snapshot masks and drops
       hidden versions and bottommost deletions
   * - Egress
     - ``mrg_egress``
     - output queue, end-of-merge beat
   * - Control ring
     - ``mrg_ring``
     - ring shift register on ``clk_ring``, pending and active copies of the
       configuration and the job control on ``clk``
   * - Cell wrappers
     - ``mrg_clock_gate``, ``mrg_clock_mux``, ``mrg_sync``,
       ``mrg_reset_sync``, ``mrg_sram_64x256``, ``mrg_sram_128x64``
     - kit cells and macros instantiated by name so that synthesis keeps
       them

Ingest registers the beat, gives the record the next of its run's 32 slots,
writes the key to the run's key bank and the value reference to its value
bank, and appends a 139-bit entry to the run's queue. The entry holds the
end-of-run flag, type, sequence, length, length code and tag. The merge array
picks one winner a cycle among the head records of the active runs and
passes it to fetch, which reads the key and value reference back from the
stores in merge order. The version filter decides whether the record
survives, and egress sends the survivors.


Records and order
=================

Record layout
-------------

The same 512-bit layout is used on both streams.

=========  ========  =====================================================
Bits       Field     Meaning
=========  ========  =====================================================
255:0      key       key bytes, byte 0 in bits 255:248
261:256    key_len   key length in bytes, 0 to 32
263:262              ignored on input, zero on output
319:264    seq       sequence number, 56 bits
327:320    type      0x00 is a deletion, any other value is a value
391:328    vref      value reference, 64 bits, opaque to the engine
511:392              ignored on input, zero on output
=========  ========  =====================================================

Ingest cleans each record before it is stored. A ``key_len`` of 33 to 63 is
taken as 32, and key bytes at or past the length are forced to zero. The
output carries the cleaned length and key, so a record sent with junk past
its length comes back with zeros there.

Order
-----

Records are ordered by:

1. key, as a 256-bit unsigned number after zeroing,
2. key_len, shorter first,
3. seq, larger first,
4. run number, smaller first.

The first two rules together give plain byte-string order. A zero-padded
key can equal a longer key only when it is a prefix of it followed by zero
bytes, and the length then puts the shorter key first. Each run must arrive
in this order. A run may hold several versions of one key, newest first.

Tag and length code
-------------------

The merge array does not carry whole keys. Each queue entry holds a 64-bit
tag (key bytes 0 to 7, ``key[255:192]``) and a 4-bit length code
``lcode = min(key_len, 9)``. Two heads are ordered by (tag, lcode) when these
differ. Equal (tag, lcode) with lcode below 9 means that both keys fit in the
tag and are the same user key, so seq and then run decide. Equal tags with
lcode 9 on both sides are a tie. The keys are at least nine bytes long and
differ, if at all, past the tag, so the tie resolver settles the pair from
the full keys.

Examples, with keys written as strings and ``\0`` for a zero byte:

.. list-table::
   :header-rows: 1
   :widths: 27 27 46

   * - First
     - Second
     - Decided by
   * - ``apple`` (5)
     - ``apples`` (6)
     - tag, because byte 5 is zero in the first and ``s`` in the second
   * - ``ab`` (2)
     - ``ab\0`` (3)
     - padded keys and tags are equal, lcode 2 before 3
   * - ``ab`` (2), sent with ``zz`` in bytes 2 and 3
     - ``ab\0`` (3)
     - as above, because ingest zeroes bytes 2 and 3 of the first
   * - ``abcdefgh`` (8)
     - ``abcdefgh\0`` (9)
     - equal tags, lcode 8 before 9, no tie
   * - ``abcdefgh`` (8)
     - ``abcdefghz`` (9)
     - equal tags, lcode 8 before 9, no tie
   * - ``abcdefghi`` (9)
     - ``abcdefghj`` (9)
     - tie, the resolver compares byte 8
   * - ``abcdefghi`` (9)
     - ``abcdefghi\0`` (10)
     - tie, the resolver finds equal keys and puts length 9 first
   * - ``k`` (1), seq 41, run 9
     - ``k`` (1), seq 40, run 3
     - same user key, larger seq first
   * - ``k`` (1), seq 40, run 3
     - ``k`` (1), seq 40, run 9
     - same user key and seq, smaller run first
   * - ``user:0000017`` (12), seq 9, run 6
     - ``user:0000017`` (12), seq 5, run 2
     - tie, the resolver finds equal keys and lengths, larger seq first

The last row is the common tie in practice. Any key of nine bytes or more
that has versions in two runs passes through the resolver once for each pair
of versions that meet at the heads.


Run queues and credits
======================

Each run has a queue of 5 entries in flops. Entries 0 and 1 are the run's
head records (head0 and head1). The read DMA holds 5 credits for each run,
spends one on each beat of that run, records and end-of-run markers alike,
and gets one back for each entry that leaves the queue. Because a beat is
sent only against a credit, the queue cannot overflow, and the input does not
wait on a full queue in normal operation.

Each run owns 32 slots in each store, used in arrival order as a ring.
Ingest keeps a write pointer and the merge array a read pointer for each
run, both advanced by records only. The slot is not stored in the queue
entry, because the read pointer of a run always names its head0.

A slot must not be written again while its record can still be read. When
record n+32 of a run is pushed into slot n mod 32, at most four earlier
records of that run are still queued, so records n to n+27 have all left
the merge array. Fetch reads in merge order, so the read of record n is done
once fetch holds fewer than 28 winners. The bound is therefore 27 winners
between the merge array and the end of their reads (32 slots less the 5
queue entries). Our fetch holds at most ten, which are eight in its queue
(counting a winner registered but not yet pushed) and two whose reads are
granted but not yet made.


Merge array
===========

Order matrix and ties
---------------------

The array keeps a full matrix ``B[i][j]`` for ``i != j``, 132 bits at 12 runs.
``B[i][j] = 1`` means head0 of run i comes before head0 of run j. A pair with
``B[i][j] = B[j][i] = 0`` is tied and waits for the tie resolver. The two
bits are not both set. The matrix has no reset, because a bit is read only
after the compare that writes it.

Winner
------

Run i is a candidate when a job is running, i is in the run mask, its queue
is not empty and its head0 is a record rather than an end-of-run marker.
A winner exists when:

* each run in the mask has at least one entry (else the merge is starved),
* no run in the mask has its head0 flagged as uncompared,
* one candidate i has ``B[i][j] = 1`` for all other candidates j,
* fetch is ready.

A tied pair blocks only itself. If the lowest head belongs to a tied pair,
no candidate beats all the others and the array waits for the resolver. If
another head is lower, it wins as usual.

The one-hot winner is registered. In the cycle after it is chosen the winner
leaves. Its head0 is popped and the queue shifts, its read pointer advances,
a credit for its run is returned, and {run, slot, len, seq, type} is pushed
into fetch. In the same cycle its head1, which is the new head0, is compared
with the head0 of each other run, and the winner's row and column of B are
rewritten. The next winner is computed from the new matrix in that cycle, so
one record can leave each cycle.

This loop (winner, head select, compare, matrix update, next winner) is the
critical path of the block and must close in one cycle. The head select is a
flat one-hot AND-OR over the 24 sources (head0 and head1 of each run) with
registered, replicated selects. Tag, length code and sequence are compared
in parallel.

New heads
---------

A head0 that was not loaded as a compared head1 has no valid row in B and
is flagged as uncompared. This happens on a push into an empty queue, a push
in the cycle the queue drains, and a marker pop that exposes the next entry.
In a cycle without a winner, the flagged head with the lowest run number goes
through the same comparators, its row and column are rewritten and its flag
clears. Heads of runs outside the current mask are compared in the same way,
so that their order is known when the next job starts. A starved run
therefore costs its wait for a beat plus one compare cycle.

End of a job
------------

When all runs in the mask have their end-of-run marker at head0, the array
pushes one end-of-merge token into fetch. It then pops the markers of the
masked runs one per cycle, returning a credit for each, and reports the merge
as done. Records that arrived behind a marker belong to the next job that has
their run in its mask. Their heads are flagged when the marker is popped and
are compared in the cycles before that job starts.


Tie resolver
============

The resolver settles one tied pair at a time, always the pending pair with
the lowest run numbers. A pair is pending when both heads are records, neither
is flagged as uncompared, and both matrix bits are zero.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 1
     - the pair first shows as pending. The resolver picks it and registers
       the two runs with their slots, lengths and sequences
   * - 2
     - both key reads are requested and granted (ports A and B of the key
       store)
   * - 3, 4
     - address register, SRAM access, row read bus
   * - 5
     - both keys are in the row registers. The resolver compares key, then
       length, then seq (larger first), then run (smaller first), and writes
       ``B[a][b]`` and ``B[b][a]``. The winner logic sees the new bits in
       this cycle
   * - 6
     - the first winner that uses the new bits leaves

A row of key banks serves one read a cycle, so when both runs sit in one row
(runs 0 to 5, or runs 6 to 11) the second read is granted a cycle later and
the pair is settled in cycle 6. Without contention a tie therefore costs 5
or 6 cycles, within the six cycles that the block allows. A fetch read on a
row waits in any cycle in which a tie read is granted there.

The pair cannot change while it is settled. Neither tied run can win, and
marker pops at the end of a job touch only runs whose head0 is a marker. A
winner in cycle 5 rewrites its row and column, which do not contain the
pair's bits.


Key store and value store
=========================

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 42

   * - Store
     - Macro
     - Count
     - Mapping
   * - Keys
     - ``fakeram7_64x256``, 33.25 x 46.8 um
     - 6
     - bank = run / 2, address = {run bit 0, slot}
   * - Value references
     - ``fakeram7_128x64``, 16.72 x 21.6 um
     - 3
     - bank = run / 4, address = {run bits 1:0, slot}

A record holds 390 bits, and the nine macros give 320 bits for each of the
384 slots, so sequence, type, length and tag stay in the run queue and only
key and value reference go to SRAM. The macros are single-port. Each macro
sits behind a wrapper that forces its chip enable off in test mode, and its
inputs come straight from flops beside it. The platform ships empty models
of both macros, so the testbench uses behavioural models written here. At a
rising edge with chip enable high, a macro writes when write enable is high
and reads otherwise. Its read output holds between reads.

Key banks 0 to 2 form the north row (runs 0 to 5) and banks 3 to 5 the south
row (runs 6 to 11). A value bank serves four runs, so value bank 1 (runs 4
to 7) takes records from both rows. Each row has one read bus, an AND-OR
chain past its banks, ending in a row register. Reads are arbitrated for
each row, one a cycle, with tie port A first, then tie port B, then fetch. A
read granted in cycle t loads the bank's address flops at the end of t. The
SRAM is read at the end of t+1, the row register loads at the end of t+2,
and the key is valid in cycle t+3.

Each key bank has a one-entry write buffer, which is the bank's input
flops. A bank that is not read in a cycle performs its pending write. A
write pushed into a bank that is being read stays buffered. Ingest waits
when the buffer of its target bank is full. A read of an address whose write
is still buffered is refused that cycle, so the write goes first and the
read follows a cycle later.

Each value bank has a two-entry write buffer. A fetch read has priority over
a write and is not refused. If the address is held in the write buffer,
the read returns the buffered data. Value reads return in cycle t+3 like key
reads.

Each record costs its key bank one write and one read, and its value bank
the same. Winners that all come from one key bank (two runs) or one value
bank (four runs) are therefore limited to one record every two cycles.


Fetch
=====

Fetch holds a queue of eight winners (run, slot, len, seq, type and the
end-of-merge flag). It reports ready to the merge array while its count plus
two is at most eight, because a winner chosen in one cycle is pushed in the
next. The head entry requests its key read on port F. When the read is
granted, the value read is issued in the same cycle, the entry is popped,
and its fields travel a fixed three-cycle pipeline to meet both read
returns. The record is then assembled in the output register. The
end-of-merge token needs no reads and travels the same pipeline.

Neither the filter nor egress can stall, so fetch reserves room downstream
before it issues. It issues a read or the end-of-merge token only while
fewer than eight entries are reserved. A reservation is taken at issue and
freed when the filter drops the record or when egress sends an entry.


Version filter
==============

The filter sees all records in merge order, with a fixed latency of two
cycles. It compares each record with the record before it, kept or not. A
record starts a new user key unless the previous record has the same key and
length. For each record it forms an 8-bit visibility mask, where bit i is
set when snapshot i is valid and ``seq <= snap_seq[i]``.

The filter keeps a record when it starts a user key or when its mask differs
from the previous record's mask. A kept record is the newest version of its
key, or the newest version that some snapshot can see. With the level flag
set, a kept deletion is then dropped when its mask equals the set of valid
snapshots. All snapshots already see the deletion, and at the bottommost
level no older version is left for it to hide.

The end-of-merge token and a core reset clear the previous record, so the
first record of a job always starts a key.

Example with snapshots 0, 1 and 2 valid at seq 100, 200 and 300 and the
others invalid. One key has these versions in merge order. Masks are shown
as bits 2, 1 and 0.

=====  =========  ======  ================================  ================
seq    type       mask    level clear                       level set
=====  =========  ======  ================================  ================
350    value      000     kept, newest version              kept
320    deletion   000     dropped, same mask                dropped
250    value      100     kept, seen by snapshot 2          kept
180    value      110     kept, seen by snapshot 1          kept
150    deletion   110     dropped, same mask                dropped
90     deletion   111     kept, seen by snapshot 0          dropped
50     value      111     dropped, same mask                dropped
=====  =========  ======  ================================  ================

With the level flag clear the key leaves as 350, 250, 180 and the deletion at
90. With it set the deletion at 90 goes too, since all three snapshots see
it and the value at 50 has already been dropped.

A deletion seen by only some snapshots is kept at any level. If the record at
250 were a deletion, its mask 100 differs from the valid set 111, so it stays
and snapshot 2 still reads the key as deleted. With no valid snapshot all
masks are zero and equal the valid set. A key whose newest version is a
deletion then vanishes at the bottommost level, and keeps only that deletion
otherwise.


Egress
======

Egress is an eight-entry queue whose head is the output register, so
``wr_valid``, ``wr_eom`` and ``wr_data`` come straight from flops. A record
goes out with the unused bits zero. The end-of-merge beat is all zero with
``wr_eom`` set. Egress tells fetch when an entry leaves and tells the job
control when the end-of-merge beat has been accepted.


Control ring and job control
============================

The host configures the engine through a serial ring shared by the four
engines. The ring register of each engine is 478 bits in the ``clk_ring``
domain. It holds a status field, a load bit, the bottommost level flag, the
16-bit run mask and eight snapshots with valid bits. The bit map and the
host's procedures are in RONDAVEL-MRG interface, section Control ring.

A ring update writes the status field into the ring register, clears the
load bit and raises a one-cycle request if the load bit was set. The core
synchronizes the request and captures the configuration on its rising edge
into a pending copy, all 473 bits at once, which sets the armed flag. The
ring register changes only on ring clock edges, its configuration bits do not
change at the update edge, and the host cannot shift again until the next
ring edge 10 ns later. The capture takes at most four core edges after the
update (4.7 ns), so the copy cannot be torn.

Job control works on two flags (armed and running) and the two copies.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Action
   * - capture
     - the pending copy takes the ring word. Armed is set if its run mask
       is not zero, and cleared otherwise, so an update with an empty mask
       cancels a waiting configuration
   * - job start
     - when no job runs and armed is set, the active copy takes the pending
       copy, running is set and armed clears. A capture in the same cycle
       keeps armed set for the new pending word
   * - job end
     - running clears once the merge is done and the end-of-merge beat has
       been accepted
   * - core reset
     - armed, running and the active run mask clear

The end-of-merge beat does not touch armed, so a configuration loaded during
a job waits and starts the next job as soon as the current one ends. Only
one configuration can wait. A second update during a job replaces the pending
copy. Each job runs with its level flag and snapshots, and the host can
load job N+1 while job N runs. An empty active run mask means the engine is
idle and no end-of-merge beat is sent.

The status field returns armed, busy (a job is running) and core-in-reset
as one snapshot, so an update never writes a mixture of two states. The ring
toggles a flop at every ring edge. The core synchronizes the toggle and, at
each change, loads core-in-reset, running and armed together into a
snapshot register, which therefore changes only 2.4 to 4.7 ns after a ring
edge and holds until after the next one. An update reads that snapshot
without a synchronizer, as the core reads the held ring word at a capture,
and clears armed and busy when the snapshot shows the core in reset. The
snapshot flops have no core reset, because a reset must not change the
snapshot while the ring reads it. Until the core has taken a snapshot after
both resets, the ring writes core-in-reset from its own synchronizer, with
armed and busy clear.


Errors
======

The engine checks none of the rules below. This is what it does when the
read DMA breaks one.

* A beat sent without a credit waits at the issue stage of ingest until its
  run has queue space, and all later beats wait behind it. Nothing is lost
  or overwritten, but if the run cannot drain (its head is a marker of the
  current job, or the run is outside the mask) the input stops until a core
  reset.
* A run that is not in order gives an output in undefined order, and the
  filter's choice of survivors is then undefined too. Each record still
  passes the filter once, because the heads always have a strict order, and
  the merge does not hang.
* A ``key_len`` of 33 to 63 is taken as 32, and key bytes past the length
  are zeroed (section Record layout). This is normal cleaning, not an error.
* Bits 263:262 and 511:392 of an input record, and all of ``rd_data`` on an
  end-of-run beat, are ignored.
* Run numbers and run mask bits of ``RUNS`` and above (12 to 15 in our
  build) must not be used.
* Two records with equal key, length and seq are ordered by run, or by
  arrival within one run. The filter sees the second with the same mask and
  drops it.


Resets
======

``rst_n`` resets the core domain and ``rst_ring_n`` the ring domain. The
minimum lengths and the first access after each are given in RONDAVEL-MRG
interface, section Resets.

The core reset passes through ``mrg_reset_sync``, two flops with an
asynchronous clear, so it asserts at once and releases at the second
``clk`` edge. In test mode the synchronizer is bypassed. The kit has no scan
flop with an asynchronous reset, so all other flops have a synchronous reset
or none. Wide storage (queue payloads, buffers, records) has no reset.
Valid flags, pointers, counters and state have one. The reset is part of
every clock gate's enable, so gated flops are clocked while it is asserted.
``rd_ready``, ``rd_credit_valid`` and ``wr_valid`` are each the AND of a flop
and the synchronized reset, so they go low as soon as ``rst_n`` falls and no
transfer completes during reset.

A core reset empties the engine. Queues, pointers, write buffers, fetch,
filter and egress are cleared, armed and running clear, and the active run
mask goes to zero. The read and write DMA channels of this engine take the
same reset, so the read DMA starts again with 5 credits for each run. The
ring register is not touched, so a word shifted in with the load bit set
and not yet updated is still captured by an update after the reset. A
configuration that had been captured is dropped because armed is clear.
Its update has already cleared the load bit in the ring register, so the
host must shift the whole word in again with load set before the next
update.

We ask for four ``clk`` cycles of ``rst_n`` low. The first edge after the
asynchronous assertion may fall too close to it to count, and a gated flop
needs its gate to open on the reset, so four cycles leave each flop at least
two clean reset edges.

The ring reset is synchronized on both assertion and release by two plain
flops on ``clk_ring``, and the synchronized reset is timed as a ``clk_ring``
path. The ring register and the update request therefore change only on ring
clock edges, even when the reset arrives during a transfer. A ring reset
loads the default word (all zero) and clears the request. It does not arm a
job or change the pending or active copy, so a running job is not
disturbed. Because the reset acts two ring edges after it is sampled, and is
released two ring edges after ``rst_ring_n`` rises, the minimum length and
the first shift count those extra edges. When ``rst_ring_n`` rises in step
with ``clk_ring``, the first shift or update is taken at the third rising
edge after the rise. If it rises asynchronously near an edge, the first
synchronizer flop may miss that edge, which costs one more edge.

The two resets are independent and may overlap in any order, with one
exception at power-up. Until the ring reset has acted, at the third rising
``clk_ring`` edge after ``rst_ring_n`` falls, the update request flop of the
ring has no defined value, so ``rst_n`` must be low from the fall of
``rst_ring_n`` until then. In silicon that flop clears at the first ring edge, and the
history flop ignores a request that is high at release. The status snapshot
has no defined value before the core's first snapshot, in silicon too, and
the overlap of the two resets is what makes the ring write core-in-reset
until then. A later core reset on its own needs only its minimum of four
``clk`` cycles.

The update request synchronizer in the core runs through a core reset. The
history flop of its edge detector is set by the reset, so a request that is
still high when the core leaves reset is not taken, and an update during
a core reset is refused. The status field shows core-in-reset for a reset
that is still asserted when the core takes a snapshot, with armed and busy
clear. The update has cleared the load bit, so after the reset the host
must shift the whole word in again with load set before it updates.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 18

   * - Mode
     - Clocks (SDC names)
     - ``test_mode``
     - ``scan_en``
   * - func
     - ``clk`` 1,176 ps, ``clk_ring`` 10 ns, asynchronous to each other
     - 0
     - 0
   * - shift
     - ``clk_shift0`` to ``clk_shift3``, 10 ns, rising at 0, 1, 2 and 3 ns
     - 1
     - 1
   * - capture
     - ``clk_capture``, 10 ns, on the four shift pins pulsed together
     - 1
     - 0

Clock structure
---------------

The flops and macros form four groups (section Scan). Each group has its own
clock mux, an AO22 and an inverter in SLVT because the kit has no MUX2. The
mux selects ``clk`` in functional mode and the group's shift pin in test
mode. The four muxes sit together at the centre of the core, fed by one trunk
from the ``clk`` pin on the south edge. The groups are cut at the medians of
whole clock-gate units, so a gate whose flops run along the band goes to one
group whole, and every group's flops spread over most of the core (group 1
from x = 11 to 236 um of a 254 um core). Each mux therefore drives a tree over
the whole core, an H-tree from the core centre to 16 tap points that is the
same for every group, macro clock pins included. The RTL puts all core flops
and macros on group 0, and the flow moves each flop, clock gate and macro to
the mux of its group after placement, once the groups are known. A fifth mux
selects ``clk_ring`` or ``clk_shift0`` for the ring logic, which stays in
group 0 and takes the same H-tree. We hold the ring in group 0's quadrant
rather than give its shift clock to the quadrant where the placer would put
it: the 483 ring-domain cells are set out in a block at the west end of the
band, 12 um above the south row and clear of its read bus, and are fixed
through global placement. The ring's own paths are a shift register and its
pins, and the transfer into the core is a synchronized crossing, so nothing
in the ring needs to stand near its users. The chain rules check that every
ring-clock flop lies west of the flops' median x and south of the west
half's median y, and belongs to group 0.

Clock gates are ICG cells behind ``mrg_clock_gate``, used where 16 or more
flops share one enable. The gate enable is (enable or core reset) and not
``scan_en``, and the gate's SE pin is ``scan_en``. In shift each gate is
therefore held open by a constant, and in functional mode a reset reaches
the gated flops.

Insertion and skew
------------------

Insertion delay from the ``clk`` pin through the muxes to every flop and
macro clock pin must be at most 350 ps at SS, and skew at most 80 ps,
because the four engines and both DMAs are balanced to that figure. An ideal
tree from the south pin to the far corner (about 300 um) already takes 260 to
330 ps at SS, so the tree uses a placed trunk, SLVT for every tree cell, an
H-tree whose paths are equal by construction, clock gates at one depth,
wires between tree cells on M5 to M7 (the leaf wires to the flops lie on
the signal layers) and a balance on the global route that detailed routing
follows. The stages and their measured delays are in the
clock tree notes.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Budget at SS (ps)
   * - ``clk`` pin, pin buffer and trunk to the muxes at the centre
     - 70
   * - group mux
     - 26
   * - root and three H-tree levels to the tap points, 132.5 um
     - 112
   * - tap buffer and cluster buffer
     - 77
   * - gate copy or leaf buffer, and wire to the clock pins
     - 40
   * - total, on the global route
     - 325
   * - routing and extraction
     - 10
   * - margin to 350 ps
     - 15

The H-tree itself adds no skew, because all of its paths and loads are the
same in every group. The skew comes from below the tap points: the tap and
cluster nets, the leaf sizes and extents, and the residue of padding, which
is up to one pad cell (about 20 ps), since every sink is padded up to the
latest. The same trees serve capture, where the four shift pins pulse
together and the groups differ only in their trunks from the pins, which
take the same cells and route.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Signal
     - From
     - To
     - Method
   * - update request
     - ``clk_ring``
     - ``clk``
     - ``mrg_sync``, rising-edge detect
   * - configuration word (473 bits)
     - ``clk_ring``
     - ``clk``
     - captured when the synchronized request rises, bounded at 1,176 ps
   * - armed, busy, core in reset
     - ``clk``
     - ``clk_ring``
     - ``mrg_sync`` each
   * - ``rst_n``
     - pin
     - ``clk``
     - ``mrg_reset_sync``
   * - ``rst_ring_n``
     - pin
     - ``clk_ring``
     - two plain flops on ``clk_ring``

The configuration word does not change from at least one ring period
before the update edge until one ring period after it, and the capture
falls within 4.7 ns of that edge (section Control ring and job control).
Its paths therefore need only the 1,176 ps bound, not a synchronizer.


Scan
====

The flops are split into four groups by placement. The core is cut at the
median x of the flops, and each half at its own median y, so each group
holds a quarter of them. Group 0 is west-south, 1 west-north, 2 east-south
and 3 east-north. Each group is clocked by one shift pin, and the pins
are staggered 1 ns apart to spread the shift current.

There are 32 chains, eight in each group, with lengths within 5% of each
other. With about 20,100 scan flops that is about 630 flops a chain. No
chain leaves its group, and no chain ends on the first stage of a
synchronizer. The reset synchronizer flops have an asynchronous clear and
are not scanned.

Any shift path between two groups would be a hold check against the 1 ns
stagger, so no such path may exist. The chains keep to their groups. Each
SRAM input is driven by a flop of the SRAM's group, and SRAM chip
enables are forced off in test mode. In shift ``scan_en`` is held at 1,
so every scan flop loads its scan input. The kit's SDFH Liberty carries an
unconditioned D-pin check beside the ones conditioned on SE low, so holding
``scan_en`` alone does not remove the D checks. The shift constraints
therefore also disable the clock-to-D arcs of the scan flops, and functional
paths between groups are not timed in shift.

Clock gates are held open by a constant in shift. OpenSTA passes no clock
edge through such a gate, so the shift analysis in the flow must clock the
gated registers some other way to repair their shift hold, while sign-off
times them through the gates.

``scan_en`` may change only after the ``clk_shift3`` edge plus hold, and
must settle before the next ``clk_shift0`` edge. A capture pulse counts as
both edges. The last shift of each group and the capture pulse thus see a
settled ``scan_en``, and the chip's test controller must meet this rule.
``test_mode`` is static in each mode.

Checks of the scan_en rule
--------------------------

Both test modes hold ``scan_en`` by case analysis, so sign-off times no
path from it. ``scripts/scan_en_check.tcl`` reads a copy of the shift or
capture constraints, written at run time, in which ``scan_en`` is free and
has the scan port budget (0 to 5 ns) as its input delay against each
group's shift clock, or against ``clk_capture``. A change up to 5 ns after
a group's edge lies inside the window that the rule above gives. The script
reports the worst setup and hold slack from ``scan_en`` to the SE pin of
every scan flop and every clock gate, and to the gate enables, which
``scan_en`` also reaches. It fails when an SE pin is not reached through the
buffers of the ``scan_en`` net, sees it inverted, is not timed, or has
negative slack. Each mode and corner runs in its own session, on placement
parasitics, or on the extracted parasitics named by ``SPEF_SS`` and
``SPEF_FF`` once the design is routed.

``scripts/scan_capture_sim.py`` runs the stitched netlist in Icarus. It
shifts a random pattern into every chain with ``scan_en`` and ``test_mode``
high, drops ``scan_en``, pulses the four shift pins together once, raises
``scan_en`` again and shifts the result out. The SRAM outputs hold a random
word, because their chip enables are off in test mode. The reference is a
cycle model of the netlist's gates, built from their Liberty functions. From
the state sampled after the load, it evaluates every gate with the clocks
low and then high, and a flop whose clock pin rises takes its D value, while
one behind a closed gate holds. The script compares the loaded state, the
state right after the capture and every bit shifted out, and it fails if any
SE pin is high during the capture.

The first results come from ``make -f scripts/scan_en.mk scan-en-check
scan-capture-sim`` on the placed and stitched design (``6_scan.odb`` and
``6_scan.v``), with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 12 28 22 22

   * - Mode
     - Corner
     - SE pins timed
     - Worst setup (ps)
     - Worst hold (ps)
   * - shift
     - SS
     - 20,158 flops, 108 gates
     - -129,643
     - 23,092
   * - shift
     - FF
     - 20,158 flops, 108 gates
     - -88,975
     - 7,262
   * - capture
     - SS
     - 20,158 flops, 108 gates
     - -129,643
     - 23,092
   * - capture
     - FF
     - 20,158 flops, 108 gates
     - -88,975
     - 7,262

The timing check fails at every corner. The ``scan_en`` port drives all
20,267 of its loads on one net, which the placement stage left without
buffers, and that net alone takes about 103 ns at SS. The check stays
open until the flow builds a buffer tree for ``scan_en``.

We also ran the timing check on a trial copy of the database in which
``repair_design`` had buffered ``scan_en``. It passed in both modes, with a
worst setup slack of 2,317 ps at SS and a worst hold slack of 0.8 ps at FF,
at a flop that stays on the port net. The same copy failed with an input
delay of 9,990 ps, and with one SE pin disconnected from ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Capture simulation
     - Result
   * - chains, load and unload cycles
     - 32, 630 each
   * - scan flops compared after the load, after the capture and at ``scan_out``
     - 20,158, no mismatch
   * - flops clocked at the capture, held by a closed gate
     - 6,524 and 13,634
   * - clock gates open at the capture
     - 33 of 108
   * - flops changed by the capture
     - 3,168
   * - run time
     - 294 s, PASS

Most gated flops hold during the capture because a random load leaves most
gate enables low. The simulation was seen to fail on a copy of the netlist
with one scan flop's SE tied to 1. It reports the SE pin high during the
capture, and, where that flop's scan input differs from its D value, the
wrong captured bit both in the flop and at ``scan_out``.


Floorplan
=========

Outline
-------

Utilization is the area of standard cells and macros over the core area, on
the scan-inserted netlist, and starts at 53% in a 3:2 outline whose long
side runs along the stream (west to east). With A_cells the standard cell
area and A_macros the macro area,

* core area = (A_cells + A_macros) / 0.53,
* width = sqrt(1.5 x core area), height = width / 1.5.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - key banks, 6 x 33.25 x 46.8 um
     - 6 x 1,556.1 = 9,336.6 um2
   * - value banks, 3 x 16.72 x 21.6 um
     - 3 x 361.2 = 1,083.5 um2
   * - macros
     - 10,420 um2
   * - standard cells after scan (estimate)
     - 10,982 + 20,122 x 0.0729 = 12,449 um2
   * - core at 53%
     - 22,869 / 0.53 = 43,149 um2
   * - outline, 3:2
     - 254.4 x 169.6 um

The flow makes this sum itself from the scan-inserted netlist at 53%, and
rounds the core to whole rows and sites. We worked the figures above from
the 12-run synthesis netlist. Its standard cells cover 10,982 um2 (the
21,119 um2 that Yosys reports includes the macros), and each of its 20,122
flops that become scan flops grows from ``DFFHQNx1`` to the 0.0729 um2
larger ``SDFHx1``. The outline is fixed at RTL freeze.

Placement
---------

The key banks stand in two rows along the north and south edges, banks 0 to
2 (runs 0 to 5) in the north row and banks 3 to 5 (runs 6 to 11) in the
south row. A bank has all its pins on its west edge on M4, with the read
data at the bottom. North banks are placed R0 or MY, and south banks MX or
R180, so that the read pins always face the band between the rows. Banks 0
and 1, and banks 3 and 4, stand as pairs whose pin edges face a shared
channel of 18 to 20 um. The channel holds both banks' input flops (the write
buffers) and the hold buffers that the macros' 50 ps hold time needs, about
one delay cell on each input. A pair is then 2 x 33.25 + 19 = 85.5 um wide.
The third bank of each row stands east of the gap for the south pins,
oriented like the west bank of a pair, so its pins face east. With the
24 um gap and the value banks a row is about 160 um long.

The value banks stand at the east end of the rows, pins facing east, next to
fetch. Banks 0 and 1 stand two high at the end of the north row, 2.0 um
apart so that both keep-outs fit between them and the router reaches the
lower bank's top pins (45.2 um in all), and bank 2 stands at the end of the
south row. The floorplan rules hold any two stacked macros at least a row
and a keep-out (1.27 um) apart. Value bank 1 serves runs 4 to 7, so its
writes come from both halves of ingest.

The band between the rows is 169.6 - 2 x 46.8 = 76.0 um high before halos.
From west to east it holds ingest, the run queues and merge array (runs 0 to
5 against the north row, 6 to 11 against the south row), the tie resolver,
and then fetch, filter and egress. Each row has one 256-bit write bus from
ingest and one 256-bit read bus towards fetch. The read bus runs along the
band's edge on M4 and M6. Over the macros, which block M1 to M4, the only
horizontal signal layer is M6, with 731 tracks over a 46.8 um row, so at most
one bus may cross a row there.

Pins and layers
---------------

Input stream pins are spread along the whole west edge and output stream
pins along the whole east edge, in field order. Clock, reset, test, scan and
ring pins sit on the south edge at the mouth of a gap in the south row near
the centre, with the first trunk buffer right there. Signals use M1 to M7.
M8 and M9 carry power only.

Power grid
----------

The grid runs from the M1 and M2 rails to a mesh on M8 and M9, with M5
straps over each macro to reach its M4 supply pins. VDD and VSS bumps lie
on 50 um lattices offset from each other by 25 um in x and y, with a VDD
column through the die centre. There are 20 VDD and 24 VSS bumps over the
block.

M9 is vertical and has no strap between the bump columns. Under each column
it carries four 1.6 um straps of the column's net, 4 um apart from centre to
centre, so the group is 13.6 um wide and a 16 um pad lands on all four. The
groups of one net repeat every 50 um, and a VDD group and a VSS group
alternate every 25 um. The VSS groups at the west and east core edges have
three straps, because the fourth would fall outside the core. M8 is
horizontal with a 1.6 um strap of each net every 8 um, VDD and VSS
alternating 4 um apart, so each pad also covers two M8 straps of its own
net. The IR analysis models each bump as the contact of its pad with the M9
straps under it. The layers below M8, the bump phase and the sizing are
given in RONDAVEL-MRG power and IR.


Budgets
=======

Size
----

We count the flops from the unit structure as below, at 12 runs.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Unit
     - Count
     - Flops
   * - run queues
     - 12 x 5 x 139
     - 8,340
   * - key write buffers
     - 6 x 264 (data, address, enables)
     - 1,584
   * - value write buffers
     - 3 x (2 x 71 + 2)
     - 432
   * - ring register, pending and active copies
     - 478 + 473 + 473
     - 1,424
   * - ingest skid buffer and issue stage
     - 3 x about 400, and write pointers
     - 1,300
   * - egress queue
     - 8 x 393
     - 3,144
   * - fetch queue, read pipeline and output register
     - 8 x 81, 3 x 76, 392
     - 1,300
   * - key row registers and value read data
     - 2 x 256, 64
     - 600
   * - version filter
     - two stages and the previous record
     - 1,100
   * - merge control and tie resolver
     - matrix, winner, pointers, counts, flags
     - 600
   * - total
     -
     - about 19,800

The first synthesis (Yosys, flat, ASAP7 LVT at SS, ``flow/synth.tcl``, runs
record First synthesis and the run count) gave these counts. Cells include
buffers and macros, and the area is the Liberty area with the macros.

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 16 24

   * - ``RUNS``
     - Cells
     - Cells without buffers
     - Flops
     - Area (um2)
   * - 16
     - 88,696
     - 81,426
     - 23,876
     - 26,652
   * - 12
     - 73,624
     - 67,365
     - 20,168
     - 21,056

The hand-off sheet's figure of about 50,000 instances is an estimate, and it
accepts 12 to 16 runs after trial synthesis, so we build with ``RUNS = 12``,
which comes nearest. The plan is corrected to about 74,000 synthesized cells
at 12 runs and about 80,000 placed instances before hold repair. The flop
count is close to the tally, and the cells around the flops make up the rest:

* Every ASAP7 flop has only an inverted output (``DFFHQN``, and the scan
  flop ``SDFH`` likewise), so a flop that feeds another flop or a macro
  input directly costs an inverter.
* The run queues shift, with a select on every bit.
* The output queue holds about 3,100 flops.

Placement then adds the ``scan_en`` buffer tree, the clock tree with its
balancing cells and the setup repair, and hold repair comes on top of the
80,000. We never pad or cut function to move the count, and ``RUNS`` stays a
parameter from 12 to 16. The cell count in the locked limits is set at
100,000, and sign-off holds the synthesized count to 1.5 times that, so the
ceiling covers the corrected plan.

Merge loop timing
-----------------

The merge loop must close in 1,176 ps at SS. We take off 35 ps of setup
uncertainty, about 30 ps of derate on the unshared clock branches and 80 to
100 ps of flop overhead (clock to Q and setup), and divide by 1.05 for the
5% data derate. That leaves (1,176 - 35 - 30 - 100) / 1.05 = 963 ps, or
about 960 ps, for logic and wire. The loop needs about 20 levels (select
buffering, a 24-way AND-OR, a 64-bit compare, the matrix update and the
11-input winner AND). LVT gates take 42 to 44 ps at SS, so 20 LVT levels and
their wire do not fit, and the loop uses SLVT. We estimated about 14,000
SLVT instances at 16 runs, fewer at 12, against the 32% limit, which is
about 23,700 of the 74,036 cells of the 12-run synthesis. SRAM views are
typical only and carry a 10% derate, so a read takes about 240 ps before its
routing, and the key read path is split over two cycles (SRAM access, then
the row read bus).

Throughput
----------

Peak rate is one record a cycle. The sustained random-key workload must
reach 0.85 records per cycle. The workload uses all 12 runs, key lengths
uniform from 1 to 32 bytes of random bytes, one record in 64 a second version
of a key in another run, eight snapshots, the level flag clear, the write
DMA always ready, and credits answered 2 to 12 cycles after they are
returned. The read DMA sends for the run whose credit became usable first,
the first five beats of each run in any order. The testbench counts records
merged per 1,000 cycles from the first accepted beat to the end-of-merge
beat, prints it as ``FIGURE records_per_kcycle N`` and also prints the
cycles lost to each stall cause. The workload runs fail below 850.

850 holds for every 2,400-record workload run, and, with every credit
answered after 12 cycles, for the mean of several runs. A single such run
can read up to 1% lower.

These figures come from the bench on the RTL, run under ``signoff run
--only lock,design,bench,coverage,mutants`` at ``RUNS = 12``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Records
     - Cycles
     - Records per 1,000 cycles
   * - ``workload``
     - 2,400
     - 2,715
     - 883
   * - ``workload_slow_credits`` (every credit answered after 12 cycles)
     - 2,400
     - 2,758
     - 870
   * - ``ties``
     - 336
     - 8,612
     - 39

Built with ``RUNS = 16`` and run with 16 engine runs, the bench gives 873
and 870 for the two workload runs on the same 12-run case. The margin over
850 is small at 12 runs. In the ``workload`` run the bench
counts 170 cycles with ``rd_valid`` high and ``rd_ready`` low, 90 cycles
with a run of the mask starved and 252 cycles without output and without a
cause at the ports (ties, fetch). The causes overlap, and the losses come
from:

* Value banks. Each of the three value banks takes a write and a read for
  every record of its four runs, so it is busy 2 x 0.87 / 3 = 0.58 of the
  cycles on average, and a burst of winners from one bank meets its
  writes. Winners that all come from one key bank (two runs) or one value
  bank (four runs) are limited to 0.5 records per cycle (section Key store
  and value store).
* Key-bank conflicts between ingest writes, fetch reads and tie reads.
* Starvation, while credits are answered after 2 to 12 cycles and a run
  has only five queued records.
* Ties. A second version of a key of nine bytes or more makes a tie, so
  there are 1/64 x 24/32 = 0.0117 ties per record. A tie costs 5 cycles,
  or 6 when both runs are in one row (5 in 11 random pairs), so at most
  about 0.064 cycles per record, and less when another head wins meanwhile.

The ``ties`` case holds long keys on common 8-byte prefixes. Each long key
shared across runs costs one resolver pass for each tied pair, 5 or 6
cycles, and pairs are settled one at a time, so the rate falls to 39.
Slower credit answers or skewed runs also lower the rate.

Power and IR
------------

The static IR drop must be at most 3% per rail at 1.25 times the sustained
workload's power. Static drop scales with current, so the sign-off bar at
the workload's power is 3% / 1.25 = 2.4%. In shift, with every scan flop
toggling each cycle, the drop must also stay within 3%. Sign-off does not
cover that case, so the project checks it with a script.

SRAM power is the figure given in the requirements for one access a cycle
(2.5 mW for each 64x256 macro, 1.5 mW for each 128x64 macro), scaled by each
macro's access rate in the workload. At the measured 0.868 records per
cycle each record costs its banks a write and a read, so a key bank sees
2 x 0.868 / 6 = 0.29 accesses a cycle (tie reads aside) and a value bank
2 x 0.868 / 3 = 0.58. The macros then draw 6 x 2.5 x 0.29 + 3 x 1.5 x 0.58
= 7.0 mW, an estimate since it rests on these figures. The platform's macro
Liberty already charges 1.345 pJ on every clock edge (2.3 mW at 850 MHz), so
the IR run uses a copy of that view with this power removed, to avoid
counting it twice.


Verification status
===================

The self-checking bench has eleven runs (``workload``,
``workload_slow_credits``, ``ties``, ``tie_latency``, ``versions``,
``backpressure``, ``empty_runs``, ``jobs``, ``core_reset``, ``ring_reset`` and
``both_resets``). All of them pass on the RTL at ``RUNS = 12`` under
``signoff run --only lock,design,bench,coverage,mutants``. The same run gives
these figures.

=================================  ==============================
Measure                            Result
=================================  ==============================
line coverage                      100% (549 of 549)
branch coverage                    98% (157 of 160)
mutants caught, all                29 of 30
mutants caught, control            20 of 20
=================================  ==============================

``tie_latency`` runs each tie of the Tie resolver section beside the same
job without it, for runs in two rows and in one row, with all beats waiting
and with one run starved, and requires the cost of 5 and 6 cycles. The ring
block has a simulation of its own (``make ring-status-sim``), in which one
status path arrives up to a core cycle later than the others, over 500 ring
phases, and every status that an update writes must be one that the core
had.

The four-state script (``scripts/four_state_sim.py``) passes under the
power-up rule. With the ring reset at its minimum, a core release at 29.4 ns
passes, and a release at 4.7 ns, before the ring reset has acted, shows five
unknown outputs. All of these are RTL results.

One mutant survives, and we keep it as a known weakness. The first flop of
the core-in-reset synchronizer in the ring can be clocked on the falling
ring edge unseen, because the ring uses that bit only until the first status
snapshot after both resets, and half a ring cycle there changes no status
that the bench reads.
