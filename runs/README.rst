Runs
====

Each row is a run that decided something. The records beside this file give the
cause and fix of each: ``synthesis.rst`` (trial synthesis and the choice of
``LANES``), ``placement_first.rst`` (first floorplans and placements) and
``routing_first.rst`` (clock tree, routing and the ECO), ``signoff_first.rst`` and
``signoff_second.rst`` and ``signoff_final.rst`` (the whole sign-off runs) and ``own_checks.rst`` (the
project's own checks on bad inputs). WNS is setup at SS and
hold is at FF, both in ps, with the constraints' 5% derates and 10% on the
typical-only macros. Before routing the figures rest on placement parasitics,
after it on extracted wires. Overflow is in global-route tracks over the
adjusted capacity, and DRC counts the router's markers after detailed routing.

=====  =========================================  ==============  ========  =========  ========  ========  =====  ============
Run    Netlist and change                         Stage reached   WNS       TNS        Hold      Overflow  DRC    Design area
=====  =========================================  ==============  ========  =========  ========  ========  =====  ============
S1     trial synthesis, LANES 2, 3, 4             synthesis       +7 est.   0          n/a       n/a       n/a    81,455 cells
P1     RTL netlist, macro halos of the placer     placement       -220.9    n/a        n/a       n/a       n/a    n/a
P2     RTL netlist, halos removed                 placement       -115.2    -5,603     n/a       n/a       n/a    n/a
T0     P2 with the clock tree and its repair      clock tree      +1.7      0          -4.4      3,505     n/a    42,842 um2
T1     M6 and M7 keep no capacity back            trial route     n/a       n/a        n/a       89        732    n/a
T2     M5 kept off the macros' pin columns        trial route     n/a       n/a        n/a       98        18     n/a
r7     die margin of 16 rows                      global route    +15.6     0          n/a       0         n/a    n/a
F2     synthesis netlist, cell padding            ECO             +17.2     0          +5.1      0         0      n/a
F6     M2, M3 keep 15% and 10%                    ECO             +23.5     0          +8.9      0         0      n/a
F7     scan port buffers, shift pass in the ECO   ECO             +14.9     0          +7.6      0         0      44,044 um2
CI0    clean checkout, engine gates off ready     ECO             +3.5      0          +9.5      0         2      n/a
CI1    M5 pin-column blockages kept off straps    ECO             +3.5      0          +9.5      0         0      n/a
SO1    CI1's layout, first whole sign-off run     sign-off        pass      n/a        pass      n/a       n/a    n/a
SO2    CI1's layout rebuilt, whole run recorded   sign-off        +1.1      0          +9.4      0         0      18,298 um2
CI2    clean checkout, outline fixed at freeze    ECO             +3.5      0          +9.5      0         0      n/a
SO3    clean checkout, whole run, faults planted  sign-off        +1.1      0          +9.4      0         0      18,298 um2
=====  =========================================  ==============  ========  =========  ========  ========  =====  ============

CI0 and CI1 are the flow as CI runs it, on a clean checkout of the RTL in which the
output stage and the reader no longer gate clocks on ``m_axis_tready``. CI0 left two
router markers: a VDD strap on M5 stood 62 nm from the blockage that keeps M5 off a
bank's pin column, under the 72 nm that wide metal needs. The blockages are now cut
back from every strap, and CI1 routes clean.

SO1 and SO2 are the sign-off command's whole runs on that layout, with its own
extraction at SS, TT and FF, so their slack differs from the router's. SO1's
record kept no slack figures, only that slack passed. SO1 failed
structure and crossings, which the configuration then answered. SO2 passed every
check that judges the design and failed only on the pending rows left from SO1.
CI2 is CI's flow on a clean checkout of commit aa8232c, with the outline fixed at
RTL freeze. It rebuilt the routed DEF of SO2, byte for byte. SO3 is the
sign-off command's whole run from another clean checkout (commit 026ca4b), after
``make own-checks`` there, with the design-review faults planted
(``signoff_final.rst``). It gave SIGNOFF PASS on the same DEF as SO2. The
README's figures come from SO3.

Mutants
-------

The sign-off mutant check (``signoff run signoff/rp_tile.toml --only mutants``)
was run on the current RTL and bench at the default draw and with ``--seed 2``,
and once with ``--seed 3`` to see whether the pattern holds. Every survivor was
read against the interface and specification documents, and each was also run
through the ``random`` run of the bench (not one of the sign-off runs) with seeds
1 to 6 (1 to 4 for the third draw), which passed every time.

=======  ============  ============  ==========  ================  ===============
Draw     All caught    Control       Proved      Survivors before  Survivors after
=======  ============  ============  ==========  ================  ===============
default  30 of 30      19 of 20      0           1                 1
seed 2   27 of 30      18 of 20      3           5                 5
seed 3   27 of 30      18 of 20      1           5                 5
=======  ============  ============  ==========  ================  ===============

Proved counts the mutants that the check itself proved to change no output and
replaced. No survivor can be caught by a correct test at the ports. Each one either
changes no state that a legal input sequence reaches, or changes only what the
interface leaves free:

* ``rp_flush_reader.v`` line 435 (default draw) makes a beat that leaves from
  window entry 7 always announce its slots, and line 424 (seed 3) makes the head
  beat announce whenever entry 2 holds a full-fill beat. Full-fill beats announce
  anyway. The extra announcements come only from partial fills and the empty end
  beat, which leave after the end-of-batch walk, when every row of the batch is
  in its bank and none waits. The count tables are cleared two cycles after the
  end beat, so no row ever reads the count that such an announcement sets.
* ``rp_out_stage.v`` line 42 (seed 2) pops the window's head beat even while the
  reset marker is pending. The marker is pending only from the first cycle of a
  core reset to the first cycle after it, and the window's valid bits are reset
  over the same cycles, so no head beat is complete then.
* ``rp_out_stage.v`` line 70 (seed 2) takes the marker's ``tlast`` from the head
  beat's last flag instead of 1. During a reset of at least four cycles the empty
  window's entry 0 loads that flag from an empty one-beat candidate, so it reads
  1 and the marker still leaves with ``tlast`` set. Otherwise only
  ``m_axis_tlast`` changes while ``tvalid`` is low, which the interface leaves
  undefined. With ``rst_n`` held low for one cycle at power-up, below the
  interface's minimum of four, a scratch copy of the bench did catch it.
* ``rp_out_stage.v`` line 63 (seed 3) keeps the output register's clock gate
  open, so ``tdata``, ``tkeep``, ``tuser`` and ``tlast`` change while ``tvalid``
  is low. The interface gives them no meaning then, and a beat under
  back-pressure still holds.
* ``rp_regfile_64x64.v`` line 15 (seed 2) writes lane 0's level-6 register file
  on the falling edge of ``ring_clk``. Its write enable, address and data come
  from ring flops and hold for the whole cycle, so the same word takes the same
  value half a ring cycle earlier. A splitter write is accepted only while
  ``armed`` is 1, when no batch is open and no row reads a register file, so the
  ports cannot show where in that cycle the write lands. The ``ring_config`` run
  already reads every splitter of every lane back through the buckets.
* ``rp_lane.v`` line 139 (seed 2) reads lane 2's level-6 register file during a
  stall only when the address stage holds a row. The address still comes from
  the data stage, and when the file is not read it keeps the word it read as the
  held row entered the data stage, which is that row's own splitter, since
  splitters cannot change while a row is in the lane. We put the fault that DR-3
  describes (the address taken from the address stage during a stall) into a
  scratch copy of the RTL, for each lane at levels 5, 6 and 7, and the ``stalls``
  run caught all twelve.
* ``rp_bank_arbiter.v`` line 77 (seed 2) lets bank 9 treat lane 2 as at or after
  the round-robin pointer when the pointer is at 3, so lane 2 can win twice ahead
  of lane 3. The interface says that the order in which lanes get a bank is not
  seen at the ports, only in throughput, and it states no bound that this
  crosses. The workload run gave 0.8205 with the mutant and 0.8203 without.
* ``rp_slot_assign.v`` line 446 (seed 3) queues every partial fill but the
  batch's last with the other fill parity. A partial fill's parity is used only
  by the in-flight compare, and the walk that queues partial fills starts only
  when no row is in flight.
* ``rp_bucket_engine.v`` line 112 (seed 3) lets the walk start while lane 0's
  queue still holds rows. Every partial fill still waits for the in-flight
  compare, so only the timing of the flush changes, which is free.
* ``rp_lane_queue.v`` line 154 (seed 3) keeps the data of lane 3's queue entry 0
  through a core reset. The entry's valid bit is reset, and nothing reads the
  data of an invalid entry.

These were read and run, not proved. The check's own proof ran out of time on
each of them except the register-file clock, where it reported a difference,
which is the half-cycle shift of the write.

One bench change came out of this. The ``core_reset`` run now holds ``rst_n`` low
for four cycles in its first mid-traffic reset, the shortest reset the interface
allows, because the marker's fields after a reset rest on the reset lasting that
long. A scratch copy of the output stage that raises the marker only after five
reset cycles fails the run, and passed it before. The twelve runs take 6.3 s
together in Verilator, and all pass in the four-state simulator.
