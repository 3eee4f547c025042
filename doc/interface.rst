=================
rp_tile interface
=================

The range-partitioner tile takes 128-bit rows on a 512-bit input stream and
sorts each row into one of 256 buckets by comparing its 64-bit key with 255
splitters. A bucket leaves on a 512-bit output stream as soon as it holds 16
rows, and at the end of a batch every bucket that still holds rows is flushed.
Software writes the splitters, opens the input and reads counters over a
register ring that runs on a clock of its own.

This document states what can be seen at the ports and registers. The
testbench is written from it, so every rule it must check is given here once.
How the tile does it is in the *rp_tile specification*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 55

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.45 GHz (689.6 ps)
   * - ``rst_n``
     - in
     - 1
     - none
     - Core reset, active low, asynchronous
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - Ring reset, active low, asynchronous
   * - ``s_axis_tdata``
     - in
     - 512
     - ``clk``
     - Four rows
   * - ``s_axis_tkeep``
     - in
     - 64
     - ``clk``
     - Row i is present when bit 16i is 1
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a batch
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Driven by a flop
   * - ``m_axis_tdata``
     - out
     - 512
     - ``clk``
     - Up to four rows of one bucket, driven by flops like every ``m_axis`` output
   * - ``m_axis_tkeep``
     - out
     - 64
     - ``clk``
     - 16 bits for each present row
   * - ``m_axis_tuser``
     - out
     - 10
     - ``clk``
     - Bits 7..0 bucket, bit 8 end of batch, bit 9 reset marker
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a fill
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - A flit is present
   * - ``ring_in_data``
     - in
     - 96
     - ``ring_clk``
     - One flit
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Driven by a flop
   * - ``ring_out_data``
     - out
     - 96
     - ``ring_clk``
     - Driven by flops
   * - ``scan_en``
     - in
     - 1
     - both
     - 1 only in scan shift
   * - ``scan_in``
     - in
     - 17
     - both
     - Chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``
   * - ``scan_out``
     - out
     - 17
     - both
     - Chain outputs

The tile has one parameter, ``LANES`` (2 to 4, default 4), the number of
search lanes. It changes the throughput and the value of the ID register,
nothing else at the ports.

The data outputs of a stream or of the ring (``m_axis_tdata``, ``tkeep``,
``tuser``, ``tlast`` and ``ring_out_data``) carry meaning only while their
valid signal is high. Inputs that come with a valid signal are ignored while
it is low.


Clocks, modes and resets
========================

There are two modes. In functional mode ``clk`` runs at 689.6 ps,
``ring_clk`` at 10 ns, and ``scan_en`` is 0. In scan shift both clocks run at
10 ns and ``scan_en`` is 1. Nothing in this document applies to scan shift.

Timing between the domains
--------------------------

Without a reset, ``s_axis_tready`` follows a CONTROL write of ``enable``, or a
``core_reset`` clear, within six ``clk`` cycles after the ring edge that
presents the write's response. A STATUS read shows the core as it was one to
two ring cycles before the edge that samples the read. Each of the three
handshakes with the core (see `Handshakes across a reset`_) closes within
eight ring cycles after the edge that samples its request.

Entering and leaving reset
--------------------------

Each reset port goes through a two-flop synchronizer on its own clock. Two
edges of that clock are named:

* edge A, the second rising edge after the reset port falls, and
* edge B, the second rising edge after the reset port rises.

The domain's internal reset is asserted from edge A to edge B. Registers take
their reset values at edge A+1 and keep them through edge B, and the first
normal update happens at edge B+1. A reset must be held low for at least four
cycles of its clock. The two resets are independent and can come in any order.

While a domain is in reset, its ports take and offer nothing, so no transfer
completes at edges A+2 to B+1. In the core, ``s_axis_tready`` and
``m_axis_tvalid`` are low in every cycle from edge A+1 to edge B+1. A transfer
at edge A+1 or earlier still completes on the port, because the port signals
come from flops loaded before the reset took effect, but the rows of an input
beat taken then are dropped. In the ring, ``ring_out_valid`` is low from edge
A+1 until the first flit taken after the reset reaches the output, and flits
sampled at edges A+1 to B are dropped.

What a reset of one domain does
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - State
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - Rows in the tile
     - Dropped. This includes every row taken at edge A+1 or earlier that has
       not left on ``m_axis``.
     - Kept
   * - Open batch
     - Dropped
     - Runs to its ``tlast`` beat and is flushed as usual
   * - ``s_axis_tready``
     - Low from edge A+1, and after the reset until the ring clears
       ``core_reset`` (see below)
     - Unchanged for an open batch. No new batch starts, because
       ``enable`` is cleared.
   * - ``m_axis``
     - ``tvalid`` low from A+1. The first beat after the reset is the
       reset marker, presented from edge B+1.
     - Unchanged
   * - Ring ports
     - Unchanged
     - No output, flits dropped, as above
   * - Splitters (flops and macros)
     - Kept
     - Kept
   * - CONTROL.enable
     - Kept
     - Cleared
   * - ``core_reset`` flag
     - Set
     - Kept in the core
   * - Counters
     - Cleared
     - Kept
   * - Handshakes in progress
     - See `Handshakes across a reset`_
     - See `Handshakes across a reset`_

A downstream block that sees ``m_axis_tvalid`` fall before the ``tlast`` beat
of a fill, or that has taken only part of a fill, closes that bucket when the
reset marker arrives. When a second core reset comes before the marker has
left, only one marker is sent.

After a ring reset, the ring's synchronizers for the core's status restart
from 0. Requests taken at edges B+1 to B+3 of the ring reset can therefore
read STATUS bits 0, 1 and 2 as 0 whatever the core holds, and software waits
four ring cycles after the reset before it trusts them.

The core_reset flag
-------------------

Every core reset, including the one at power-up, sets a flag in the core
domain, which the ring shows as STATUS bit 0. While it is set, the tile opens
no new batch (``s_axis_tready`` stays low with no batch open). Only the ring
clears it, by a write of 1 to STATUS bit 0.

The flag exists because a core reset can cut a batch in the middle. Upstream
may still hold the rest of that batch, and the tile cannot tell those beats
from the start of a new batch. If the input opened on its own after the reset,
the remainder would be sorted and flushed as if it were a complete batch. So
the input stays closed until software has brought upstream back to a batch
boundary and then clears the flag. The flag also tells software that a batch
was lost and that a reset marker went out.

A clear that the ring takes before a core reset ends never clears the flag
that the reset sets, so that a clear cannot erase the record of a later reset.
One taken in the ring cycle after the reset ends may be answered without
clearing as well. Software reads STATUS again after a clear and repeats it if
bit 0 is still 1.


Input stream
============

Rows
----

A beat carries four row positions. Position i occupies ``tdata[128i+127:128i]``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bits of position i
     - Content
   * - ``tdata[128i+63:128i]``
     - Key, compared unsigned
   * - ``tdata[128i+127:128i+64]``
     - Row pointer, carried along unchanged
   * - ``tkeep[16i]``
     - 1 when the row is present. The 16 keep bits of a row are equal, and
       only bit 16i is read.

Present rows are packed from position 0, so a beat carries rows 0 to k-1 for
some k from 0 to 4. The tile does not check this. A beat with no row is
allowed. The arrival order of rows is the order of beats, and position 0 first
within a beat. Data of absent rows is ignored.

Batches
-------

A batch starts with the first beat that the tile takes while no batch is open,
and ends with the next beat that has ``tlast`` set. That beat may carry rows or
none. A batch of one empty ``tlast`` beat is valid and produces only the end
beat on the output.

``s_axis_tready`` can be high in two situations only:

* a batch is open, its ``tlast`` beat has not been taken yet, and the tile has
  room, or
* no batch is open, the core sees CONTROL.enable set, the ``core_reset`` flag is
  clear, and the tile has room.

Once its first beat has been taken, a batch runs to its ``tlast`` beat whatever
CONTROL.enable does. After the ``tlast`` beat, ``s_axis_tready`` stays low
until the batch's end beat (``tuser[8]`` set) has transferred on ``m_axis``.
No beat of the next batch transfers at or before that edge.

The tile may lower ``s_axis_tready`` in any cycle to stall. Upstream keeps
``tvalid`` high and the beat unchanged until it transfers. With ``LANES`` below
4 the tile takes at most ``LANES`` rows a cycle, so a full beat needs more than
one cycle. Arrival order is kept, and ``tlast`` takes effect after the last
row of its beat.


Bucket of a key
===============

The splitters form a binary tree of eight levels. Level l has 2\ :sup:`l`
nodes. A key starts at node 0 of level 0. At node n of level l it is compared
with that node's splitter: a key below the splitter (unsigned) goes left, with
path bit 0, to node 2n of level l+1, and any other key goes right, with path
bit 1, to node 2n+1. The eight path bits, the first decision as the most
significant bit, are the bucket number.

When the splitters are written in sorted order as shown under `Splitters`_, the
bucket of a key is the number of splitters less than or equal to the key. Keys
below the smallest splitter go to bucket 0, and keys equal to a splitter go to
the bucket above it. Equal splitters are allowed. The tile does not check that
the splitters are sorted, and with unsorted splitters the path rule alone
decides.


Output stream
=============

Full fills
----------

A fill of bucket b is the bucket's rows since its last flush, in arrival order.
When the 16th row arrives, the fill leaves as four beats:

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 10 14 11 11

   * - Beat
     - Row positions 0 to 3
     - ``tkeep``
     - ``tlast``
     - ``tuser[7:0]``
     - ``tuser[8]``
     - ``tuser[9]``
   * - 0
     - Rows 0 to 3 of the fill
     - all ones
     - 0
     - b
     - 0
     - 0
   * - 1
     - Rows 4 to 7
     - all ones
     - 0
     - b
     - 0
     - 0
   * - 2
     - Rows 8 to 11
     - all ones
     - 0
     - b
     - 0
     - 0
   * - 3
     - Rows 12 to 15
     - all ones
     - 1
     - b
     - 0
     - 0

Row j of a fill goes to beat j/4 (rounded down), position j mod 4. Rows leave
exactly as they came in, key and pointer unchanged. The beats of one fill are
not interleaved with beats of any other fill, though ``m_axis_tvalid`` may drop
between them.

Partial fills and the end beat
------------------------------

After the ``tlast`` beat of a batch, every bucket that holds 1 to 15 rows
leaves as a partial fill. A partial fill of n rows takes n/4 beats, rounded up,
laid out as a full fill. The last beat carries the remaining rows from position
0, with ``tkeep`` set for the present rows only and ``tlast`` set. Absent
positions carry zeros.

The last beat of the batch has ``tuser[8]`` set. It is the last beat of the
last partial fill. When the batch leaves no partial fill, it is an empty beat:
``tdata`` 0, ``tkeep`` 0, ``tlast`` 1, ``tuser[7:0]`` 0, ``tuser[9]`` 0. A full
fill never carries ``tuser[8]``.

For example, take a batch that leaves 6 rows in bucket 3, 1 row in bucket
200, and no other partial bucket. Bucket 3 leaves as a beat of 4 rows and a
beat of 2 rows with ``tlast``, and bucket 200 as one beat of 1 row with
``tlast``. The two buckets may leave in either order, and whichever leaves
second has ``tuser[8]`` on its last beat.

Order
-----

* Rows of one bucket leave in arrival order, across fills and across batches.
* Fills of different buckets may leave in any order.
* Every beat of a batch leaves before the batch's end beat, and the next
  batch's beats come after it.

The reset marker
----------------

After every core reset, the power-up one included, the first beat on the
output is a reset marker: ``tdata`` 0, ``tkeep`` 0, ``tlast`` 1, and ``tuser``
0x200 (bit 9 set, all other bits 0). It is presented from edge B+1 and waits
for ``m_axis_tready`` like any other beat. With ``m_axis_tready`` held high it
transfers at edge B+2.

A beat with ``tkeep`` 0 is thus either the marker (``tuser[9]`` set) or the
empty end beat (``tuser[8]`` set).


Register ring
=============

The ring is a daisy chain of 96-bit flits on ``ring_clk``. A ring master sends
requests into the first node, and each node either takes a request or forwards
it. A flit carries a whole request or response, and there is no back-pressure.

Flit
----

Requests and responses have the same layout.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 95:88
     - Hop count
   * - 87
     - Response (0 request, 1 response)
   * - 86
     - Write (0 read, 1 write)
   * - 85:84
     - Status: 0 OK, 1 BUSY, 2 REFUSED. Requests carry 0, and 3 is never sent.
   * - 83:80
     - Reserved, sent as 0 and ignored
   * - 79:64
     - Register address
   * - 63:0
     - Data. A write request carries the write data and its response echoes
       it. A read response carries the register value.

Node latency and forwarding
---------------------------

A node has an input register and an output register, so every flit takes
exactly two ``ring_clk`` cycles from ``ring_in`` to ``ring_out``. A flit sampled
at edge t is presented on ``ring_out`` after edge t+1, and the next node
samples it at edge t+2. The node treats each flit as follows:

* a request with hop count 0 is taken, and leaves in the same slot as its
  response (response bit 1, status set, hop count 0, the write bit and address
  of the request, reserved bits 0),
* a request with a hop count above 0 leaves with the hop count less one,
* a response passes unchanged, and
* a cycle without a flit passes as a cycle without a flit.

A master reaches the k-th tile after it (counting from 0) with hop count k.
Every request is answered in its own slot, so two requests for the same tile
in consecutive cycles get responses in consecutive cycles.

Registers
---------

Every register has 64 bits of data. Unused bits read 0, and writes to them are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 20 9 12 47

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - R
     - 0x0204
     - Bits 7:0 ``LANES``, bits 15:8 version (2). The value is 0x0204 with
       four lanes. Release 1.1 reads version 1 (0x0104).
   * - 0x0001
     - CONTROL
     - RW
     - 0
     - Bit 0 ``enable``. Cleared by the ring reset.
   * - 0x0002
     - STATUS
     - R, W
     - Bit 0 is 1
     - Bit 0 ``core_reset`` (synchronized from the core), where writing 1
       starts a clear. Bit 1 quiesce acknowledge (synchronized). Bit 2
       ``armed`` (splitter writes are accepted). Writes to other bits are
       ignored.
   * - 0x0003
     - SNAPSHOT
     - R, W
     - 0
     - A write starts a snapshot, whatever its data. Bit 0 reads 1 while a
       snapshot runs.
   * - 0x0010
     - ROWS_IN
     - R
     - 0
     - Rows taken on ``s_axis``
   * - 0x0011
     - ROWS_OUT
     - R
     - 0
     - Rows sent on ``m_axis``
   * - 0x0012
     - FILLS_OUT
     - R
     - 0
     - Beats sent with ``tlast`` that carry at least one row (full and partial
       fills, not markers or empty end beats)
   * - 0x0013
     - BATCHES
     - R
     - 0
     - Beats sent with ``tuser[8]``
   * - 0x0014
     - STALL_CYCLES
     - R
     - 0
     - ``clk`` cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low
   * - 0x0015
     - BATCH_STALL_CYCLES
     - R
     - 0
     - The cycles of STALL_CYCLES in which a batch is open and its ``tlast``
       beat has not been taken (see `Batch stall cycles`_). 48 bits, like
       the other counters. Release 1.1 has no such register and answers
       REFUSED at this address.
   * - 0x0100 + h
     - SPLITTER h
     - W
     - none
     - The splitter of heap index h, 0 to 254

The reset values of the counters are those of the counters in the core after
a core reset. A read returns the copy of the last snapshot (see
`Counters and the snapshot`_). The splitters keep their values through both
resets.

Status
------

A request that is taken gets the first status that applies:

1. REFUSED for an unknown address (0x01FF included), a write to ID or to a
   counter, or a read of a splitter.
2. REFUSED for a splitter write while ``armed`` is 0.
3. BUSY when the action needs a handshake with the core that is still running:

   * a write to a splitter of levels 0 to 4 (h from 0 to 30) while the
     previous such write is in progress,
   * a write to SNAPSHOT, or a read of a counter, while a snapshot runs,
   * a write of 1 to STATUS bit 0 while the previous clear is in progress, and
   * a write to CONTROL that sets ``enable`` while a splitter write of levels
     0 to 4 is in progress.

4. OK otherwise.

A REFUSED or BUSY request changes nothing, and the master may simply send it
again. A write response echoes the data in every case. The data of a read
response is defined only when its status is OK. Writes of splitters of levels
5 to 7 are never BUSY, and a write that clears ``enable`` is always OK.

Splitters
---------

Splitters are write-only. Heap index h = 2\ :sup:`l` - 1 + n names node n of
level l. Indices 0 to 30 are levels 0 to 4, 31 to 62 level 5, 63 to 126 level
6, and 127 to 254 level 7. After power-up the splitters hold unknown values, so
software writes all 255 before the first batch. Neither reset changes them.

To place 255 sorted splitters s\ :sub:`0` <= s\ :sub:`1` <= ... <=
s\ :sub:`254`, software writes s\ :sub:`i` to the node with
i + 1 = (2n + 1) * 2\ :sup:`7-l`. In other words, the number of trailing zero
bits of i + 1 is 7 - l, and the bits above its lowest 1 give n. The median goes to the
root, and the 128 splitters with even i go to level 7.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 10 12 20

   * - Sorted index i
     - i + 1
     - Level l
     - Node n
     - Heap index h
     - Address
   * - 127
     - 128 = 1 x 128
     - 0
     - 0
     - 0
     - 0x0100
   * - 63
     - 64 = 1 x 64
     - 1
     - 0
     - 1
     - 0x0101
   * - 191
     - 192 = 3 x 64
     - 1
     - 1
     - 2
     - 0x0102
   * - 95
     - 96 = 3 x 32
     - 2
     - 1
     - 4
     - 0x0104
   * - 3
     - 4 = 1 x 4
     - 5
     - 0
     - 31
     - 0x011F
   * - 1
     - 2 = 1 x 2
     - 6
     - 0
     - 63
     - 0x013F
   * - 0
     - 1 = 1 x 1
     - 7
     - 0
     - 127
     - 0x017F
   * - 2
     - 3 = 3 x 1
     - 7
     - 1
     - 128
     - 0x0180
   * - 254
     - 255 = 255 x 1
     - 7
     - 127
     - 254
     - 0x01FE

As an example of a search, take s\ :sub:`i` = 256 (i + 1), that is 256, 512, up
to 65280, and the key 1000. Three splitters (256, 512 and 768) are not above
the key, so the bucket must be 3. The walk compares 1000 with s\ :sub:`127`,
s\ :sub:`63`, s\ :sub:`31`, s\ :sub:`15`, s\ :sub:`7` and s\ :sub:`3` (32768
down to 1024) and goes left six times. At level 6 it meets s\ :sub:`1` = 512
and goes right to node 1, and at level 7 it meets s\ :sub:`2` = 768 and goes
right again. The path is 00000011, bucket 3. The key 768 ends in bucket 3 too.

The armed rule
--------------

Splitters may change only between batches. STATUS bit 2 (``armed``) is 1 when
all of these hold:

* CONTROL.enable is 0,
* the synchronized quiesce acknowledge is 1, and
* the ring has seen the acknowledge at 0 at some ``ring_clk`` edge since the
  last accepted write that set ``enable``, or since the ring reset.

The core raises the acknowledge only when it sees ``enable`` low, no batch is
open, and its ``s_axis_tready`` flop is low. It drops it as soon as it sees
``enable`` high. The last condition of the rule keeps a stale acknowledge,
left high from before ``enable`` was set, from letting a write through.
Software polls STATUS until ``armed`` is 1 and then writes the splitters.

Counters and the snapshot
-------------------------

The six counters are 48 bits wide, count in the core domain, wrap at
2\ :sup:`48`, and are cleared by a core reset. The ring reads held copies. A
write to SNAPSHOT copies all six at the same ``clk`` edge, and SNAPSHOT bit
0 reads 0 again once the copy is done and its handshake has closed. Software
takes a snapshot, polls SNAPSHOT until bit 0 is 0, and then reads the
counters. Values read before the first snapshot after a reset of either domain
are not defined.

A row counts at the edge where its beat transfers. STALL_CYCLES counts every
cycle of stall, whether the cause is a full tile, a closed input after
``tlast``, a clear ``enable`` or the ``core_reset`` flag. Counters do not count
while the core is in reset.

Every counter registers what it sees at the ports for one edge before it
adds it, so a counter moves one edge after the cycle that it counts. A copy
loaded at edge s therefore holds the cycles and transfers up to edge s-2, and
those at edges s-1 and s go into the next copy. This lag is the same for all
six counters, so one copy always covers the same cycles in each of them. The
load edge is not visible at the ports. It lies between the ring's write to
SNAPSHOT and the first read of SNAPSHOT bit 0 as 0, and software sees the
copy as the counts at one instant in that interval.

Batch stall cycles
------------------

BATCH_STALL_CYCLES (new in release 1.2) counts the cycles of STALL_CYCLES in
which a batch is open and its ``tlast`` beat has not been taken. It shows how
long the input is held while a batch runs, whatever holds it: bank
collisions, full lane queues, or back-pressure on ``m_axis`` that has filled
the tile. The stalls of a closed input are left out, so STALL_CYCLES less
BATCH_STALL_CYCLES is the time upstream waited between batches.

The ports cannot tell every case apart. A stalled beat of an open batch and
the next batch's first beat waiting after ``tlast`` both show ``tvalid`` 1,
``tready`` 0 and ``tlast`` 0. The tile decides from its own batch state, which
follows the transfers as described under `Batches`_: a batch opens at the
edge where its first beat transfers, closes to new beats at the edge where
its ``tlast`` beat transfers, and ends at the edge where its end beat
(``tuser[8]``) transfers on ``m_axis``. A cycle counts when it starts with a
batch open and not yet closed, and ``s_axis_tvalid`` is high and
``s_axis_tready`` low in it. The cases at the edges of a batch follow.

.. list-table::
   :header-rows: 1
   :widths: 38 12 12 38

   * - Cycle with ``tvalid`` 1 and ``tready`` 0
     - STALL_CYCLES
     - BATCH_STALL_CYCLES
     - Reason
   * - First beat of a batch waiting (``enable`` clear, ``core_reset`` set,
       or the previous batch not yet ended)
     - counts
     - no
     - The batch opens only when this beat transfers
   * - Beat of an open batch held by banks or full lane queues
     - counts
     - counts
     -
   * - Beat of an open batch held because ``m_axis_tready`` is low
     - counts
     - counts
     - Back-pressure reaches the input once the tile is full
   * - The ``tlast`` beat itself, held
     - counts
     - counts
     - Its batch is open until the beat transfers
   * - Next batch's first beat, after the ``tlast`` beat and up to the edge
       where the end beat transfers
     - counts
     - no
     - The input is closed
   * - Any beat after ``enable`` was cleared in mid-batch, until the
       ``tlast`` beat transfers
     - counts
     - counts
     - The batch runs to its ``tlast`` beat whatever ``enable`` does
   * - Beat waiting after a core reset
     - counts
     - no
     - The reset ends the open batch, and ``core_reset`` keeps the input
       closed
   * - Beat of an open batch during and after a ring reset
     - counts
     - counts
     - The ring reset clears ``enable`` only, so the batch runs on

A cycle with ``tvalid`` low counts in neither, and neither counts a cycle in
which the beat transfers.

Resets act on BATCH_STALL_CYCLES as on the other counters. A core reset
clears it, and it holds only cycles that end at edge B+1 or later. Since the
reset drops the open batch, a beat offered from the first cycle after the
reset (the rest of the cut batch, say) counts in STALL_CYCLES alone until
software clears ``core_reset`` and a beat opens a new batch. A ring reset
neither clears nor stops the counters, and an open batch runs to its end
with its stalls counted. Only the copy is lost, as for the other counters,
so software takes a new snapshot after the ring reset.

A snapshot can be loaded in a cycle that counts, for example while
``m_axis_tready`` holds an open batch. That cycle is not in the copy (see
above), nor is the cycle before it. Both go into the next copy, in both
stall counters alike, so the difference of the two counters in one copy is
exact even while they run.

For example, take a batch of two beats whose second beat, carrying ``tlast``,
waits two cycles behind a bank collision, followed at once by the first beat
of the next batch. The flush of the batch is shown three cycles long to keep
the table short.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 10 24 19 19

   * - Edge
     - ``tvalid``
     - ``tready``
     - ``tlast``
     - Event
     - STALL_CYCLES
     - BATCH_STALL_CYCLES
   * - 1
     - 1
     - 1
     - 0
     - First beat transfers, batch opens
     -
     -
   * - 2
     - 1
     - 0
     - 1
     - ``tlast`` beat held
     - +1
     - +1
   * - 3
     - 1
     - 0
     - 1
     - ``tlast`` beat held
     - +1
     - +1
   * - 4
     - 1
     - 1
     - 1
     - ``tlast`` beat transfers, input closes
     -
     -
   * - 5
     - 1
     - 0
     - 0
     - Next first beat waits
     - +1
     -
   * - 6
     - 1
     - 0
     - 0
     - Next first beat waits
     - +1
     -
   * - 7
     - 1
     - 0
     - 0
     - End beat transfers on ``m_axis``
     - +1
     -
   * - 8
     - 1
     - 1
     - 0
     - Next first beat transfers, next batch opens
     -
     -

Over these edges STALL_CYCLES grows by 5 and BATCH_STALL_CYCLES by 2. In
release 1.1 only STALL_CYCLES existed, and it could not tell the two kinds of
wait apart.

Handshakes across a reset
-------------------------

Three actions cross from the ring into the core by a four-phase handshake: a
splitter write of levels 0 to 4, a snapshot and a ``core_reset`` clear. Their
outcomes when one domain is reset during the handshake are these:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Action
     - ``rst_n`` during the handshake
     - ``ring_rst_n`` during the handshake
   * - Splitter write, levels 0 to 4
     - Done once
     - Done in full or not at all. Software writes the splitters again.
   * - Snapshot
     - Done once, with the counts from before the reset or from after it
     - Done or not. Software takes a new snapshot.
   * - ``core_reset`` clear
     - The flag is set after the reset. A clear whose request reached the
       core before the reset began has cleared the flag by then, so STATUS
       bit 0 can read 0 and the input can open until edge A+1. Any other
       clear that the ring takes before the reset ends is answered without
       clearing.
     - Done or not, as STATUS bit 0 shows

No reset on either side creates a request of its own.


Where requests meet
===================

This section gives the outcome, or says that the order is free, wherever two
requests can meet on one address or resource.

Rows of one beat in one bucket
------------------------------

Rows of one cycle take consecutive places in their bucket's fill, in order of
position. Say bucket 5 holds 14 rows and a beat brings four more rows of
bucket 5. Rows 0 and 1 of the beat become rows 14 and 15 of the fill, which
then leaves with them in beat 3, positions 2 and 3. Rows 2 and 3 of the beat
become rows 0 and 1 of the next fill. Nothing here is free.

Lanes on one bank
-----------------

Rows of different lanes can need the same storage bank in one cycle. The bank
takes one of them and the others wait, which can stall the input. Because each
row's place in its fill is fixed when the row arrives, the order in which the
banks are written changes no output beat, only the time at which beats leave.

Each bank serves the lanes that want it in round-robin order, so a waiting row
sees at most one row of each other lane written into its bank before its own.
While no fill waits for the reader, this bounds the wait as seen at the ports.
A row that arrives in an idle tile and meets rows of k other lanes at its bank
is written at most k cycles later than it would be alone, however many rows
those lanes send. When the other lanes leave alone the banks of the fill's
other rows and of its first beat, the fill is then presented at most k cycles
later than in an idle tile, counted from the transfer of the beat that carries
the fill's last row (see `Figures measured by the testbench`_ for how the bank
write shows on the output). For example, bucket 0x03 holds 13 rows in an idle
tile. Its 14th row (slot 13, in bank 9) arrives on lane 3, while lane 2 sends a
row for bank 9 in that beat and in each of the next four. The 15th and 16th
rows arrive on lanes 0 and 1 of the second beat. The fill's first beat is
presented at most one cycle later than if lane 2 had sent nothing.

The reader against the lanes
----------------------------

Reads that build output beats share each bank with the lanes' writes. The
reader is never starved, so a fill that is due keeps making progress while
``m_axis_tready`` is high, even when every lane asks for the same bank in every
cycle. Fills of different buckets may leave in any order, and the fills of one
bucket leave in order.

A row for a slot that has not been read
---------------------------------------

A row can arrive for a bucket whose previous fill still waits to leave. The new
row then waits inside the tile until the beat holding the old row in that place
has transferred, and does not overwrite it. For example, with ``m_axis_tready``
low, bucket 9 fills and its four beats wait. Rows 0 to 3 of the next fill of
bucket 9 wait too, and the input stalls once the tile is full of waiting rows.
When beat 0 of the old fill transfers, the waiting rows move on. No row is lost
and the order rules above hold.

A slot freed while its next row is assigned
-------------------------------------------

A beat that leaves can free its four places in the same cycle in which a row
of the next fill of that bucket is being assigned. The row must still move on
once its place is free. Take bucket 7 with 16 unread rows. Its next row reads the
bucket's counts in one cycle, and in that same cycle beat 0 of the old fill
transfers and frees places 0 to 3. The row's waiting state is decided in the
next cycle, from the freed count as it is then, plus any place freed in that
cycle, and again in every cycle in which the row is held by a stall. So the row
is not left waiting for a free that has already happened. At the ports this
case looks like any other: every row leaves once, in order, and the tile does
not hang.

Splitter writes during a batch
------------------------------

Every row of a batch is sorted with the splitters that were in place when the
batch's first beat was taken. A splitter write is REFUSED while ``enable`` is
set and while a batch is open, even when the batch has no row inside the tile.
Two cases show why the open batch counts:

* A batch opens with four beats whose 16 keys all fall in bucket 5. The fill
  leaves, and upstream pauses without ``tlast``. Software clears ``enable``.
  No row is inside the tile, but the batch is still open, so the acknowledge
  stays low and splitter writes are REFUSED until the batch's end beat has
  left. Equal keys sent after the pause still land in bucket 5.
* A first beat arrives in the cycle when the core first sees ``enable`` low,
  while ``s_axis_tready`` is still high. The beat transfers and opens a batch,
  which runs to its ``tlast``. The acknowledge waits for the ``s_axis_tready``
  flop to be low, so it cannot rise in that cycle.

Since splitter writes are accepted only while ``armed`` is 1, a register file
is never written while a row may read it.

Back-pressure
-------------

While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, the beat holds. Rows
keep arriving until they must wait for places that are not yet read, or until
about 28 complete fills wait to leave (32 with two lanes), and then the input
stalls. No row is lost. STALL_CYCLES and BATCH_STALL_CYCLES both
count the cycles of stall while the batch is open.

End of batch
------------

After the ``tlast`` beat, every row of the batch that is still on its way is
stored before any partial fill leaves, so partial fills hold every row of the
batch. Full fills that were due before the end may leave before or between the
partial fills, but always before the end beat. A batch whose rows fill
their buckets exactly ends with the empty end beat.

Core reset alone
----------------

Consider beat 2 of a fill of bucket 9 waiting with ``m_axis_tready`` low when
``rst_n`` falls. From edge A+1 ``m_axis_tvalid`` is low and the beat is gone,
with every other row of the tile and the open batch. From edge B+1 the reset
marker is presented, and downstream closes bucket 9 when it takes it. The
splitters are kept. The input stays closed until the ring clears
``core_reset``, and an upstream beat presented in the first cycle after the
reset waits.

If upstream resumes the cut batch, its remainder waits at the closed input.
The master clears ``core_reset`` only once upstream is back at a batch
boundary, as explained under `The core_reset flag`_, so the remainder is never
flushed as if it were a complete batch.

Ring reset alone
----------------

Requests and responses for this tile and for tiles further on that are inside
the node, or arrive while it is in reset, are lost, and the master sends them
again after its time-out. Every request is safe to repeat. A request presented
in the first cycle after the reset (sampled at edge B+1) is taken normally,
except that STATUS bits 0 to 2 may read 0 as described above. Because
``enable`` is cleared, no new batch starts, but an open batch runs to its end
and its output is complete.


Figures measured by the testbench
=================================

The testbench prints one line for each figure, in the form ``FIGURE name
value``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 48 10

   * - Name
     - Run
     - Measured as
     - Goal
   * - ``sustained_rows_per_lane_cycle``
     - workload
     - Rows of one batch of 65,536 rows with keys spread evenly over the
       buckets (each key drawn at random, every bucket equally likely),
       divided by ``LANES`` and by the ``clk`` cycles from the first
       beat's transfer to the transfer of the batch's end beat, with
       ``m_axis_tready`` held high
     - at least 0.8
   * - ``peak_rows_per_lane_cycle``
     - peak
     - Rows per lane per cycle over back-to-back beats whose four rows go to
       four different banks and do not wait for a place, while no bucket
       completes a fill, so that the reader takes no bank. The run sends 960
       such beats, which bring each of the 256 buckets to 15 rows.
     - 1.0
   * - ``uncontended_latency_cycles``
     - latency
     - Cycles from a beat's transfer to the bank write of its rows, in an idle
       tile with ``m_axis_tready`` high
     - at most 16

The bank write cannot be seen at the ports. The latency run sends four beats
whose 16 keys all fall in one bucket, so that they fill it without any bank
collision, and measures the cycles from the transfer of the fourth beat to the
edge after which ``m_axis_tvalid`` is high with the fill's beat 0. The fourth
beat is sent once the first three have left the input stage. The run prints
that count minus the reader's fixed delay D, the number of edges from the edge
that writes a fill's last row into its bank to the edge after which its first
beat is presented, with an idle reader and output. D is given in the *Bucket
engine* document. The run says in its log that it subtracted D.
