=============
Bucket engine
=============

The bucket engine (``rp_bucket_engine``) takes the rows that leave the search
lanes, gives each one the next slot of its bucket, writes it into one of the
sixteen banks and sends every full bucket out on ``m_axis`` as four beats. At
the end of a batch it flushes the partial buckets. Rows of one bucket leave in
arrival order, while writes and reads of different rows run out of order
around bank collisions. This document describes how, cycle by cycle, and what
the protocol models found. Ports and stream formats are those of the interface
document and are not repeated here.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``rp_slot_assign``
     - Count tables, the two assignment stages (read, update), the write
       register of the assigned counts, the end-of-batch walk and the
       ``advance`` register
   * - ``rp_lane_queue``
     - One per lane: four waiting entries, the request register and the write
       register
   * - ``rp_bank_arbiter``
     - Grants of all sixteen banks, registered for the bank cycle
   * - ``rp_bank``
     - One per bank: address and write data selects and the SRAM wrapper
   * - ``rp_flush_reader``
     - List of pending fills, the candidate fill, the window of eight beat
       registers, the read path and the announcement of freed slots
   * - ``rp_out_stage``
     - The ``m_axis`` register and the reset marker

Slots and banks
===============

Every bucket has 16 slots, one fill. Slot j of bucket b is row j mod 4 of beat
j / 4. Beat k of bucket b lies in bank group (b + k) mod 4, row r in bank r of
that group, at word {b[7:2], k}. For example, slot 9 of bucket 0x2D is beat 2,
row 1, so it lies in group (1 + 2) mod 4 = 3, bank 13, word 0x2E. Each bank
word belongs to exactly one bucket and slot, since b[1:0] = g - k.

The four beats of a fill therefore lie in four different groups. The reader has
one read path per row position, shared by the four groups, and it can take a
row of any beat whose bank the lanes leave free. Spreading a fill over the
groups gives it four candidate banks per row position instead of one, which is
what lets a window of eight beats keep up with the output (see `Decisions`_).

Per bucket the engine keeps two counts modulo 32:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Table
     - Bits
     - Meaning
   * - ``assigned``
     - 256 x 5
     - Rows assigned since the batch started. A row with count c takes slot
       c mod 16; bit 4 of c is the row's fill parity.
   * - ``freed``
     - 256 x 5
     - Rows freed by beats that have left. Beat k of a fill with parity p sets
       it to 16p + 4k + 4.

A row with count c may be written when c - freed (mod 32) is below 16, that is,
when the previous fill's row in its slot has left. Otherwise it waits, marked
ineligible, until the reader announces the beat that held its slot.

A row for which c - freed reaches 32 would alias onto a free slot. It cannot
arise, because a waiting row sits in a lane queue (the request and write
registers only hold eligible rows), and four lanes of four entries hold at most
16 waiting rows. So lanes times queue depth must not exceed 16. A deeper
queue would need a sixth count bit, and a queue of five entries fails both the
pipeline model and the unit testbench (see `Model checking`_).

Rows on their way to the banks
==============================

The lane outputs are cycle 10 of the tile's pipeline. Cycle n here means the
work done in that cycle and registered at its end.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 10
     - Lane outputs are taken into the read stage when ``advance`` is high
   * - 11
     - Read stage: each lane reads ``assigned`` and ``freed`` of its bucket
       (256-way reads), compares its bucket with the update stage, the count
       write register and the earlier lanes, and notes whether the current
       announcement is for its bucket
   * - 12
     - Update stage: count = base + rows of the same bucket in earlier lanes,
       where base is the forwarded count when there is one and the table
       value otherwise. Eligibility is decided, the row is written into its
       lane queue, the new count goes into the count write register, and a
       16th row starts a pending fill
   * - 13
     - The oldest eligible entry moves into the lane's request register
   * - 14
     - The arbiter grants the bank; the granted request moves into the write
       register, and the next entry into the request register
   * - 15
     - The registered grant selects that write register for its bank, which
       writes at the end of the cycle

That is 15 cycles from the input beat to the bank write, measured in the unit
testbench (5 engine cycles from the lane output). The counts of cycle 12 reach
the table at the end of cycle 13, one cycle later than the update, to keep the
decode of the update stage off the table's write path. A row read in cycle 11
therefore takes its base from the update stage, else from the count write
register, else from the table.

Eligibility
-----------

Eligibility is decided in the cycle that writes the queue entry, from the
freed count as it is in that cycle, plus a beat announced in that cycle. The
read stage reads ``freed`` together with the announcement of its own cycle,
since the table only takes that announcement at the end of the cycle. The
update stage keeps this count current: while a row is held there, every
announcement for its bucket replaces it. In the cycle the entry is written,
the announcement of that cycle also counts. Once in the queue, an entry is
woken by an announcement of its bucket and of the beat that holds its slot.

For example, bucket 7 holds 16 unread rows and its next row, for slot 0, is in
the read stage in cycle 11. Beat 0 of bucket 7 left the window in cycle 10, so
its announcement is present in cycle 11 and the table changes at the end of
cycle 11. The read stage takes the announced count (4) instead of the table's
(0). Had the row been held in the update stage until cycle 20, each
announcement of bucket 7 meanwhile would have updated its count.

Stalls
------

``advance`` is a register. It is high in the next cycle only when the update
stage will be able to move then: every lane queue will have fewer than four
entries (counting the entry written and the entry moved to the request
register in this cycle, which uses this cycle's grant) and the pending fill
list has room for three cycles of pushes. The update stage holds its rows when
a lane queue is full or the pending list lacks room, and the read stage holds
behind it. Since ``advance`` already accounts for this, a row taken from the
lanes always finds the read stage free.

Requests and grants
-------------------

A lane presents one request a cycle from its request register. The bank's
grant comes back in the same cycle, so a granted request is replaced at once
and a lane can write one row every cycle. A request that loses stays and tries
again; the other entries wait behind it.

Each bank grants round robin among the lanes that want it. The reader takes
what the lanes leave: for each row position it gets the oldest window beat
that needs that row and whose bank no lane takes. When the head beat of the
window has waited four cycles with rows still unread, its banks are marked
urgent for the next cycle and the lanes lose them, so the reader is never
starved. The urgent flags are registered; a flag that is one cycle stale only
keeps a lane off that bank once more.

Fills and the window
====================

A fill becomes pending when its 16th row is written into a lane queue; the
fill enters the pending list a cycle later. The list holds up to 32 fills in
the order they completed, which keeps the fills of one bucket in order. Its
oldest fill moves into the candidate register.

The candidate starts only when none of its rows is still in a lane queue,
request register or write register, compared by bucket and fill parity. A
fill's rows are all assigned before the fill is pending, and the update stage
writes all its rows into the queues at once, so these places hold every row
that is not yet in its bank. Once started, the candidate's beats take window
places as they come free, one or more a cycle.

Each window beat register holds 512 data bits, its bucket, beat index, parity,
row mask, and per row an issued and an arrived bit.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work (a beat placed in the window at the end of cycle 0)
   * - 1
     - Its rows are candidates for their banks
   * - 1 and later
     - A row granted in cycle g is issued; the bank reads in cycle g + 1 and
       the row lands in the beat register at the end of cycle g + 2
   * - 4 and later
     - The head beat leaves for the output register once all its rows have
       landed, and ``m_axis_tvalid`` rises a cycle later; a beat of a full
       fill announces its four slots in the cycle after it leaves

The reader's fixed delay D is 6 cycles: with the reader and the output idle,
``m_axis_tvalid`` rises 6 cycles after the cycle in which the fill's last row
is written into its bank. The testbench subtracts D from the end-to-end
latency to report the latency to the bank write.

End of a batch
==============

The batch's end marker travels with its last group of rows through the read
and update stages. Once it has passed, ``advance`` stays low. When the update
stage has moved it, the lane queues, request and write registers and the
pending list are empty, and no candidate waits, every row of the batch is in a
bank and every full fill has been started. The read stage then walks the
buckets 0 to 255, one a cycle, in place of lane 0. For each bucket the update
stage sends a partial fill of ``assigned`` mod 16 rows, if there are any, to
the pending list. It holds the latest such fill back until it finds the next,
so that the last one can be marked as the batch's end; a batch without partial
fills ends with an empty beat instead. The partial fills start like any other,
take ceil(n/4) beats with the row mask set for the present rows, and announce
nothing.

When the end beat leaves the window, both tables are cleared two cycles later.
The next batch's rows reach the engine at least ten cycles after that beat is
taken, since the input opens only then.

Output register
===============

``rp_out_stage`` holds the beat on ``m_axis``, taking the window's head beat
whenever it is empty or its beat is taken, so one beat can leave every cycle.
Absent rows leave as zeros. After every reset its first beat is the reset
marker, and ``m_axis_tvalid`` is low while ``rst`` is high. While
``m_axis_tvalid`` is high and ``m_axis_tready`` low, the beat holds.

Outside a reset the output register loads only at an edge that presents a
beat. While ``m_axis_tvalid`` is low, ``m_axis_tdata``, ``tkeep``, ``tuser``
and ``tlast`` therefore keep the last beat that left, even though the
interface gives them no meaning then. The register drives those ports
directly, so the testbench checks the rule there. It is what the register's
clock gate saves, and a gate that stays open breaks it without changing any
beat.

``m_axis_tready`` must not reach a clock-gate enable. The port budget leaves
345 ps of the cycle outside the tile, and a gate's clock arrives about 150 ps
ahead of the registers' clock, with 85 to 120 ps of setup, so such a path
cannot close once the clock tree is built. The output register's gate
therefore opens whenever a beat is on offer (the reset marker or a complete
head beat, both decided from registers), and ``m_axis_tready`` only selects in
the data path between the new beat and the held one. In the reader, the 15
announcement bits load whenever the head beat is complete, and only
``announce_valid`` is set from the pop itself. The head pointers, the window's
valid bits, the free count and the head's wait count take the pop as a data
path enable. Every other gate enable in the engine is decided from registers,
and the engine has no other port input: its lane inputs come from the lanes'
output registers.

Decisions
=========

These choices were made in the design of the engine, beyond the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 95

   * - No.
     - Decision and reason
   * - 1
     - Beat k of bucket b lies in group (b + k) mod 4 instead of group b mod 4.
       With the plan's mapping a fill's four beats sit on the same four banks,
       and a window of eight beats reached only 0.77 to 0.78 rows per lane
       per cycle.
       This changes the architecture's slot mapping and needs the review the
       plan asks for.
   * - 2
     - Window of eight beats, the plan's first remedy. Four beats keep fewer
       rows in flight than the read latency needs; sixteen beats reached 0.82
       with the plan's mapping, at about 14,000 more cells.
   * - 3
     - A request register per lane that holds the row, so that a queue entry
       is free one cycle after it is written. The queue depth stays at four,
       which keeps the counts at five bits.
   * - 4
     - The reader picks its rows in the grant cycle, from the window, instead
       of from registered requests. This saves one cycle per beat in the
       window and the request registers.
   * - 5
     - The update stage can hold rows. ``advance`` is registered and accounts
       for the entries and pushes of the current cycle, so no row is lost.
   * - 6
     - Pending list of 32 fills with a push register in front; the room it
       reports leaves space for the pushes in flight. A list of 16 cost 0.03
       of sustained throughput.
   * - 7
     - Count writes, pushes, the lanes' ``full`` flags, the list's room flags
       and the urgent flags are registered, and the read stage keeps two more
       copies of its bucket address, to meet the clock. Each is covered by a
       forward or by the room it leaves.
   * - 8
     - Partial fills are found by walking all 256 buckets through the read
       stage, after all full fills have started. The walk takes 256 cycles
       and runs beside the output of about 576 flush beats.
   * - 9
     - ``m_axis_tready`` enters no clock-gate enable, only data path
       selects and ungated flops, because a gate's early clock leaves a path
       from the port no time. The output register costs one load mux a bit,
       and it is clocked while a beat waits under back-pressure.

Model checking
==============

Two Murphi models check the protocol before and beside the RTL
(``make -C model/murphi``, with rumur). Both run at 2 lanes, 2 bank groups,
beats of 2 rows, fills of 2 beats (counts modulo 8), lane queues of 2 entries
and a window of 2 fills, with one batch of a bounded number of rows. These keep
the design's ratios: lanes times queue depth equals the slots of a bucket, the
counts run modulo two fills, and the window holds two fills.

Each model runs in two configurations. With two buckets, rows of different
buckets meet on banks, in the queues and in the pending list, but a batch of 6
or 8 rows never takes a count past 7, so the counts never wrap. With one
bucket and a batch of up to 9 rows (messages) or 16 rows (pipeline), the
counts wrap while the output is held: a third fill reuses the slots and the
fill parity of the first, and in the pipeline model a fourth fill those of the
second. Only this configuration checks the bound of lanes times queue depth,
count aliasing, and an in-flight compare whose parity two fills share.

Both check ownership (no unread row overwritten, no slot read before its row
is written), data and order (each row leaves exactly once, and the rows of a
bucket in arrival order), that the engine is empty with its tables cleared
after the end beat, and deadlock: any reachable state from which no rule
changes anything is an error, and the only such state allowed is the end of
the batch.

The message model (``bucket_messages.m``) has the units exchange messages in
any order and with any delay: row assigned, row written to the queue, bank
request, grant, bank write, fill pending, fill started, bank read, beat left,
slot group announced, end of batch. A message that its receiver does not
expect is an error, for example a grant without a request, an announcement for
a beat that is not the bucket's oldest, or a third pending fill of one bucket.

The pipeline model (``bucket_pipeline.m``) fires one rule per clock cycle with
all stages, tables and registers of the RTL: lane outputs held by ``advance``,
the read and update stages with their forwards and bypass, the count write
register, queues, request and write registers, round robin per bank, registered
grants, bank contents, the push register, pending list, candidate, window,
read path, registered urgency, announcements, the walk and the output
register. Its inputs are the rows of each cycle (packed from lane 0, as the
input stream packs them), the end marker and ``m_axis_tready``. The output
register's load mux and the announcement fields that load on every complete
head beat change no cycle of the protocol, so the model is the same for
them.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 16 12 22

   * - Model
     - Buckets
     - Rows
     - States
     - Time
     - Result
   * - Messages
     - 2
     - up to 6
     - 17,260,532
     - 171 s
     - no error
   * - Messages
     - 1
     - up to 9
     - 5,548,172
     - 56 s
     - no error
   * - Pipeline
     - 2
     - up to 8
     - 2,098,039
     - 97 s
     - no error
   * - Pipeline
     - 1
     - up to 16
     - 709,879
     - 31 s
     - no error

Times are with three threads. Neither model found an error in the design as it
stands. Each was also run with one known fault put back (``make -C
model/murphi mutants``), and each fault was found:

.. list-table::
   :header-rows: 1
   :widths: 18 10 44 28

   * - Model
     - Buckets
     - Fault
     - Reported
   * - Messages
     - 2
     - Eligibility decided when the counts are read, not when the queue entry
       is written
     - deadlock
   * - Messages
     - 2
     - Fill started without the in-flight compare
     - slot read before its row was written
   * - Pipeline
     - 2
     - No announcement bypass on the count read
     - deadlock
   * - Pipeline
     - 2
     - A row held in the update stage does not follow announcements
     - deadlock
   * - Pipeline
     - 2
     - No count forward between the assignment stages
     - unread row overwritten
   * - Pipeline
     - 2
     - Fill started without the in-flight compare
     - slot read before its row was written
   * - Pipeline
     - 1
     - Lane queues one entry deeper than the counts allow
     - unread row overwritten

The deeper queue passes the two-bucket pipeline model (2,141,963 states, no
error), because its counts never wrap. That is why the one-bucket
configurations exist. The one-bucket message model with the deeper queue
reported an unread row overwritten once, after 17,392,152 states and 152 s,
but a second run had not reached it at the five-minute limit, so that fault
is left to the pipeline model and the unit testbench.

What the models leave out:

* Widths and sizes of the RTL: 4 lanes, 256 buckets, 16 banks, queues of 4, a
  window of 8 beats and a list of 32 fills. The message model also leaves out
  the stages and timing, and lets any requester win any bank.
* Data other than a row's sequence number, and the key and bucket search.
* Batches after the first. The tables must be clear after the end beat, which
  both models check, and the next batch starts from that state.
* Resets. A reset clears all control state at once, which the models start
  from.
* Fairness. A grant that one requester could lose forever is not a deadlock
  in the models; in the RTL round robin and the urgent head beat bound every
  wait.
* Long batches. With two buckets the batches stop at 6 and 8 rows, so the
  counts wrap only in the one-bucket runs, where no other bucket competes for
  banks, queue entries or the pending list. At 6 rows the pipeline model does
  not yet reach the fault of a held row that misses its announcement.
* In the pipeline model the room of the pending list counts a fill taken in
  the same cycle; the RTL leaves it uncounted and so stalls up to one cycle
  earlier.

Measured results
================

The unit testbench (``tests/unit/bucket_engine_tb.sv``, run by
``tests/unit/bucket_run.sh``) plays the lanes and checks every output beat
against the rows taken, bucket by bucket, and checks that a beat offered
without ``m_axis_tready`` stays unchanged until it is taken. It was run in
Verilator at ``LANES`` 4, 3 and 2 with seeds 1 to 3, and at ``LANES`` 4 also
in the team's four-state simulator; all cases passed.
``tests/unit/bucket_mutants.sh`` puts six faults into copies of the RTL, one
at a time, and each made the testbench fail:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Mutant
     - Fault
     - First report
   * - ``bypass``
     - No announcement bypass on the count read
     - hang in ``sustained``
   * - ``snoop``
     - A row held in the update stage ignores announcements
     - hang in ``sustained``
   * - ``forward``
     - No count forward between the assignment stages
     - no fill in ``latency``
   * - ``inflight``
     - Fill started without the in-flight compare
     - row out of order in ``one_bucket_every_cycle``
   * - ``depth``
     - Lane queues of five entries, one more than the counts allow
     - row out of order in ``one_bucket_every_cycle``
   * - ``hold``
     - Output register loaded without ``m_axis_tready``
     - beat changed under back-pressure in ``backpressure``

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Figure
     - Result
     - Goal
   * - Latency, input beat to bank write, no contention
     - 15 cycles
     - at most 16
   * - Reader delay D
     - 6 cycles
     -
   * - Peak, rows to four bank groups, no slot waits
     - 1.000
     - 1.0
   * - Sustained, 65,536 rows, uniform buckets, flush included, LANES 4
     - 0.822
     - at least 0.8
   * - Sustained, the same, LANES 3 and 2
     - 0.896 to 0.897, 0.947 to 0.948
     -

The sustained figure counts engine cycles from the first row taken to the end
beat taken; the tile adds the ten cycles of the search pipeline, which changes
it by less than 0.001. The tile's testbench gives 0.820 for its workload run,
a peak of 1.000 and 15 cycles to the bank write. The four-state simulator,
whose random numbers differ, gave 0.820 for the same unit run.

Size and timing
===============

The tile was synthesized at ``LANES`` = 4 at the slow corner (SS, 689.6 ps),
with registers kept as written and unit boundaries kept. The engine takes
about 48,000 of its 82,195 cells, with the 16 SRAMs counted as one cell each.
Synthesized alone, with its own port buffers, the engine came to 52,841
cells. The estimate of the synthesis, with wires, clock tree and port buffers
estimated, meets the clock with 2 ps to spare, on a path in a search lane.
Its latest paths from ``m_axis_tready`` end at the output register's valid
flop and the window's free count, with 17 ps to spare, where the committed
RTL had 25 ps, because the port now also drives the load mux of the 587
output bits. The synthesis times clock gates as if their clock came with the
registers', so it does not show the gate paths of ER-2 in the *Design
review* document.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flops
     - Plan's estimate
   * - ``rp_slot_assign``
     - 21,760
     - 3,980
     - 22,000
   * - ``rp_lane_queue`` (4)
     - 7,367
     - 3,492
     - 5,000
   * - ``rp_bank_arbiter`` and ``rp_bank`` (16)
     - 6,317
     - 272
     - 6,000
   * - ``rp_flush_reader``
     - 10,778
     - 4,994
     -
   * - ``rp_out_stage``
     - 1,792
     - 589
     -
   * - Flush reader and output stage together
     - 12,570
     - 5,583
     - 6,500
   * - Engine total
     - 48,018
     - 13,327
     - 39,500

The reader is over its estimate mainly by the window of eight beats (4,096
data flops against the plan's four beats), the lane queues by their request
registers, and the banks by the 128-bit write select of each bank. The load
mux of the output register added 79 cells to the output stage. Between two
runs the slot assignment moved by 729 cells with no change of its RTL, which
is the noise of the synthesis.

The placed tile, after the clock tree, was timed at the slow corner with
parasitics estimated from placement, on the engine before the change of ER-2.
The engine's closest paths then had these slacks, which are estimates:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Path
     - Slack at SS
   * - In-flight compare of the candidate fill into the candidate's gate
     - +143 ps
   * - 256-way count read into the update stage
     - +32 ps
   * - Reader's pick in the grant cycle
     - +43 ps

Cases for the testbench
=======================

Each fault that the models found becomes a case. The counterexamples are
scaled down; these are the same scenarios at full size.

**Slot freed as the next row reads the counts.** Bucket 7 receives 16 rows
while ``m_axis_tready`` is low, and another full fill ahead of it holds the
output register, so bucket 7's beat 0 waits in the window. The 17th row of
bucket 7 arrives, and ``m_axis_tready`` rises so that beat 0 leaves the window
in each cycle from a few before to a few after that row's count read (sweep the
delay). Every offset must end with all 17 rows out in order and no hang.

**Held row misses the announcement.** Bucket 7 holds a full unread fill behind
another fill in the output register. Six more rows of bucket 7 arrive on lane
0 in consecutive cycles: four fill lane 0's queue, all ineligible, and the
fifth is held in the update stage behind them. The output then opens, so beats
0 and 1 of bucket 7 leave on consecutive cycles while the fifth row is held.
All rows must leave in order.

**Same bucket in consecutive cycles.** Rows of one bucket arrive in every cycle
on several lanes, so that each group's counts depend on the previous group's,
which is not yet in the table. No two rows may share a slot, and every row
must leave once, in order.

**Fill started with rows in flight.** One bucket receives 32 rows back to back
while the output is stalled, so its second fill completes while its rows wait
ineligible in the queues. When the output opens, the second fill must start
only after its last row is written; its beats must carry those rows, not the
first fill's. A batch of a single beat, ended at once, checks the same at the
end of a batch.

**Counts that wrap.** One bucket receives a row on every lane in every cycle
while ``m_axis_tready`` is mostly low (``one_bucket_every_cycle``), so that
one fill waits unread, the next fill's rows fill every lane queue, and the
third fill's rows wait in the update stage with counts 32 apart from the
first's. Every row must leave once, in order. With queues of five entries the
lanes hold 20 waiting rows, a third-fill row's count minus the freed count
wraps below 16, and the row is taken as eligible and written over an unread
row. That is the mutant ``depth``.

**Output held under back-pressure.** While ``m_axis_tvalid`` is high and
``m_axis_tready`` low, the beat on the port must not change. The monitor
checks this in every case, and the mutant ``hold`` fails it.
