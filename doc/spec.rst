=====================
rp_tile specification
=====================

rp_tile is the range partitioner of the sort offload chip. The chip carries
eight of these tiles, one behind each pair of memory channels, and each tile
splits the rows of a database table into 256 key ranges ahead of a merge sort.
A row is 128 bits wide. Its low 64 bits are the key, already normalized for
unsigned compare, and its high 64 bits are a pointer to the row.

Rows arrive four to a 512-bit beat and move west to east through the tile.
Each of four search lanes takes one row a cycle and walks it down its own copy
of a binary tree of 255 splitters. The top five levels of the tree sit in
flops and the last three in small two-clock register files. The bucket number
that comes out of the tree steers the row into one of sixteen 256x128
single-port SRAM banks. Every bucket owns one fill of 16 rows in the banks,
striped over the four banks of its group. An arbitration stage gives each bank
one access per cycle and keeps every bucket's rows in arrival order. When a
fill is complete, a flush reader reads it back and sends it out as four beats
on the output stream, with the bucket number in the user field. At the end of
a batch the reader flushes every bucket that still holds rows.

Software writes the splitters, opens the input and reads counters over a
register ring that runs on its own 100 MHz clock. The ports, stream formats,
registers and their rules are specified in the *rp_tile interface* document,
and are not repeated here.

The tile is one flat block on ASAP7 with a seven-layer metal stack (M1 to M7),
clocked at 1.45 GHz at the slow corner (SS, 0.63 V, 100 C). It holds 16 banks,
12 register files and 28,570 flops after synthesis. The layout flow removes
the 30 whose outputs nothing reads (the batch-end flag's ten pipeline stages in
lanes 1 to 3, where only lane 0's copy is used), and keeps 28,540 as scan
flops. The RTL of release 1.1 synthesizes to 84,352 standard cells, and the
routed layout of run SO7, which passed the whole sign-off, holds 108,016. Measured figures below name the run that gave them, and
runs/README.rst lists the runs. A figure that rests on the SRAM macros'
typical-only timing views (every path into or out of a macro) or on the
assumed macro powers (power and IR drop) is an estimate and is marked as one.


Modules
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Contents
   * - ``rp_tile``
     - Top level, instances and wiring only
   * - ``rp_reset_sync``
     - Reset synchronizer, one for each clock domain
   * - ``rp_in_stage``
     - Input register, gearbox for fewer than four lanes, batch control
   * - ``rp_lane``
     - One search lane (``LANES`` instances)
   * - ``rp_bucket_engine``
     - Groups the six units below
   * - ``rp_slot_assign``
     - Slot assignment for the 256 buckets
   * - ``rp_lane_queue``
     - Queue and write register of one lane (``LANES`` instances)
   * - ``rp_bank_arbiter``
     - Bank grants
   * - ``rp_bank``
     - Write and address selects and the SRAM of one bank (16 instances)
   * - ``rp_flush_reader``
     - Flush reader and its window of output beats
   * - ``rp_out_stage``
     - Output register and reset marker
   * - ``rp_config``
     - Register ring, configuration registers and handshakes, with
       ``rp_ring_node`` and ``rp_counters`` inside
   * - ``rp_sync_bit``
     - Two-flop synchronizer for a single bit
   * - ``rp_clock_gate``
     - Clock gate wrapper around ``ICGx2_ASAP7_75t_L``
   * - ``rp_ram_256x128``
     - Wrapper of the bank SRAM ``fakeram_256x128``
   * - ``rp_regfile_64x64``, ``rp_regfile_128x64``
     - Wrappers of the splitter register files ``fakeregfile_64x64`` and
       ``fakeregfile_128x64``

Every SRAM, clock gate and synchronizer is instantiated through its wrapper.
The six units of the bucket engine are described below at the level of their
operation. The cycle-by-cycle behaviour, the protocol between them and the
results of its model checking are in the *Bucket engine* document.


Units
=====

Input stage
-----------

``rp_in_stage`` registers each beat in cycle 0. With four lanes, row i of
the beat goes to lane i. With two or three lanes, a gearbox hands out
``LANES`` rows a cycle in arrival order, so peak throughput is still one row
per lane per cycle, and ``tlast`` takes effect only after the gearbox has
drained. The stage sends an end-of-batch marker down the lanes with the last
group of rows of a batch, or alone when the ``tlast`` beat is empty.

The stage also holds the batch control: a ``batch_open`` flop, a flag that
keeps the input closed after ``tlast``, the ``s_axis_tready`` flop and the
quiesce acknowledge. ``batch_open`` is set by the first beat taken and cleared
when the batch's end beat transfers on ``m_axis``, which the stage sees
directly at the port. ``s_axis_tready`` comes from a flop, so the stage
decides one cycle ahead whether it will have room for a beat, taking into
account that ``advance`` can hold the pipeline.

Search lanes
------------

Each lane holds its own copy of the splitters and walks one key a cycle down
the tree, carrying the 128-bit row beside it. Levels 0 to 4 (31 splitters) are
flops in the core domain. In cycle 1 a lane compares the key with the root and
with both level-1 splitters at once and selects the result, and in cycles 2 to
4 it selects the splitter of levels 2, 3 and 4 by the path so far and compares.

Levels 5, 6 and 7 sit in register files read on ``clk`` and written on
``ring_clk``: a ``fakeregfile_64x64`` of which level 5 uses words 0 to 31, a
second ``fakeregfile_64x64`` for level 6, and a ``fakeregfile_128x64`` for
level 7. Each of these levels takes two cycles, one to register the read
address and one to read the splitter and compare. The word read is the node
number, which is the path so far. The lane presents its row, bucket and the
end marker in cycle 10.

The whole search pipeline, with the input register, moves on one registered
signal, ``advance``, from the bucket engine, and holds when it is low. While it
holds, each register file's read address is taken from the row in that
level's data stage and not from the row behind it, so the repeated read
returns the held row's splitter.

All lanes' copies of a splitter are written together. The register files are
written straight from the ring domain. Flop splitters are written in the core
domain by a one-cycle pulse that ends a handshake from the ring.

Slot assignment
---------------

Slot assignment takes two cycles, a read in cycle 11 and an update in cycle 12
that forwards its result to the next beat. For every bucket it keeps two
counts modulo 32, the rows assigned and the rows freed by the reader. Rows of
one cycle take consecutive slots of their bucket in lane order, so the slots
of a bucket follow arrival order.

Slot j of bucket b is row j mod 4 of beat j / 4 of its fill. Beat k of bucket
b lies in group (b + k) mod 4, and row r of the beat in bank r of that group,
at word {b[7:2], k}. For example, slot 9 of bucket 0x2D is row 1 of beat 2, so
it lies in group (1 + 2) mod 4 = 3, bank 1 of the group (bank 13 overall),
word 0x2E. Each bank word belongs to exactly one bucket and slot. The four
slots of one output beat are in the four banks of a group at one word, and the
four beats of a fill are in four different groups. A fill is therefore written
and read without two of its rows meeting on a bank, and the reader finds each
row position of a fill in four banks instead of one.

A row whose slot still holds an unread row of the previous fill is not
refused. It goes into its lane queue marked ineligible and waits. Its
eligibility is decided in cycle 12, when its queue entry is written, from the
freed count as it is then plus any slot freed in that cycle, and again in
every cycle in which a stall holds it there. Once in the queue, an entry is
woken by the reader's announcements of freed slots, which also match an entry
written in the same cycle. When a bucket's 16th row since its last flush is
written into its lane queue, a full fill becomes pending for the bucket. At
most two full fills of one bucket are pending at a time, told apart by a fill
parity bit (bit 4 of the count).

A waiting row never runs two fills ahead of the freed count, which would make
its count alias onto a free slot. That holds because only lane queue entries
hold waiting rows, and lanes times queue depth (4 x 4) does not exceed the 16
slots of a bucket. A deeper queue would need a sixth count bit.

Lane queues
-----------

Each lane has a queue of four entries, a request register and a write
register. An entry holds the row, its bucket, its count (slot and fill parity)
and an eligible bit. Whenever the request register is free or its request is
granted, the oldest eligible entry moves into it with its bank and word (cycle
13). The bank's grant comes back in the same cycle (cycle 14). The granted
request then moves into the write register and the next entry into the request
register, so a lane can write one row every cycle and a queue entry is free one
cycle after it is written. A request that loses stays and tries again. The
engine lowers ``advance`` when any lane queue could overflow.

Bank arbitration
----------------

Each bank grants one access per cycle, in the cycle its requests arrive. It
takes the lane requests round robin and then the reader, and an aging override
gives the reader the bank when it has waited too long, so the reader is never
starved. The grant is registered, and in the next cycle it selects one lane's
write register (128 data bits and the word) for its bank. That registered
grant fans out to the 128 data selects of its bank.

Banks
-----

Sixteen banks, each a ``fakeram_256x128`` behind its write and address
selects. Group g holds banks 4g to 4g+3. The banks hold 4,096 rows, one fill
of 16 rows for each of the 256 buckets.

Flush reader
------------

The reader keeps a list of up to 32 pending fills in the order they
completed, which keeps the fills of one bucket in order. It starts the oldest
fill only when no row of that fill is still in flight. It checks this by
comparing the fill's bucket and parity with every lane queue entry, request
register and write register, so it cannot read a slot before its row has been
written. The started fill's beats take places in a window of eight 512-bit
beat registers, and each row is read whenever the lanes leave its bank free.
In the grant cycle the reader picks, for each row position, the oldest window
beat that needs that row and whose bank no lane takes. The bank reads in the
next cycle, and the row lands in its beat register at the end of the cycle
after. Once the head beat has waited four cycles with rows unread, its banks
turn urgent and the lanes lose them. Beats leave in order, and each beat of a
full fill frees its four slots.

After a ``tlast`` beat the input stays closed. Once the input register, the
search pipeline and the lane queues are empty, the reader flushes every
partial bucket, and the last beat of the batch carries the end flag. The input
opens again when that beat has left.

Output stage
------------

``rp_out_stage`` is the registered ``m_axis`` interface next to the east pins.
After every core reset its first beat is the reset marker.

Register ring and configuration
-------------------------------

``rp_ring_node`` is the ring node, a 96-bit input register and a 96-bit output
register on ``ring_clk`` with the request decode between them. ``rp_config``
holds the CONTROL and STATUS registers, the armed rule, the staging register
for flop splitter writes and the ring halves of three four-phase handshakes.
``rp_counters`` counts in the core domain and copies its six counters into
held registers when a snapshot is requested.


Pipeline and latency
====================

Cycle 0 ends with the edge at which the beat transfers. Each later cycle's
work is registered at its end.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Work
   * - 0
     - Beat transfers into the input register
   * - 1
     - Levels 0 and 1: three comparators and a select
   * - 2 to 4
     - Levels 2 to 4: select the splitter by the path, compare
   * - 5 to 10
     - Levels 5 to 7, two cycles each: read address to the register file,
       then read data and compare
   * - 11, 12
     - Slot assignment, read and then update, with the queue entry written
       in cycle 12
   * - 13
     - Lane request registered
   * - 14
     - Bank grant decided and registered, and the granted row moved into the lane
       write register
   * - 15
     - Write select drives the bank, which writes the row at the end of the
       cycle

A row is written 15 cycles after its beat transfers when no other request
stands in its way. With fewer lanes, each further group of ``LANES`` rows of a
beat is written one cycle later (16 cycles for a full beat at ``LANES`` = 2).
The limit is 16, because the upstream credit window is sized to it, so at four
lanes one cycle is spare. The testbench measures this figure at the ports
as the interface document describes.


Throughput
==========

At peak the tile takes one beat a cycle, which happens when the four rows of
each beat go to four different banks and no row waits for a slot. Sustained
throughput is lower for four reasons: rows of different lanes that meet on a
bank, the reader's share of the banks, rows waiting for their slot, and the
flush at the end of a batch, during which the input is closed.

Sustained throughput is defined over one batch of 65,536 rows with keys spread
evenly over the buckets, from the first beat taken to the batch's end beat,
flush included, as the interface document states. The flush adds about 576
output beats with the input closed, since each of the 256 buckets is left with
0 to 15 rows, which take 2.25 beats on average. At 0.8 the output port is busy
80% of the time inside a batch, so the reader must keep up with the port.

The planned arbitration fell short. With a window of four beats and lane
queues of four entries, the reference model's throughput estimate gave about
0.70, because the reader's reads take bank cycles from the lane writes and a
window of four beats has no slack. The engine therefore has a window of eight
beats, spreads the four beats of a fill over the four bank groups, keeps up to
32 pending fills and gives each lane a request register (see the *Bucket
engine* document). Measured on the RTL at ``LANES`` = 4:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Unit testbench
     - Tile testbench, run SO4
     - Goal
   * - Peak, rows per lane per cycle
     - 1.000
     - 1.000 (``peak``)
     - 1.0
   * - Latency, beat taken to bank write, no contention
     - 15 cycles
     - 15 cycles (``latency``)
     - at most 16
   * - Reader delay D, last bank write to ``m_axis_tvalid``
     - 6 cycles
     - not measured, D taken from the unit testbench
     -
   * - Sustained, 65,536 rows, flush included
     - 0.822
     - 0.8203 (``workload``, 19,974 cycles)
     - at least 0.8

The unit testbench counts from the lane outputs and was run with three seeds
(*Bucket engine* document, Measured results). The tile's testbench measures at
the ports, in the sign-off command's bench check of run SO4. The bank write
cannot be seen there, so its latency is the end-to-end figure less the D that
the unit testbench measured.

These remedies cost cells. In the first synthesis at ``LANES`` = 4 (run S1),
the bucket engine took about 47,300 of the tile's 81,455 cells, against the
39,500 that the cell budget below gives its units, and about 52,800 when it
was synthesized alone with its own port buffers. The window of eight beats
alone holds 4,096 data flops. With the output register's load mux, which keeps
``m_axis_tready`` out of every clock-gate enable, the frozen RTL synthesizes to
84,515 cells with each of the 28 macros counted as one, of which the engine
takes about 49,500 (run SO4's synthesis).

The batch size matters. A batch of 4,096 rows would take about 1,219 + 576
cycles and reach only about 0.57, which is why the figure is defined over a
large batch. A flush that overlaps the start of the next batch remains a
further remedy, which the design does not need at 0.82.


Clocks and clock gating
=======================

``clk`` (689.6 ps) drives everything but the ring and the write side of the
register files. ``ring_clk`` (10 ns, asynchronous to ``clk``) drives the ring
node, the configuration registers, the staging register and the write ports
of the register files. In scan shift both clocks run at 10 ns.

Every register bank of eight or more bits that has a load enable sits behind
an ``rp_clock_gate``. That includes the splitter flops, which are written only
between batches, the pipeline registers of the lanes, the queue entries and
the window. The gate's enable is the load condition ORed with the domain's
reset, so that a synchronous reset reaches gated registers. The registers that
hold the data of a crossing (the splitter staging register, the core's copy of
it and the counter snapshot) have no reset, and their gates leave it out so
that a reset cannot change them while the other side reads. The test enable is
``scan_en``, which makes every gate transparent during scan shift.

Each of the 40 macro clock pins has a gate of its own, an
``rp_macro_clock_gate`` placed beside the pin, so that a macro's clock runs
only in cycles that can access it. The kit's macro views charge their clock
pins on every edge, whether the macro is accessed or not, and in run SO6 those
pins took 112.4 mW of the tile's 206.7 mW at TT. Every enable comes from a
register, so it is settled early in the cycle, and none comes from
``advance``, which arrives late.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Pin
     - Enable
     - Why it covers every access
   * - bank ``clk``
     - the bank's ``bank_enable`` flop (registered grant or read)
     - The same flop drives the bank's ``ce_in``, so every write and every
       read of the bank falls in a cycle whose clock runs.
   * - register file ``rclk``
     - the valid flop of the stage that presents the level's address (stage
       4, 6 or 8 for levels 5, 6 and 7)
     - A read that moves a row on needs that stage valid. In a stall the file
       reads again the address of the row in its data stage, whose word it
       already holds, so that read is left out (DR-25).
   * - register file ``wclk``
     - the ring side's write enable of that level
     - The same signal drives ``wen_in``.

While its clock is stopped a macro keeps its contents, and its read data
output holds the word of its last read. The flush reader takes a bank's data
in the cycle after the read, and a lane takes a level's splitter in the cycle
after it left the address stage, so neither reads a held word that a skipped
clock would have changed. The gates have no reset term, because a macro has
no state that a reset clears, and a clock in reset would only charge an idle
pin. Their test enable is ``scan_en``, as for the other gates, so every macro
clock runs during scan shift.

The gate alone drives a pin of about 25 fF, and the tree builder buffers no
net with a single sink. The x2 gate of ``rp_clock_gate`` would give that pin
148 ps of slew at SS (96 ps at TT) against the 60 ps clock slew limit, so the
macro gate is the library's ``ICGx8DC``, which gives 40.6 ps at SS, 26.6 ps at
TT and 19.3 ps at FF and adds 34.7, 24.6 and 18.5 ps of delay (Liberty tables
at 30 ps of input slew, without the wire). Its delay is taken out of the
macro's branch of the tree, as the Clock tree section describes. The twelve
``wclk`` gates stay on the ring clock's tree, whose builder sizes them itself
(``ICGx2`` in SLVT in run K1) and drives each pin through a ``BUFx12``.

Signals cross between the domains in two ways only. A single bit crosses
through an ``rp_sync_bit``, whose first stage feeds nothing but its second.
Wider data crosses only as held data, stable for at least two cycles of the
receiving clock before a synchronized four-phase request or acknowledge lets
the other side use it. The crossings are these:

* CONTROL.enable into the core, and the ``core_reset`` flag and the quiesce
  acknowledge into the ring,
* the request and acknowledge of three handshakes, for a flop splitter write,
  a snapshot and a ``core_reset`` clear,
* the staging register (heap index and 64-bit value) into the core, and the
  held counter copies into the ring.

The register files are written on ``ring_clk`` and read on ``clk``. Their
words change only while no batch is open, so a read never overlaps a write of
the same word with a result that matters. Every crossing, in both directions,
is constrained with a maximum delay of 689.6 ps (one ``clk`` period), measured
without clock latency, and has no hold check.


Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous at the ports. Each domain has an
``rp_reset_sync`` of two flops, whose output is an active-high reset for that
domain. Every flop with a reset resets synchronously, because the ASAP7 scan
flops have no asynchronous reset. Data registers that need no reset (rows,
keys, splitters and memory data) have none, nor has the core half of the
handshakes below.

A reset of one domain alone leaves the other running. The core reset drops the
rows and the open batch but keeps the splitters, and sets the sticky
``core_reset`` flag that keeps the input closed until software has cleared it.
The ring reset clears the ring's registers, and with them ``enable``, so no new
batch starts, while an open batch runs to its end. The exact timing and
outcome of each reset at the ports are given in the interface document.

After every core reset the output stage sends the reset marker, which lets
the downstream block close a bucket that the reset cut short.

All three handshakes are four-phase. Their requests are ring flops, which
only the ring reset clears and no reset sets. The core half of each
handshake, its request synchronizer and its acknowledge (``split_ack``,
``snapshot_ack`` and ``clear_ack``), takes no core reset. These flops follow
the ring's requests through a core reset, so an acknowledge never falls while
its request is high and no handshake closes twice. The ring reset clears the
requests, and the core half follows within four ``clk`` cycles. At power-up
these flops are unknown until then.

A flop splitter write that the core takes during a core reset gives no write
pulse, because the pulse register (``split_valid_q``) is reset, and the write
is taken again after the reset. The acknowledge rises only after the pulse. A
snapshot taken during a core reset copies the counters as they are at that
edge, which gives the counts from before the reset or from after it.

A clear that the ring took before a core reset ended must not erase the
``core_reset`` flag that the reset sets. The core reset therefore also sets a
stale flag (``clear_stale``), and a 5-bit count (``settle_count``) runs from
edge B, the last edge of the reset as the interface document names it.
``sync_settled`` rises 22 ``clk`` cycles after edge B (15.2 ns), and the stale
flag falls at the first edge after that at which the clear request's
synchronizer reads 0. A clear request seen while the stale flag is set is
acknowledged without clearing. The 22 cycles cover any clear that the ring
took before edge B. The ring raises the request one ring cycle (10 ns, 14.5
``clk`` cycles) after the edge that takes the write, and the synchronizer adds
two cycles, so such a request is seen by cycle 17 after edge B at the latest,
five cycles before ``sync_settled`` rises. A clear taken at the first ring edge
after edge B may fall inside the 22 cycles, and one taken later never does.


Configuration
=============

Parameter
---------

``LANES`` (2 to 4) is the only parameter. It was set after the trial
synthesis to whichever of 2, 3 and 4 came nearest 80,000 cells. Run S1 gave
52,845, 67,189 and 81,455 cells, so the tile is built with four lanes. The
gearbox must still work at 2 and 3. The sign-off command runs the tile's
testbench at four lanes only. CI also runs it on copies of the RTL whose
``rp_tile`` has ``LANES`` set to 2 and 3 (``tests/lanes_run.sh``), and runs the
search-path unit testbench at 4, 3 and 2 (``tests/unit/search_run.sh``).

Splitters and batches
---------------------

Splitters change only between batches. A batch starts with its first beat only
while the core sees ``enable`` set and the ``core_reset`` flag clear, and once
started it runs to its ``tlast`` whatever ``enable`` does.

The core's quiesce acknowledge is high only when ``enable_core`` (the
synchronized ``enable``), ``batch_open`` and the ``s_axis_tready`` flop are all
low. ``batch_open`` matters because a batch may hold no row inside the tile for
a while, for instance when upstream pauses after a full fill has left, and the
rows that follow must still meet the same splitters. The ``s_axis_tready`` flop
matters because a first beat can transfer in the very cycle in which the core
first sees ``enable`` low. The ring accepts a splitter write only when
``enable`` is clear and it has seen the acknowledge fall since ``enable`` was
last set and rise again, which keeps a stale acknowledge from letting a write
through.

A splitter write to levels 5 to 7 writes the register files of all lanes in
the ring cycle in which the request is taken. A write to levels 0 to 4 loads
the staging register and starts a handshake, and the core writes all lanes'
flops in one cycle when it sees the request. A CONTROL write that sets
``enable`` is answered BUSY while such a handshake runs, so the last flop write
is in place before a batch can start.

Counters
--------

The counters count in the core and are cleared by the core reset. A snapshot
copies all of them in one core cycle into held registers, which the ring then
reads at leisure. So the six values always belong to the same instant.

The sixth counter, BATCH_STALL_CYCLES, came with release 1.2 (release 1.1 had
five). It counts the cycles in which the input is held while a batch is open
and its ``tlast`` beat has not been taken. STALL_CYCLES cannot show that,
because it also counts the input held closed between batches. The ports
cannot tell a stalled open batch from the next batch's first beat waiting
after ``tlast``, so the input stage hands its ``batch_open`` and
``input_closed`` registers to the counters, and the event is registered from
them and the port signals like the other counters' events.


Scan
====

The design is fully scanned. Every flop becomes a scan flop, and the chains
hold at most 2,000 flops each and do not mix clocks. In run SO4's layout
chains 0 to 15 hold the 28,259 flops on ``clk``, 1,754 to 1,767 a chain, and
chain 16 the 281 flops on ``ring_clk``. The chains are stitched by location
after a first global placement, and a chain never ends on the first stage of a
synchronizer. Until they are stitched, ``scan_out`` is tied low in the RTL.
Clock gates take ``scan_en`` on their test input. The SRAMs and register files
are not scanned. The project's scan shift simulation of run SO4's routed
netlist shifted a walking bit through all 17 chains without an error. Release
1.2's ECO adds its 97 flops to chain 6, which then holds 1,864 flops, and
leaves the other chains as they were.


Cell budget
===========

The plan's budget below is for ``LANES`` = 4, before repair, with every flop
counted as a scan flop. The area estimate takes 0.365 um\ :sup:`2` for a scan
flop (``SDFHx1``, 1.35 by 0.27 um) and 0.075 um\ :sup:`2` on average for every
other cell, since the common two- and three-input gates of the library measure
0.06 to 0.13 um\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Unit
     - Flops
     - Cells
     - Area (um\ :sup:`2`)
   * - Splitter flops, 4 lanes x 31 x 64 bits
     - 7,936
     - 8,100
     - 2,900
   * - Search logic and row pipeline, 4 lanes
     - 6,300
     - 19,000
     - 3,250
   * - Input stage
     - 600
     - 1,000
     - 250
   * - Slot assignment, 256 buckets
     - 2,600
     - 22,000
     - 2,400
   * - Lane queues and write registers, 4 x 5
     - 3,000
     - 5,000
     - 1,250
   * - Arbiters and bank selects, 16 banks
     - 300
     - 6,000
     - 550
   * - Flush reader, window and output stage
     - 3,200
     - 6,500
     - 1,400
   * - Ring, configuration, counters and crossings
     - 1,300
     - 3,000
     - 600
   * - Clock gates, about one for 16 flops
     -
     - 1,600
     - 450
   * - Total
     - about 25,200
     - about 72,000
     - about 13,050

Slot assignment was the largest and least certain item, because its count
came from a stand-in for the bucket table. Synthesis of the frozen RTL (run
SO4's synthesis) gave the counts below, with each macro counted as one cell.
Slot assignment came in 539 cells (2.5%) over its budget, and the flush reader
and output stage took nearly twice theirs, mostly for the window of eight
beats. The 306 clock gates are counted in their units.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Unit
     - Flops
     - Cells
     - Budget (cells)
   * - Search lanes with their splitter flops and 12 register files
     - 13,348
     - 29,629
     - 27,100
   * - Input stage
     - 1,038
     - 2,667
     - 1,000
   * - Slot assignment
     - 3,980
     - 22,539
     - 22,000
   * - Lane queues and write registers
     - 3,492
     - 7,439
     - 5,000
   * - Arbiter and bank selects with the 16 banks
     - 272
     - 6,568
     - 6,000
   * - Flush reader, window and output stage
     - 5,583
     - 12,903
     - 6,500
   * - Ring, configuration, counters, reset synchronizers and ports
     - 857
     - 2,744
     - 3,000
   * - Bucket engine's own wiring
     -
     - 26
     -
   * - Total
     - 28,570
     - 84,515
     - about 72,000

The cells take 13,954 um\ :sup:`2` after synthesis against the budget's 13,050.
Scan flops, the clock tree, buffering and hold repair bring run SO4's routed
layout to 107,401 cells and 18,446 um\ :sup:`2`. At most 28% of the cells may
be SLVT, and LVT is not restricted. SLVT cells are 3.4% of the synthesized
cells and 9.2% of the routed ones (run SO4).


Floorplan
=========

Outline
-------

The core is a rectangle 1.5 wide by 1 high at 63% starting utilization, where
utilization counts the macros and the synthesized cells together over the core
area. The outline was fixed at RTL freeze from the synthesis of the frozen RTL
(``LANES`` = 4, 82,167 cells and 28 macros), and the floorplan script now
places exactly this outline.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um\ :sup:`2`)
   * - 16 banks, ``fakeram_256x128``, 16.72 x 84 um each
     - 22,472
   * - 8 register files ``fakeregfile_64x64``, 8.36 x 28 um each
     - 1,873
   * - 4 register files ``fakeregfile_128x64``, 8.36 x 33.6 um each
     - 1,124
   * - Cells after synthesis of the frozen RTL (run SO3)
     - 13,854
   * - Total
     - 39,322
   * - Core at 63%
     - 62,416

The core height is a whole number of 0.27 um rows and its width a whole number
of 0.054 um sites. The die adds a margin of 16 rows (4.32 um) on every side,
which puts the core's corner on both the row grid and the M4 track grid, and
the die is exactly 1.5 to 1. The smallest such core that holds 62,416 um\ :sup:`2`
is the outline below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 317.520 x 211.680 um, from (0, 0)
   * - Core
     - 308.880 x 203.040 um, from (4.320, 4.320) to (313.200, 207.360)
   * - Core rows
     - 752 rows of 5,720 sites
   * - Utilization at the start of placement
     - 62.9% (run SO4)

The fanout limit came after the freeze and added 100 um\ :sup:`2` of cells to
the synthesis (13,954 um\ :sup:`2` in run SO4's synthesis), so placement now
starts at 62.9% of the same core instead of 62.7%.

Scan flops, the clock tree, buffering and hold repair then raise the cell area.
In run SO4's routed layout the cells take 18,446 um\ :sup:`2`, and with the
macros' 25,468 um\ :sup:`2` the core is 70.5% full.

Regions
-------

The regions follow the rows from west to east.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Region
     - Width
     - Contents
   * - West
     - about 99 um
     - Four lane stripes, lane 0 at the north. In each stripe, the input slice
       and levels 0 to 4 sit near the pins, then the three register files in a
       row, pins facing west (R0). East of the stripes, next to the bank field,
       are slot assignment, the lane queues and the write registers. The ring
       node and configuration sit near the north edge.
   * - Bank field
     - about 190 um
     - Sixteen banks in eight columns of two, with a channel of cell rows
       between the two bank rows
   * - East strip
     - about 14 um
     - Flush window and output stage, next to the ``m_axis`` pins

The register files are 8.36 um wide, so east-west signals cross them on M6.

The bank field
--------------

Each group of four banks is a block of two columns by two rows. The left column
is mirrored (MY), so the pins of both columns, on their M4 left edges in R0,
face a common vertical channel between them. That channel holds the group's
write and address selects and its part of the read mux. Groups abut
with their pinless edges. A channel must be at least 14 um wide, because
narrower rows beside a macro get no tap cells. So the field is 8 x 16.72 +
4 x 14 = 189.8 um wide. The two bank rows take 168 um of the 202 um height. The
banks sit against the north and south core edges, and the horizontal channel
between them is about 34 um high.

Because the bank field takes almost two thirds of the width, the logic cannot
be packed into the west. The density of each region at the start of placement
is estimated like this:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Region
     - Free area (um\ :sup:`2`)
     - Cells (um\ :sup:`2`)
     - Density
   * - West
     - about 15,500
     - about 11,000
     - about 70%
   * - Bank field channels
     - about 15,900
     - about 600
     - under 5%
   * - East strip
     - about 2,800
     - about 1,450
     - about 52%

The west's free area is its 99 x 202 um less the register files and about
1,500 um\ :sup:`2` of halos around them. The west is the tight region. The
channels are not blocked, so global placement may spread the logic next to the
bank field into the west end of the horizontal channel. The first placed run's
density map decided that the outline needed no more width at RTL freeze.

The placer filled the regions differently from this plan. In run SO4's layout
the bank field spans x = 96.0 to 294.4 um with group channels of 16.1 um and a
horizontal channel of 35 um, so the west is about 92 um wide and the east strip
about 19 um. Counted from the cell positions in its routed DEF, the lanes, the
input stage and the ring sit in the west as planned, and 87% of the bank
selects' cells lie in the group channels. Slot assignment and the lane queues
did not fit beside the lanes. Of slot assignment's cells, 41% lie in the
horizontal channel, 35% in the east strip and 22% in the group channels, and
of the lane queues' cells 56% lie in the horizontal channel and 42% in the
group channels. The arbiter is one instance for all 16 banks, and 77% of its
cells lie in the horizontal channel near the middle of the field.

Tracks over the bank field
--------------------------

Banks block M1 to M4, and M5 and M7 run north-south, so M6 is the only layer
on which a wire crosses a bank column from west to east. The two bank rows are
168 um high, which gives 2,625 M6 tracks at the 0.064 um pitch. With the grid
at its ceiling of 30% of the tracks, 1,837 remain, and with the grid as built
(26.7% of the tracks under its M6 straps, see Power grid), about 1,920
remain. The wires that cross the field are these:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Wires crossing a bank column
     - Count
   * - Lane write registers, 128 data bits for each of 4 lanes
     - 512
   * - Lane requests (valid, bank and word) and grants, 4 lanes
     - 56
   * - Read data, muxed group by group into one 512-bit bus
     - 512
   * - Reader's needs and picks for 8 window beats, their groups, urgent
       flags and the four read words, decided in the grant cycle
     - about 140
   * - Slot frees, pending fills and the in-flight check
     - about 100
   * - Total
     - about 1,320

That is about 72% of the tracks left by a grid at its ceiling, and about 69%
of those left by the grid as built. The horizontal channel adds about 700 M4
tracks and 530 M6 tracks, which are not counted here. A window in the middle of
the tile would need all 16 x 128 read bits to cross as well, about 3,200 wires
in all, which M6 cannot carry. That is why the read data is muxed in the group
channels and the window sits at the east edge.

The count above is low. In the first global route of the clocked design (run
T0), 2,700 to 2,900 nets crossed the middle of the field, and about 1,500 of
them lay wholly within one bank row's band, so they had to cross a bank on M6.
The flush reader's read selects gather in the middle of the field, so all four
groups' read data run to them. With the changes in the routing record (M6 and
M7 keep no capacity back for the detailed router, a die margin of 16 rows, a
site of padding beside every cell and soft blockages at the ends of the group
channels), the global routes have had no overflow since run F6, and run SO4's
layout routed with no open net and no router violation. In release 1.1 three
global routes overflowed by one or two tracks where a group channel opens on
the middle channel, so 5 um of each channel at those mouths are kept clear of
logic too.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Pins
     - Order
   * - West
     - ``s_axis_*`` (579 pins)
     - Rows 0 to 3 from north to south, each row's keep bits beside its data,
       to match the lane stripes
   * - East
     - ``m_axis_*`` (589 pins)
     - Beat rows 0 to 3 from north to south
   * - North
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_*``,
       ``scan_*``
     - ``clk`` near the middle of the edge, the rest over the west region near
       the ring node

West and east pins use the horizontal layers M4 and M6, and north pins the
vertical layers M5 and M7. At 0.35 um per pin the west and east edges need a
small share of the 4,200 M4 tracks along 202 um. The output stage sits at the
east edge because the 345 ps taken outside the tile leave about 325 ps for the
flop and the wire to the pin.


Clock tree
==========

``clk`` enters at the north edge and reaches 28,259 flops (scan flops of run
SO4's routed layout), the 16 bank ``clk`` pins and the 12 register file
``rclk`` pins. ``ring_clk`` reaches 281 flops and the 12 ``wclk`` pins. Both
trees must reach every flop and macro within 380 ps of insertion delay, with
skew within 60 ps, because the neighbouring tiles exchange data with this tile
without retiming.

The plan was a buffered trunk from the north pin to each region with the stock
tree builder below it, and the macros clocked about 25 ps ahead of the flops so
that their 50 ps hold window (55 ps with the 10% derate of their typical-only
view, 63 ps with the uncertainty) costs fewer hold buffers. The routing record
gives the trials that changed this. Feeding the macros from their own buffers
moved them by whole tree levels (about 40 ps at SS), and asking the tree builder
for the macros 25 ps early pushed the flops to 367 to 384 ps, past the limit.
The tree is therefore built as follows:

* The tree builder builds both trees from the pins. The twelve ``wclk``
  gates stay on the ring clock's tree, whose builder balances them with the
  ring's flops. The 28 gates of the core clock's macros are kept off the tree
  while it is built, because the builder balanced their 35 ps of delay by
  adding two to three levels to the whole tree (324 to 352 ps of latency at
  placement, against 293 to 317 ps for run SO6). Each is then tapped from the
  net of the tree, within about 30 um of it, at which its macro pin comes out
  nearest the flops' mean arrival, the gate's own delay measured on a first
  tap (``flow/cts.tcl``). Most such taps are leaf nets that also drive
  copies of the registers' clock gates, since a macro's gate is a sink of
  the same kind.
* Leaf clusters hold at most 24 sinks within 40 um, the buffers are
  ``BUFx12``, ``BUFx8`` and ``BUFx4`` in SLVT, and the skew target is 30 ps.
* The builder prices clock wires on M5, whose resistance is about a third of
  the platform's default estimate, and the router keeps clock nets on M4 to
  M7.
* Clock gates are copied so that each copy drives fewer registers and gets the
  clock later. The output stage's gate took ``m_axis_tready``, which is due
  345 ps after the registers' clock, and that path missed with one gate. The
  306 gates of the synthesized netlist became 1,750 in run SO4's layout
  (1,620 of the plain ``ICGx`` cells and 130 of the library's ``DC``
  variants).
* After the tree the constraints are read again with the tree built, so that
  port budgets count from the registers' mean arrival, and setup and hold are
  repaired. Hold buffers on the macro inputs come from that repair.

The figures of run SO7's layout, from the project's clock report on extracted
wires, are in this table. The report read the SPEF that the flow's final
report stage writes; with its own extraction of the same DEF, as ``make
layout-clock-report`` runs it in the own checks, ``clk`` gives 347.1 ps of
insertion and 53.8 ps of skew at SS, within the same limits (the ECO's record,
*Release 1.2: the batch stall counter ECO*). Release 1.2's figures are in
that record.

.. list-table::
   :header-rows: 1
   :widths: 20 22 22 18 18

   * - Clock, corner
     - Flops, least to most (ps)
     - Macros, least to most (ps)
     - Insertion, skew (ps)
     - Macro pin slew (ps)
   * - ``clk``, SS
     - 292.7 to 343.2
     - 294.8 to 327.5
     - 343.2, 50.5
     - 38.2
   * - ``clk``, TT
     - 225.4 to 266.1
     - 228.9 to 254.2
     - 266.1, 40.8
     - 26.7
   * - ``clk``, FF
     - 184.4 to 224.1
     - 190.2 to 222.6
     - 224.1, 39.6
     - 21.2
   * - ``ring_clk``, SS
     - 154.3 to 160.0
     - 155.7 to 159.9
     - 160.0, 5.7
     -

The macros of ``clk`` arrive 2.7 ps after the flops' mean at SS and 1.7 ps
after it at FF, and the worst macro clock pin slew is 26.7 ps at TT, against
the limit of 60 ps. The flops spread wider than in release 1.0 (50.5 ps at SS,
against 40.6 in run SO4), and the latest, an entry counter of lane 2's
queue, comes 35.6 ps after their mean. Both limits (380 ps and 60 ps) hold at every corner.
Hold is met at the fast corner. The paths that end at a macro are timed on
its typical-only view with a 10% derate, so their slack is an estimate.


Electrical limits
=================

The library limits slew (320 ps at SS) and each output's capacitance, but not
fanout, so without a limit set for the tile a net could hang any number of loads on
one driver as long as its slew stays under 320 ps. The registered bank grant
feeds 128 data selects in each bank, and ``scan_en`` and the clock-gate
enables reach thousands of pins, so a fanout limit of 30 is set in both modes'
constraints and the layout flow repairs to it.

The limit is derived from the drive of a mid-size buffer and a slew target of
a third of the library's limit at SS, which leaves the other two thirds for
the spread of a net's sinks and for the weaker drivers that synthesis maps.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Slew limit at SS (Liberty ``max_transition``)
     - 320 ps
   * - Slew target, a third of it
     - 107 ps
   * - ``BUFx4f`` output slew at SS, 20 ps input slew
     - 46 ps at 11.5 fF, 87 ps at 23.0 fF (3.5 ps/fF, 6 ps at no load)
   * - Load that reaches the target
     - (107 - 6) / 3.5 = 28.7 fF
   * - Load of one sink
     - 0.6 fF of input pin (0.35 to 1.0 fF for the common cells) and 2 um of
       M2 or M3 at 0.173 fF/um, 0.95 fF
   * - Fanout limit
     - 28.7 / 0.95 = 30

The flow's design repair buffers every net above the limit by location after
placement, and again after the clock tree and global route. Clock nets stay
below it through the tree builder's leaf clusters of at most 24 sinks. No
register is duplicated for fanout: the worst paths of the routed layout
(``runs/paths.rst``) show no buffer tree behind a high-fanout register that
limits setup.


Power grid
==========

The chip has no metal above M7, so it cannot run its own grid over the tile.
It feeds the tile from above instead, through microbumps that it lands on the
tile's M7. From those landing sites the tile's own straps on M7, M6 and M5
carry the current down to the M1 and M2 rails and to the macros' M4 supply
pins. M6 and M7 therefore do the work that M8 and M9 did in the chip's grid,
and they share their tracks with the signals.

Landing sites
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Bump class
     - Microbumps of a die on a silicon interposer
   * - Pitch
     - 40 um in x and in y, between neighbouring bumps of either net
   * - Pad
     - Round, 25 um across
   * - Lattice
     - 8 columns from x = 18.76 um and 5 rows from y = 25.84 um, centred on
       the die
   * - Nets
     - ``VDD`` where the column and row numbers add up to an even number,
       ``VSS`` elsewhere, 20 sites each

The plan takes the finest bump class that a chip of this kind lands on its dies.
Solder bumps and copper pillars on an organic substrate start near 100 um of
pitch and would put about eight bumps on the whole tile. Microbumps on a
silicon interposer are built at 40 um with pads of about 25 um. Finer
pitches come from stacking one die on another, not from a die on a package. Neighbouring bumps alternate between the nets, as
supply bumps usually do, so each net's sites form a diagonal lattice 56.6 um
on a side. No point of the tile is more than 28.3 um from a site of one net or
40 um from a site of the other.

The lattice has its own pitch, so its sites fall both over the macros and over
the rows. Twelve footprints lie wholly over rows (the west column and the row
in the middle channel) and 28 partly over macros, from a quarter to nearly all
of their area. The four lane rows of sites fall on the lanes' register files,
because the lanes' centres lie within 1.5 um of the lattice's rows. The
register file columns stand 24.5 um apart, closer than the bumps, so wherever
the lattice is put one of the three columns lies under footprints.

Inside the pad's circle, every M7 strap position of the grid, of either net,
carries the site's net over the circle's chord at that position, and the other
net's straps stop 0.288 um short of it. A footprint therefore holds eight or
nine straps of 0.544 um, and a chord shorter than 6 um is left out, because
the piece would meet no M6 strap of the site's net. These straps are the
tile's supply pins, and nothing else is. The grid keeps its own strap
positions instead of filling the footprint densely, because a footprint filled
at every track takes 31% of a 40 um window over the rows on its own. The chip
lands each bump on the straps of its footprint and must place the tile's
origin on its bump array so that the sites fall where the table puts them.

Budget
------

The static drop limit is 3% of the supply on each rail, 21 mV at the typical
corner's 0.70 V. The tile and the chip share it, because their drops add. The
tile takes 2% (14 mV) from its landing sites to every cell and macro supply
pin, the footprints' own metal and vias included, and leaves 1% (7 mV) to the
bump, the package and the board. The tile takes the larger part because its
M6 and M7 now carry what the chip's M8 and M9 used to.

Grid
----

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 26 30

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Connects to
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54, along the rows
     - M5 through stacked vias of three cuts
   * - M5
     - vertical
     - 0.792 west of the bank field, 0.216 over the register files, 0.12
       elsewhere
     - 2.7 in the core, 1.35 over the banks, 0.72 over the register files
     - M6 through 16 to 104 cuts, the macros' M4 pins
   * - M6
     - horizontal
     - 0.544
     - 5.4
     - M7 through 49 cuts
   * - M7
     - vertical
     - 0.544
     - 5.4, the two nets 2.7 apart
     - the landing footprints

Over the workload's traffic window the gated tile draws 174.9 mW at the
typical corner (run SO7), about 253 mA on each rail. The register files draw
the densest current: 4.4 mW each (what their Liberty view gives plus the
specification's 0.5 mW) on 234 um\ :sup:`2`, about 27 uA/um\ :sup:`2`, because
their read clocks run in 97% of the cycles. The banks, whose clocks run in
41% of them, draw 3.3 mW each on 1,404 um\ :sup:`2`. Before the gates, run
SO6's layout drew 216.4 mW on the same window, and there the lanes drew
116 mA of each rail on 28% of the die, 1.4 times the tile's mean, and the
sites in the two columns beside the register files (x = 58.76 and 98.76 um)
carried 20 to 28 mA each, where those over the east half of the bank field
carried 7 to 15 mA.

The sizes follow from that load and from the track limit:

* M6 and M7 carry the current sideways from the sites and are held to 30% of
  their tracks. A strap of 0.544 um, the widest that the width table allows,
  blocks 11.25 tracks on average, 0.72 um of which 0.544 um is metal, where a
  0.288 um strap blocks 7.25 tracks for 0.288 um of metal. At 5.4 um a net the
  share over the rows is 26.7% on average and 28 to 29% in the worst window,
  which leaves no room for a finer pitch. The straps of the two nets are
  spread evenly, so that each net's M7 reaches every point within 2.7 um.
* M5 is not counted by the limit, and it feeds the lanes. Their level-6
  register files lie under footprints of the other net, where every M7 strap
  is that net's, so their own net comes to them through the rows beside them.
  M6 alone carried it there, sideways from the site east of the file, and lost
  59% of the worst pin's drop on the way. West of the bank field the M5 pairs
  (one every 2.7 um, ``VSS`` first, on the core's lattice) are therefore
  0.792 um wide, which gives the north-south path through the rows 2.9 times
  the metal that M7 gives a net, and it runs under the other net's footprints
  too. That is the
  widest strap of the width table that leaves the lanes' rows twice the M5
  tracks that their signals used beside 0.12 um straps (27% of the tracks
  free, against 12% used). The number of wide pairs comes from the bank
  field's position. Elsewhere the pairs stay 0.12 um wide, every 2.7 um in the
  core and every 1.35 um over the banks.
* Over a register file the M5 pairs stand every 0.72 um, so that no point of a
  supply pin lies more than 0.36 um from a strap of its net, and are
  0.216 um wide, the width at which the kit's M4 to M5 via rule puts two bar
  cuts on each supply pin.
* The rails reach every M5 strap through the same stacked via of three cuts a
  layer. The full stack under a wide strap would put bars of M3 and M4 about
  0.46 um long on every rail, which leave no M3 track under the strap free.
* M4 carries no straps. A strap over the rows lies on a rail, and the grid
  builder then joins that rail neither to the strap nor, through it, to M5.
* The M5 to M6 arrays hold 8 cuts along the M6 strap by as many across the M5
  strap as its width takes (2 on a 0.12 um strap, 13 on a 0.792 um one),
  34 nm apart where the rule deck asks 33. Release 1.0's arrays held two, because the kit's via
  rule spaces its cuts widely to keep signal vias single.
  The M6 to M7 arrays hold 7 by 7 cuts at 78 nm, because the deck asks 45 nm
  between V6 cuts.

Track share
-----------

The share is counted from the drawn supply shapes on each layer, over the
standard-cell rows only. A track is blocked wherever a wire of the layer's
least width centred on it would come closer to a supply shape than the
spacing table asks (0.072 um beside any shape wider than 0.033 um on M6 and
M7). The share of a window is the blocked track length over the rows divided
by the track length over the rows. Windows are squares of one landing pitch,
40 um, stepped by 1 um over the core, and a window that lies less than half
over rows is left out, because a sliver of row under one strap would read as
100%. The grid stage reports each layer's worst window and stops above 30%.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Grid
     - M6 worst
     - M6 mean
     - M7 worst
     - M7 mean
   * - Release 1.0 (run SO4)
     - 18.1%
     - 15.7%
     - 18.8%
     - 14.3%
   * - This grid (run SO6)
     - 28.0%
     - 26.4%
     - 28.9%
     - 25.9%

M5 reaches 71.9% at worst, in the lanes, which no limit asks about. Over the bank field,
where the macros leave most windows out of the count, M6 is the only layer
that crosses a bank row from west to east. The denser M6 straps cut the
global router's M6 capacity by 12%, from 1,566,850 to 1,377,977 track units,
and the global route of run SO6 still ends without overflow, with M6 38.4%
used.

IR drop
-------

Sign-off feeds each net at its landing sites alone, at one point on each strap
of the site's net at the footprint's centre, 177 points on ``VDD`` and 178 on
``VSS``. The points stand in ``signoff/rp_tile_sources.toml``, which
``scripts/landing_sources.tcl`` writes from the plan, and CI fails when the
file and the plan differ. The locked limit stays 3%, and the tile's 2% is a
goal on ``ir_drop_pct`` in the sign-off configuration.

Power and drop are judged over the traffic phase of the workload run, not
over the whole run, which opens with the reset and the ring's configuration
of the splitters and ends with the testbench's idle wait. Sign-off's
``[power]`` window runs from the clock edge that takes the batch's first
input beat to the edge at which its end beat (its last output beat, with
``tuser[8]`` set) leaves, ``from_ns = 2808.645`` and ``to_ns = 16590.705``.
The testbench prints no time, so both come from its workload line, which
reports 19,974 cycles from the first beat to the end beat and is printed at
``clk`` edge 24044. In the power run's time base rising edge k lies at
0.345 + 0.690 k ns, because the testbench's half period of 0.3448 ns is
rounded to its 1 ps step. The window holds 13,782 ns of the run's 16,885 ns
(``runs/ir_window.rst``).

.. list-table:: Power and drop on the traffic window, sign-off's figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Power at TT
     - ``VDD``
     - ``VSS``
   * - Run SO6's, ungated (SO6w)
     - 216.4 mW
     - 19.89 mV, 2.84%
     - 16.78 mV, 2.40%
   * - Macro clocks gated, SO6's grid (K1)
     - 175.3 mW
     - 18.53 mV, 2.65%
     - 15.45 mV, 2.21%
   * - Gated, lanes fed on M5 (SO7)
     - 174.9 mW
     - 13.45 mV, 1.92%
     - 10.34 mV, 1.48%

The worst pins are the level-6 register files, lane 3's on ``VDD`` and lane
1's on ``VSS``, which lie under the other net's footprint, about 32 um from
the nearest site of their own net. On SO6's layout 59% of the worst ``VDD``
pin's drop was spent on M6 over the 16.7 um of rows east of the file, 21% on
the footprint's M7 strap and 13% in the file's own M4 pins. The clock gates
took 41 mW off the tile, most of it in the banks, but a register file's read
clock runs while the stage that presents its address holds a row, 97% of the
traffic's cycles, so the worst pins' current fell by only 9% and their drop
by 1.4 mV. The lanes' M5 feed of the grid above relieves the M6 leg: wide
pairs carry the files' own net north and south through the rows beside
them, under the other net's footprints, and the denser pairs over the files
collect it from their pins.

.. list-table:: Drop on run SO7's layout by feed (own estimate, calibrated power)
   :header-rows: 1
   :widths: 46 27 27

   * - Feed
     - ``VDD``
     - ``VSS``
   * - Landing sites
     - 12.76 mV, 1.82%
     - 10.12 mV, 1.45%
   * - Every M7 shape over its whole length
     - 2.63 mV, 0.38%
     - 2.51 mV, 0.36%
   * - Strap ends open to the die's edge
     - 25.63 mV, 3.66%
     - 24.80 mV, 3.54%

The own estimates come from ``make layout-ir``, with its power calibrated on
the first gated layout against sign-off's power over the traffic window
(``runs/ir_gated.rst``). They read about 4% below sign-off at the landing
sites. Sign-off's own drop, 13.45 mV on ``VDD``, meets the tile's 14 mV with
0.55 mV to spare, and the most loaded footprint carries 23.6 mA on ``VDD``
(x = 98.76, y = 185.84 um) and 24.4 mA on ``VSS`` (x = 58.76, y = 25.84 um),
against 28.3 and 28.8 mA on SO6's layout over the same window.

The power and the drop are estimates, because the macros' power rests on
their typical-only views and the assumed figures. The activity comes from a
simulation without cell delays, so glitch power is left out. The sources are
ideal, so the bump, the package and the board come on top, within the chip's
1%.


Technology
==========

A script builds a seven-layer copy of the ASAP7 platform under ``build/`` from
the installed kit. It removes M8, M9, V7 and V8, with their vias and via rules,
from the technology LEF, the track definitions, the global routing layer
settings, the RC settings and the extraction rules, and sets the top routing
layer to M7. Every stage of the flow and sign-off read that copy, so no shape
or via can appear above M7.


RTL freeze
==========

The RTL was frozen at commit ``98ef887``, and the outline with it. A later
change needs its reason from a report, a review or a failing test. Release
1.1 makes one change, a clock gate on each of the 40 macro clock pins. Its
reason is sign-off's power report of run SO6: of the tile's 206.7 mW on the
workload at TT, 112.4 mW was charged on the macros' clock pins (banks 62.4 mW,
register file read clocks 46.8 mW, write clocks 3.2 mW), none of them gated,
while the tile is to be clock gated throughout. A bank is accessed in about
41% of the cycles of sustained traffic, so about 41 mW of that can go. The
ports, the function and the cycle timing are unchanged, and the testbench
passes unchanged.

Release 1.2 makes the second change, the batch stall counter at 0x0015 and
ID's version 2 (0x0204). Its reason is the new function of release 1.2. The
chip's software picks the splitters, and release 1.1 holds its sustained rate
with 2.5% to spare on one seed, so the software needs to see how long the
input stalls while a batch runs. The change touches the input stage, the top,
the configuration block and the counters. It is made as an ECO on release
1.1's routed database (see `Release 1.2 as an ECO`_), so release 1.1's RTL,
testbench, model and flow stay as they were, and the change is a patch in
``eco/`` that the build applies to a copy.

Release 1.3 makes the third change, in the core half of the three handshakes
between the ring and the core (see `Resets`_). Its reason is two testbench
sweeps that fail on release 1.2 with legal resets: a clear of ``core_reset``
that the ring took before a core reset ended cleared the flag of that reset
(27 of 88 cases), and a snapshot cut by a core reset closed twice (15 of 233
cases). The change touches ``rp_config`` alone. It is made as an ECO on
release 1.2's routed database, as a second patch in ``eco/`` that the build
applies after release 1.2's.


Release 1.2 as an ECO
=====================

Release 1.2 is release 1.1's routed database with the new counter added by a
scripted ECO, not a new implementation. ``make eco-layout`` rebuilds release
1.1 from the checkout, stops unless its routed DEF is run SO7's byte for byte,
and then runs the ECO in a layout variant of its own (``eco_1_2``).

The patch comes from synthesis. The registers and clock gate that the fresh
synthesis of the patched RTL has and release 1.1 lacks are new, and all lie in
the counters. Their logic is taken from a synthesis of the patched
``rp_counters`` alone, at a 450 ps clock, because on the layout no logic is
rebuilt and the adders must arrive fast enough as drawn. The read side is a
small module of its own (``eco/read_patch.v``). Release 1.1 answers a read of
0x0015 with REFUSED and zero data, and ID with version 1, so the module lays
the new answers over the ring node's registered response for those two
addresses alone, and every gate of the old decode keeps its function for the
other addresses. ``eco/derive_patch.py`` writes the result as
``eco/patch.tcl``, which the build derives again and compares with the
committed file. New registers keep the names of the fresh synthesis.

The ECO script finds every base object by name and holds every base cell FIRM.
New registers start beside the base register whose name they share most
(``batch_stall_cycles[i]`` beside ``stall_cycles[i]``), logic at the mean of
what it connects to, and the legalizer puts them on the nearest free sites.
Fill cells give way and come back wherever the new cells leave room. The new
clock gate is split like its peer, whose copies the tree builder made: one
gate beside each copy of ``u_stall_cycles_gate``, on that copy's clock net.
The new snapshot flops take the nearest copy of the snapshot gate. The 97 new
flops join the nearest chain of ``clk`` as one run, behind the hold buffers
that already sat between the two chain flops they go between. Nets that lost a
pin lose their wires and are routed again, and nets that only gained pins keep
their wires and are extended. The repair works on extracted wires with new
buffers and in-place sizes alone, first in the shift mode and then in the
functional mode, to release 1.1's margins (15 ps setup, 5 ps hold), while
every base net that the ECO did not touch is held. A last step checks that no
base cell moved and gives back the base cells' placement status.

``runs/eco_1_2.rst`` gives the patch by unit and kind, the picture, the
frozen figures and the comparison with run SO7.


Release 1.3 as an ECO
=====================

Release 1.3 is release 1.2's routed database with the handshake change made
by a second scripted ECO, in a layout variant of its own (``eco_1_3``). ``make
eco13-layout`` builds release 1.2 as above and stops unless its routed DEF is
that of runs SO9 to SO11 byte for byte.

The patch again comes from synthesis, but from the whole tile's this time,
because the change is a few gates. A register of the fresh synthesis is
changed when release 1.2's synthesis lacks it (the five ``settle_count``
flops) or has it as another kind of register (the six request synchronizer
stages and the three acknowledges, which lost their reset, and
``settle_first``, which gained one). ``eco/derive_patch_1_3.py`` copies each
changed register's logic cone back to registers and ports, and the build
derives ``eco/patch_1_3.tcl`` again and compares it with the committed file.

The ECO script (``flow/eco_1_3.tcl``) works as release 1.2's does, with three
differences. The ten changed registers keep their cells and places: their D
pins move to the new logic and they take the names that the fresh synthesis
gives them. A base cell whose outputs then reach nothing fed only the old
reset terms and is removed, and so is the cell before it if that, too, then
reaches nothing. A register value that the new logic needs is taken from the
nearest copy of its net, through buffers and inverters of the base, and a
register that has no inverted copy gets an inverter of its own. The new flops
hang on the clock leaf of ``settle_first``, and the script stops if a leaf
would carry more than 30 loads or a chain more than 2,000 flops. The repair
and the last step are release 1.2's.

``runs/eco_1_3.rst`` gives the defects, the sweeps, the patch, the picture and
the ECO's figures.


Verification
============

The bucket protocol keeps each bucket's rows in arrival order while rows are
written and read out of order, so it is model-checked before its RTL is
written, as the *Bucket engine* document describes. The two models found no
error in the design, and each fault planted in them was reported. A reference
model gives the expected output of every testbench run, and the self-checking
testbench is written from the interface document. The *Design review* document
names the testbench run, planted fault or check that covers each case of the
review.

The whole sign-off run SO7 judged the routed layout of the release 1.1 work
and gave these results (``runs/signoff_so7.rst``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result in run SO7
   * - Testbench, 12 runs on the RTL
     - all pass
   * - The same runs on the synthesized and the routed netlist
     - all pass, each from four initial states
   * - Line and branch coverage
     - 100% (724 lines, 270 branches)
   * - Mutants caught
     - 28 of 30, control mutants 19 of 20
   * - Planted design-review faults caught by their runs
     - 8 of 8
   * - Equivalence of RTL, synthesized and routed netlists
     - proved with ``scan_en`` at 0
   * - Setup slack, functional mode, SS, TT and FF
     - +23.7, +103.4 and +144.3 ps
   * - Hold slack, both modes, SS, TT and FF
     - +21.3, +13.4 and +8.7 ps
   * - Setup slack, scan shift mode, SS
     - +300.2 ps
   * - Static IR drop at the landing sites, traffic window
     - 1.92% on ``VDD``, 1.48% on ``VSS`` (goal 2%)
   * - DRC
     - 0 violations in 141 of the die's 704 windows
   * - Project's own checks (clock report, scan shift, four-state reset
       check, floorplan and scan targets, equivalence, views)
     - all pass, run in the same checkout before sign-off

Paths into and out of the macros rest on their typical-only views, so their
slack is an estimate. The DRC deck ran on the windows that the command drew,
not on the whole die, and 235,347 markers in 14 rules that stock blocks also
break were not judged. Both modes' constraints limit fanout to 30, and the
electrical check found no pin over it at any corner (30 loads at worst). The
survivors of the mutant check, one in the flush reader and two on the macro
clock gates, are explained in runs/README.rst and were not proved harmless.

The whole sign-off run SO10 judged release 1.2's layout, the ECO on release
1.1's routed database, from a clean checkout of commit 55c6e51, and gave these
results (``runs/signoff_so10.rst``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result in run SO10
   * - Testbench, 12 runs on the patched RTL
     - all pass
   * - The same runs on the synthesized and the ECO's routed netlist
     - all pass, each from four initial states
   * - Line and branch coverage
     - 100% (733 lines, 273 branches)
   * - Mutants caught
     - 28 of 30, control mutants 19 of 20
   * - Planted design-review faults caught by their runs
     - 8 of 8
   * - Equivalence of the patched RTL, its synthesis and the ECO's netlist
     - proved with ``scan_en`` at 0
   * - Frozen against release 1.1's routed DEF
     - ports, pins, pin order, outline and placement unchanged; 422 cells
       added, none removed, moved or resized
   * - Setup slack, functional mode, SS, TT and FF
     - +24.4, +102.2 and +144.6 ps
   * - Hold slack, both modes, SS, TT and FF
     - +21.3, +13.4 and +5.7 ps
   * - Setup slack, scan shift mode, SS
     - +215.5 ps
   * - Static IR drop at the landing sites, traffic window
     - 1.92% on ``VDD``, 1.48% on ``VSS`` (goal 2%)
   * - DRC
     - 0 violations in 141 of the die's 704 windows
   * - Project's own checks (clock report, scan shift, four-state reset
       check, floorplan and scan targets, equivalence, views)
     - all pass, run in the same checkout before sign-off

The notes on SO7's table hold for SO10 as well: the macros' typical-only
views, the DRC deck on the drawn windows alone (235,684 markers in the 14
stock rules not judged), and the same three mutant survivors, not proved
harmless.

The whole sign-off run SO13 judged release 1.3's layout, the ECO on release
1.2's routed database, from a clean checkout of commit 003a5ca, and gave these
results (``runs/signoff_so13.rst``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result in run SO13
   * - Testbench, 12 runs on the patched RTL, both sweeps of DR-9 inside
       ``handshake_resets``
     - all pass
   * - The same runs on the synthesized and the ECO's routed netlist
     - all pass, each from four initial states
   * - Line and branch coverage
     - 100% (732 lines, 272 branches)
   * - Mutants caught
     - 28 of 30, control mutants 19 of 20
   * - Planted design-review faults caught by their runs
     - 9 of 9
   * - Equivalence of the patched RTL, its synthesis and the ECO's netlist
     - proved with ``scan_en`` at 0
   * - Frozen against release 1.2's routed DEF
     - ports, pins, pin order, outline and placement unchanged; 43 cells
       added, 20 removed or renamed in place (listed), none moved or resized
   * - Setup slack, functional mode, SS, TT and FF
     - +23.4, +101.4 and +144.3 ps
   * - Hold slack, both modes, SS, TT and FF
     - +21.3, +13.4 and +5.6 ps
   * - Setup slack, scan shift mode, SS
     - +215.5 ps
   * - Static IR drop at the landing sites, traffic window
     - 1.92% on ``VDD``, 1.48% on ``VSS`` (goal 2%)
   * - DRC
     - 0 violations in 141 of the die's 704 windows
   * - Project's own checks (clock report, scan shift, four-state reset
       check, floorplan and scan targets, equivalence, views)
     - all pass, run in the same checkout before sign-off

The same notes hold for SO13 (235,697 stock markers not judged), and the
three mutant survivors are SO10's under new numbers.
