=============
Design review
=============

Before any design work, the plan of the tile was reviewed by reviewers who had
no part in it and who had only the statement of work and the plan. They tried
to break it from three sides (ordinary operation, limits and errors and mode
changes, and budgets), working concrete cases through it and recomputing its
budgets. Each finding was shown with a failing case, and the plan was fixed.
A second review of the fixed plan found three more cases, SR-1 to SR-3.
The bucket engine's RTL then changed the plan's slot mapping and window, and
that change (ER-1) was reviewed against the plan in the same way, which found
ER-2 to ER-4.

Tests named ``+test=NAME`` are testbench runs. The protocol model is the model
check of the bucket protocol described in the *Bucket engine* document.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Bucket 0x07 completes while its last row still waits in lane 3 behind a
       bank collision. The idle reader reads slot 15 before that row is
       written, and the row later lands in the next fill's slot and is
       overwritten. A one-beat batch is flushed before its rows reach the
       banks in the same way.
     - serious
     - The reader starts a fill only when none of its rows is in a lane queue
       or write register. The end-of-batch flush waits until the input
       register, search pipeline and lane queues are empty.
     - Protocol model (ownership), ``collisions``, ``end_of_batch``
   * - DR-2
     - A beat of bucket 0x07 leaves and its free is announced while the row
       for the next fill's slot 0 is assigned from the old count. The row is
       written ineligible after the announcement. It does not wake, and the
       bucket hangs.
     - serious
     - Assignment counts a free of the same cycle, and a free announcement
       also matches queue entries written in that cycle.
     - Protocol model (deadlock), ``backpressure``
   * - DR-3
     - The pipeline holds with one row in a register file's data stage and the
       next in its address stage. The file reads the second row's address
       again, and the first row is compared with the wrong splitter.
     - serious
     - While the pipeline holds, each register file reads the address of the
       row in its own data stage.
     - ``stalls``
   * - DR-4
     - A lane that learns of its grant only from the registered grant requests
       the same row twice, and peak falls to 0.5. A lane that moves on without
       it lets the next cycle's select write the wrong row.
     - serious
     - The grant returns to the lane in the cycle it is decided. The granted
       row moves into a lane write register, which the registered grant
       selects.
     - ``peak``, and the scoreboard of every run
   * - DR-5
     - With three lanes, row 3 of a full beat has no lane and is lost.
     - minor
     - A gearbox hands out ``LANES`` rows a cycle in arrival order, and
       ``tlast`` acts after it drains.
     - First synthesis cell count at 2, 3 and 4 lanes, and ``workload`` at
       the chosen value
   * - DR-6
     - The core is reset while beat 2 of bucket 9 waits under back-pressure.
       The gated output register never sees the synchronous reset, so
       ``m_axis_tvalid`` stays high, and downstream is left with an open
       bucket.
     - serious
     - Every clock-gate enable includes the domain's reset. The first beat
       after every core reset is a reset marker, and a sticky status bit
       records the reset.
     - ``core_reset``
   * - DR-7
     - A request spread over several ring words is cut by a ring reset, and
       the next node takes a data word as a header, a request that nobody
       sent.
     - serious
     - One 96-bit flit carries a whole request or response. A node in reset
       takes and forwards nothing, and the master sends again.
     - ``ring_reset``
   * - DR-8
     - ``enable`` is cleared, or the ring is reset, in the middle of a batch. The
       core acknowledges once the search pipeline is empty, and new splitters
       land while the banks still hold rows of the batch. A stale acknowledge
       also lets a write through just after ``enable`` is set.
     - serious
     - The acknowledge needs no batch open, a started batch runs to its
       ``tlast``, and the ring accepts a write only on an acknowledge that it
       has seen fall and rise since ``enable`` was last set.
     - ``ring_config``, ``review_cases``
   * - DR-9
     - A reset of one domain in the middle of a flop splitter write or a
       snapshot leaves the other side with a request that nobody sent.
     - serious
     - Four-phase handshakes with request and acknowledge reset to 0 on both
       sides, so no reset creates a request. A request still high after a
       core reset is acted on again.
     - ``handshake_resets``
   * - DR-10
     - 16 x 128 read bits back to a central window, the output bus and the
       lane rows come to about 3,200 wires across the bank field, where only
       M6 crosses a bank and about 1,840 tracks remain beside the grid.
     - serious
     - Window and output stage at the east edge, read data muxed group by
       group in the channels, and a horizontal channel between the bank rows.
     - First global route congestion map
   * - DR-11
     - The bank field takes about 190 um of the 300 um core width. West of it,
       about 110 x 200 um must hold 18,000 to 20,000 um\ :sup:`2` of lanes,
       register files, halos and central logic, while the channels stay
       empty.
     - serious
     - Arbiters, selects and read muxes in the group channels, window and
       output stage in an east strip, and the outline derived again at 63%
       from the first synthesis.
     - Density map and local utilization of the first placed run
   * - DR-12
     - A stand-in for the single-cycle bucket table came to about 22,000
       cells and missed the 689.6 ps period by 2 ps before any wiring.
     - serious
     - Slot assignment takes two cycles (read, then update with a forward).
       The budget allows 22,000 cells and a total near 95,000, and ``LANES``
       is chosen from the first synthesis.
     - First synthesis cell count per unit, and placed timing of slot
       assignment at the slow corner
   * - DR-13
     - With the macros clocked 40 ps early, the flops keep only 20 ps of the
       60 ps skew, and hold on the register-to-macro pins is still near zero
       at the fast corner.
     - serious
     - Planned: macros about 25 ps early and flops within 15 ps of their
       mean. Built: the tree builder balances the macros with the flops,
       because asking it for early macros pushed the flops past 380 ps, and
       repair puts hold buffers on the macro inputs. The macros arrive 4 to
       5 ps after the flops' mean.
     - The project's clock report at SS, TT and FF (skew 36.8 ps, insertion
       304 ps at SS), and hold at FF in sign-off (+9.4 ps)
   * - DR-14
     - The end-of-batch flush sends about 576 beats with the input closed, so
       a batch of 4,096 rows reaches only about 0.57 rows per lane per cycle.
     - serious
     - Sustained throughput is defined over a batch of 65,536 rows with evenly
       spread keys, flush included (about 0.82 estimated). A window of eight
       beats or an overlapped flush are the remedies if the RTL misses 0.8.
     - ``workload``
   * - SR-1
     - A batch opens with four beats whose 16 keys fall in bucket 5. The fill
       leaves, upstream pauses without ``tlast`` and software clears
       ``enable``. With no row inside, the core acknowledges, new splitters
       are accepted, and equal keys after the pause land in other buckets. A
       first beat taken in the cycle the core first sees ``enable`` low does
       the same.
     - serious
     - A ``batch_open`` flop. The acknowledge needs ``enable_core``,
       ``batch_open`` and the ``s_axis_tready`` flop all low.
     - ``review_cases``, ``ring_config``
   * - SR-2
     - Bucket 7 holds 16 unread rows. Its next row reads the counts in cycle
       11, a beat leaves and frees slots 0 to 3 in that cycle, and the entry
       written in cycle 12 is marked ineligible and never woken.
     - serious
     - Eligibility is decided in the cycle that writes the queue entry, from
       the freed count at that time plus any slot freed in that cycle, and
       again after a stall. The protocol's pipeline model includes that stall.
     - Protocol model (pipeline), ``review_cases``
   * - SR-3
     - After a core reset, upstream resumes the cut batch, and the tile takes
       its remainder as a new batch and sends it out as a complete one.
     - serious
     - After a core reset the tile starts no batch until the ring master
       clears the sticky ``core_reset`` bit, which it does only once upstream
       is back at a batch boundary.
     - ``core_reset``, ``review_cases``
   * - ER-1
     - The change itself. With the plan's mapping (slot j of bucket b in group
       b[1:0]) the four beats of a fill share four banks, and a window of four
       beats gave about 0.70 rows per lane per cycle in the reference model
       and a window of eight 0.77 to 0.78 in the RTL.
     - change
     - Beat k of bucket b lies in group (b + k) mod 4, with a window of eight
       beats, a pending list of 32 fills and a request register in each lane.
       Reviewed against the plan, with the findings ER-2 to ER-4.
     - ``workload``, ``peak``, ``latency``, the unit testbench and the
       protocol models
   * - ER-2
     - ``m_axis_tready`` arrives 345 ps into the cycle. Through the output
       register's take and pop it reached the output register's clock gate
       and the reader's announcement gate, whose clocks arrive about 150 ps
       ahead of the registers' and which need 85 and 119 ps of setup. After
       the clock tree at SS they missed by 20.3 and 16.4 ps, and repair could
       not close them.
     - serious
     - The output register's gate opens for any beat on offer, decided from
       registers, and ``m_axis_tready`` only steers a load mux in the data
       path. The 15 announcement bits load on every complete head beat, and
       only ``announce_valid`` follows the pop. No other gate enable in the
       engine depends on a port.
     - Placed timing after the clock tree at SS, ``backpressure``, and the
       unit testbench's hold check with its mutant ``hold``
   * - ER-3
     - Neither protocol model wrapped its counts (batches of at most 8 and 6
       rows, counts modulo 8). The bound of lanes times queue depth, count
       aliasing and the parity of a third fill went unchecked, and a queue
       one entry too deep passed the pipeline model.
     - minor
     - A one-bucket configuration of each model (16 and 9 rows, output held)
       in which the counts wrap, and a mutant with the queue one entry too
       deep that each must report.
     - Protocol models with one bucket and their mutants, and the unit
       testbench's mutant ``depth``
   * - ER-4
     - The specification still gave the plan's slot mapping (slot 9 of 0x2D in
       bank 5), at most two pending fills instead of a list of 32, a window of
       four beats, registered reader requests in the track count, and no
       measured throughput.
     - minor
     - The specification's slot assignment, lane queues, flush reader,
       throughput and bank field track sections follow the RTL and the
       measured figures.
     - Reading of the specification against the *Bucket engine* document

The cases DR-1 to DR-3, DR-6 to DR-9 and SR-3 each have a planted fault in
the fault list of the sign-off configuration. A fault is a small change to
the RTL that plants the failing case, applied only to a copy of the project,
and sign-off checks that the named run fails with it. The runs that catch
them are ``collisions`` for
DR-1, ``backpressure`` for DR-2, ``stalls`` for DR-3 (planted at level 6),
``core_reset`` for DR-6 and SR-3, ``ring_reset`` for DR-7,
``review_cases`` for DR-8 and ``handshake_resets`` for DR-9. The DR-8 fault,
an acknowledge that ignores ``batch_open``, passes ``ring_config``, because
that run's splitter writes inside a batch arrive while the input is still
open and the ``s_axis_tready`` flop alone holds the acknowledge low.
