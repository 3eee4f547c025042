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
ER-2 to ER-4. The job that feeds the tile at landing sites on M7 was read
against the statement of work, the released grid and the sign-off command's
rules in one pass, which found DR-15 to DR-19. The release 1.1 job that gates
the macros' clocks and feeds the lanes on M4 and M5 was read in the same way
against the statement of work, run SO6's layout and records, the kit's macro
views and the sign-off command's rules, which found DR-20 to DR-25. The
release 1.2 job, which adds the batch stall counter as an ECO on release 1.1's
routed database, was read in the same way against the statement of work, the
released design and the sign-off command's rules, which found DR-26 to DR-32.
The release 1.3 change, which keeps the core half of the ring's handshakes
through a core reset, was read against the statement of work, the plan, the
interface and specification and the changed RTL, working resets of each domain
through every point of each handshake in a harness of its own, which found
DR-38 and DR-39, both in the documents.

The last column names what covers each case as built. A name in code font,
such as ``collisions``, is a run of the tile's testbench (``+test=collisions``).
The sign-off command's bench check runs all twelve on the RTL, and its gatesim
check runs them on the synthesized and routed netlists. A planted fault is a
patch in ``tests/faults/`` listed in the fault list of the sign-off
configuration. Sign-off applies it to a copy of the project and passes only if
the named run then fails. The protocol models are the two Murphi models of the
*Bucket engine* document (``make model``, outside CI and sign-off), and the unit
testbenches are those in ``tests/unit/``, outside sign-off. CI runs the macro
clock, clear window and search-path testbenches, and not the others; it also
runs the tile's testbench at two and three lanes (``tests/lanes_run.sh``). A figure
with a run name comes from that run in runs/README.rst. Where the coverage is
partial, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 7 27 7 25 34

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
     - Protocol models (ownership), with their mutant that starts a fill
       without the in-flight compare. ``collisions`` sends bucket 7's 16th row
       on lane 3 behind that lane's row for bank 4, on which the lanes collide
       for eight beats, and then four one-beat batches. ``end_of_batch`` sends
       a batch of one empty ``tlast`` beat and one of a single row. Planted
       fault ``reader_ignores_rows_in_flight``, caught by ``collisions`` in run
       SO4. Partial: the wait for an empty input register, pipeline and lane
       queues before the end-of-batch flush has no planted fault of its own.
   * - DR-2
     - A beat of bucket 0x07 leaves and its free is announced while the row
       for the next fill's slot 0 is assigned from the old count. The row is
       written ineligible after the announcement. It does not wake, and the
       bucket hangs.
     - serious
     - Assignment counts a free of the same cycle, and a free announcement
       also matches queue entries written in that cycle.
     - Protocol models (deadlock), with their mutants that decide eligibility
       when the counts are read and that drop the bypass on the count read.
       ``backpressure`` sends 200 beats of four rows of bucket 9 with
       ``m_axis_tready`` high 25% of the time, then 100 beats of buckets 9 and
       13 at 10%. Planted fault ``late_entry_misses_wakeup`` (no match of an
       announcement with the entry written in its cycle), caught by
       ``backpressure`` in run SO4, which timed out with 1,768 rows inside.
   * - DR-3
     - The pipeline holds with one row in a register file's data stage and the
       next in its address stage. The file reads the second row's address
       again, and the first row is compared with the wrong splitter.
     - serious
     - While the pipeline holds, each register file reads the address of the
       row in its own data stage.
     - ``stalls`` makes the pipeline hold behind a full bucket 16 times, at a
       point that moves from trial to trial, with rows of random paths back to
       back, then 500 beats under random back-pressure. Every row is checked
       bucket by bucket. Planted fault ``level6_rereads_address_stage``, caught
       by ``stalls`` in run SO4. Partial: sign-off plants the fault at level 6
       only. The same fault at levels 5, 6 and 7 of each lane was caught by
       ``stalls`` in scratch copies of the RTL (runs/README.rst, Mutants).
   * - DR-4
     - A lane that learns of its grant only from the registered grant requests
       the same row twice, and peak falls to 0.5. A lane that moves on without
       it lets the next cycle's select write the wrong row.
     - serious
     - The grant returns to the lane in the cycle it is decided. The granted
       row moves into a lane write register, which the registered grant
       selects.
     - ``peak`` sends 960 beats whose four rows go to four different banks,
       and measured 1.000 rows per lane per cycle in run SO4 (sign-off goal at
       least 1). The scoreboard of every run checks each row's data, bucket
       and order at the output, so a wrong row written by the select fails any
       run.
   * - DR-5
     - With three lanes, row 3 of a full beat has no lane and is lost.
     - minor
     - A gearbox hands out ``LANES`` rows a cycle in arrival order, and
       ``tlast`` acts after it drains.
     - Run S1 synthesized 2, 3 and 4 lanes (52,845, 67,189 and 81,455 cells),
       and the tile is built with 4, so its gearbox is never used. Not covered
       in sign-off: the sign-off command runs the tile's testbench on the tile
       as built. CI covers it on release 1.3's RTL (run LN1 in
       ``runs/lanes.rst``): the tile's testbench runs all twelve runs on copies
       whose ``rp_tile`` has ``LANES`` 2 and 3 (``make eco13-lanes``), with its
       figures judged against their goals, and the search-path unit testbench
       runs at 4, 3 and 2 lanes (``make eco13-search``). At three lanes all
       twelve runs pass; at two lanes eleven pass and the latency run is a
       listed miss (17 cycles against at most 16, with the four beats sent
       back to back). Of sixteen one-line faults of the gearbox (run LM1,
       outside CI), fifteen fail one of the two benches; the other passes both
       and is argued, not proved, to change no output.
   * - DR-6
     - The core is reset while beat 2 of bucket 9 waits under back-pressure.
       The gated output register never sees the synchronous reset, so
       ``m_axis_tvalid`` stays high, and downstream is left with an open
       bucket.
     - serious
     - Every clock-gate enable includes the domain's reset. The first beat
       after every core reset is a reset marker, and a sticky status bit
       records the reset.
     - ``core_reset`` asserts ``rst_n`` for six cycles while a beat waits
       with ``m_axis_tready`` low, offers a beat and raises ``m_axis_tready``
       in the first cycle after the reset, checks ``tvalid`` low in reset, the
       marker and the sticky bit, and then resets the core again for four and
       five cycles with the output running and during the flush. Planted
       fault ``output_gate_without_reset``, caught by ``core_reset`` in run
       SO4. The four-state reset check (project's own check, run SO4's
       checkout) finds no unknown control output after either reset.
   * - DR-7
     - A request spread over several ring words is cut by a ring reset, and
       the next node takes a data word as a header, a request that nobody
       sent.
     - serious
     - One 96-bit flit carries a whole request or response. A node in reset
       takes and forwards nothing, and the master sends again.
     - ``ring_reset`` asserts ``ring_rst_n`` for four ring cycles while the
       input streams and requests for this and other tiles pass on the ring.
       The bench checks that the node forwards nothing in reset, that
       passing flits come out unchanged, that dropped requests are answered
       when sent again, and that a request in the first ring cycle after the
       reset is answered. Planted fault ``ring_node_runs_in_reset``, caught by
       ``ring_reset`` in run SO4.
   * - DR-8
     - ``enable`` is cleared, or the ring is reset, in the middle of a batch. The
       core acknowledges once the search pipeline is empty, and new splitters
       land while the banks still hold rows of the batch. A stale acknowledge
       also lets a write through just after ``enable`` is set.
     - serious
     - The acknowledge needs no batch open, a started batch runs to its
       ``tlast``, and the ring accepts a write only on an acknowledge that it
       has seen fall and rise since ``enable`` was last set.
     - ``ring_config`` writes splitters during an open batch, after
       ``enable`` is cleared while the batch is still open, just after
       ``enable`` is set, and with ``enable`` set for one ring cycle, each
       expecting REFUSED, and the scoreboard then checks the buckets against
       the unchanged splitters. ``review_cases`` runs the cases of SR-1.
       Planted fault ``quiesce_ignores_open_batch``, caught by
       ``review_cases`` in run SO4 (see below). Partial: no run writes a
       splitter after a ring reset in the middle of a batch. ``ring_reset``
       checks only that the open batch runs to its end and that no new batch
       starts.
   * - DR-9
     - A reset of one domain in the middle of a flop splitter write, a
       snapshot or a clear of ``core_reset`` leaves the other side with a
       request that nobody sent, an acknowledge that falls while its request
       is high (the handshake then closes twice), or a clear that erases the
       flag of a later reset.
     - serious
     - Four-phase handshakes whose requests only the ring reset clears. The
       core half (request synchronizers and acknowledges) takes no core
       reset, so an acknowledge never falls while its request is high. A
       clear request that the core sees within 22 cycles after edge B of a
       core reset is stale and is acknowledged without clearing, which covers
       every clear that the ring took before edge B.
     - ``handshake_resets`` cuts a flop splitter write by a core reset at six
       points and by a ring reset at five, and a snapshot by a core reset at
       five points and by a ring reset at four, and then checks the splitters
       through the buckets or reads the counters. In the same run, a clear
       sweep moves a core reset of four cycles in one-cycle steps from two
       ring cycles before the clear is sampled to one ring cycle after it,
       with the flag set and with it clear (88 cases), and a snapshot sweep
       moves a core reset in half-cycle steps across the whole handshake with
       a read in every slot (233 cases). Both sweeps fail on release 1.2's RTL
       (``runs/eco_1_3.rst``). Planted faults
       ``snapshot_ack_falls_in_core_reset`` and
       ``clear_window_misses_late_request``, caught by ``handshake_resets`` in
       run SO13. Partial: no planted fault is on the splitter write's
       handshake.
   * - DR-10
     - 16 x 128 read bits back to a central window, the output bus and the
       lane rows come to about 3,200 wires across the bank field, where only
       M6 crosses a bank and about 1,840 tracks remain beside the grid.
     - serious
     - Window and output stage at the east edge, read data muxed group by
       group in the channels, and a horizontal channel between the bank rows.
     - Global-route overflow of each layout run (routing record): 3,505
       tracks at run T0, 2,584 of them on M6 over the banks, and none from run
       F6 on. Run SO4's routing check found no open net, short or router
       violation. Partial: the congestion map itself was not kept, and the
       overflow places were read from the congestion reports. The first
       routes had about 1,500 nets crossing a bank row on M6, more than the
       plan's count (specification, Tracks over the bank field).
   * - DR-11
     - The bank field takes about 190 um of the 300 um core width. West of it,
       about 110 x 200 um must hold 18,000 to 20,000 um\ :sup:`2` of lanes,
       register files, halos and central logic, while the channels stay
       empty.
     - serious
     - Arbiters, selects and read muxes in the group channels, window and
       output stage in an east strip, and the outline derived again at 63%
       from the first synthesis.
     - Density map of the first placed run (placement record): the lanes fill
       the west at 50 to 70%, and slot assignment spreads into the bank
       field's channels. In run SO4's layout 87% of the bank selects' cells
       lie in the group channels, while the arbiter, one instance for all
       banks, lies 77% in the horizontal channel (specification, Regions).
       Sign-off placement check of run SO4: legal, every cell near a tap, core
       70.5% full. Partial: the arbiters do not sit in the group channels as
       the fix planned.
   * - DR-12
     - A stand-in for the single-cycle bucket table came to about 22,000
       cells and missed the 689.6 ps period by 2 ps before any wiring.
     - serious
     - Slot assignment takes two cycles (read, then update with a forward).
       The budget allows 22,000 cells and a total near 95,000, and ``LANES``
       is chosen from the first synthesis.
     - Cell count per unit in run S1 (slot assignment 21,031 cells) and in
       run SO4's synthesis (22,539, 2.5% over the 22,000). Sign-off slack of
       run SO4 at SS, +18.4 ps at worst, on a path outside slot assignment.
       Partial: the unit's own worst slack after placement is not reported.
   * - DR-13
     - With the macros clocked 40 ps early, the flops keep only 20 ps of the
       60 ps skew, and hold on the register-to-macro pins is still near zero
       at the fast corner.
     - serious
     - Planned: macros about 25 ps early and flops within 15 ps of their
       mean. Built: the tree builder balances the macros with the flops,
       because asking it for early macros pushed the flops past 380 ps, and
       repair puts hold buffers on the macro inputs. The macros arrive 7 to
       8 ps after the flops' mean.
     - The project's clock report on run SO4's layout at SS, TT and FF (clk
       skew 40.6, 32.5 and 28.8 ps, insertion 309.3 ps at SS), sign-off's
       clock check of run SO4 (skew 40.6 ps, port registers within 13.7 ps of
       the mean), and sign-off hold slack at FF in run SO4 (+8.0 ps). Hold on
       the macro pins rests on their typical-only views, so it is an
       estimate. Outcome as built, from run SO4's path record (since
       regenerated for run SO6): the macros are clocked 7.9 ps after the flops' mean
       on ``clk`` at SS and 7.1 ps at FF (10.3 and 6.5 ps on ``ring_clk``).
       The worst setup slack of a path launched by a macro is +33.8 ps at SS,
       and the worst hold slack of a path into a macro input is +14.6 ps at
       FF. The budget is not met, and these slacks make it unneeded: the hold
       that it was to secure is met by the repair's delay cells on the macro
       inputs, and paths out of the macros keep 33.8 ps. Its cost is those
       delay cells on register-to-macro paths, such as the 96 ps cell on the
       reader's read address in run FO1 (runs/closure_fanout.rst). With the
       landing-site grid, run SO6's path record (runs/paths.rst) has the
       macros 5.1 ps after the flops' mean on ``clk`` at SS and 4.4 ps at FF,
       +33.9 ps of setup on the worst path from a macro and +15.9 ps of hold
       into a macro input.
   * - DR-14
     - The end-of-batch flush sends about 576 beats with the input closed, so
       a batch of 4,096 rows reaches only about 0.57 rows per lane per cycle.
     - serious
     - Sustained throughput is defined over a batch of 65,536 rows with evenly
       spread keys, flush included (about 0.82 estimated). A window of eight
       beats or an overlapped flush are the remedies if the RTL misses 0.8.
     - ``workload`` sends 65,536 rows with keys spread evenly and counts from
       the first beat taken to the end beat, flush included. Run SO4 measured
       0.8203 (sign-off goal at least 0.8). It is one run of one seed.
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
     - ``review_cases`` closes the input after all 16 rows of a batch's bucket
       5 have left and expects STATUS to show no acknowledge and eight
       splitter writes to be REFUSED, then offers a first beat at eight points
       around the cycle in which the core first sees ``enable`` low.
       ``ring_config`` writes splitters during a batch. Planted fault
       ``quiesce_ignores_open_batch``, caught by ``review_cases`` in run SO4.
   * - SR-2
     - Bucket 7 holds 16 unread rows. Its next row reads the counts in cycle
       11, a beat leaves and frees slots 0 to 3 in that cycle, and the entry
       written in cycle 12 is marked ineligible and never woken.
     - serious
     - Eligibility is decided in the cycle that writes the queue entry, from
       the freed count at that time plus any slot freed in that cycle, and
       again after a stall. The protocol's pipeline model includes that stall.
     - Pipeline model, with its mutants that drop the bypass on the count read
       and that let a held row miss an announcement. ``review_cases`` sends
       bucket 7's 17th row while its full fill waits behind a fill of bucket
       0x27, and opens the output 0 to 24 cycles later, so that the slot is
       freed at each step of the row's way through slot assignment. It then
       sends six rows of bucket 7 on one lane, for each lane, while the output
       holds the fill in the window. Partial: sign-off plants no fault for
       this case. The fault planted for DR-2 removes part of this fix and is
       run against ``backpressure`` only. The unit testbench's ``bypass`` and
       ``snoop`` mutants cover it outside sign-off.
   * - SR-3
     - After a core reset, upstream resumes the cut batch, and the tile takes
       its remainder as a new batch and sends it out as a complete one.
     - serious
     - After a core reset the tile starts no batch until the ring master
       clears the sticky ``core_reset`` bit, which it does only once upstream
       is back at a batch boundary.
     - ``core_reset`` offers a beat right after a mid-traffic reset and fails
       if a batch starts before ``core_reset`` is cleared. ``review_cases``
       resumes a batch cut by a reset and checks that nothing is taken for 300
       cycles. Planted fault ``core_reset_flag_not_set``, caught by
       ``core_reset`` in run SO4.
   * - ER-1
     - The change itself. With the plan's mapping (slot j of bucket b in group
       b[1:0]) the four beats of a fill share four banks, and a window of four
       beats gave about 0.70 rows per lane per cycle in the reference model
       and a window of eight 0.77 to 0.78 in the RTL.
     - change
     - Beat k of bucket b lies in group (b + k) mod 4, with a window of eight
       beats, a pending list of 32 fills and a request register in each lane.
       Reviewed against the plan, with the findings ER-2 to ER-4.
     - ``workload`` (0.8203), ``peak`` (1.000) and ``latency`` (15 cycles)
       in run SO4, the unit testbench of the bucket engine at 4, 3 and 2 lanes
       (*Bucket engine* document, Measured results), and the pipeline model,
       which places beat k of bucket b in group b + k.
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
     - Sign-off slack of run SO4: the tile's worst setup path at SS is this
       port path, from ``m_axis_tready`` to the output register's
       ``data[309]`` with no gate on it, at +18.4 ps. Every run checks that a
       beat under back-pressure holds, and ``backpressure`` holds the output
       for 2,500 cycles. The unit testbench's mutant ``hold`` fails that
       check.
   * - ER-3
     - Neither protocol model wrapped its counts (batches of at most 8 and 6
       rows, counts modulo 8). The bound of lanes times queue depth, count
       aliasing and the parity of a third fill went unchecked, and a queue
       one entry too deep passed the pipeline model.
     - minor
     - A one-bucket configuration of each model (16 and 9 rows, output held)
       in which the counts wrap, and a mutant with the queue one entry too
       deep that each must report.
     - Protocol models with one bucket, in which the counts wrap (no error).
       The pipeline model with one bucket reports the queue one entry too
       deep, and so does the unit testbench's mutant ``depth``. Partial: the
       message model with one bucket did not report the deeper queue within
       the five-minute limit, so that fault rests on the pipeline model and
       the unit testbench.
   * - ER-4
     - The specification still gave the plan's slot mapping (slot 9 of 0x2D in
       bank 5), at most two pending fills instead of a list of 32, a window of
       four beats, registered reader requests in the track count, and no
       measured throughput.
     - minor
     - The specification's slot assignment, lane queues, flush reader,
       throughput and bank field track sections follow the RTL and the
       measured figures.
     - No run or check covers it. It rests on reading the specification
       against the *Bucket engine* document.
   * - DR-15
     - Setting ``ir_drop_pct`` to the tile's share in the configuration stops
       sign-off, because the locked limits already set it, and changing the
       lock would break release 1.0's lock check.
     - serious
     - The locked 3% stays, and the tile's 2% is a goal on ``ir_drop_pct`` in
       the configuration.
     - The goals check of run SO6 judged ``ir_drop_pct`` against the goal,
       and the lock check passed with the locked limits unchanged.
   * - DR-16
     - M7 is rect-only and at most 0.544 um wide, so a solid pad cannot be
       drawn, and one feed point a bump reads about twice the drop of points on
       every strap under a pad.
     - serious
     - A landing site is a pad-sized footprint whose straps of 0.544 um carry
       the site's net, the other net cut back, with one feed point at the
       footprint's centre on each of them, at a pitch that the bump class
       builds (*rp_tile specification*, Landing sites).
     - Sign-off's drc and ir checks of run SO6 on those footprints and feed
       points, and the views readback, which holds the abstract's supply pins
       to the plan.
   * - DR-17
     - With no package model, the tile could take nearly all of the 3% and
       pass on the released grid.
     - serious
     - The split is fixed in the plan: 2% for the tile from its landing sites,
       1% for bump, package and board.
     - The goal on ``ir_drop_pct`` (2.0) in the configuration, and the
       *rp_tile integration* document, Power. Run SO6 missed the goal, which
       stands in ``signoff/pending``.
   * - DR-18
     - The flow's one share from its strap table hides local hogs, because a
       footprint over the rows blocks far more than 30% locally, and M6 is the
       only east-west layer over the bank field.
     - serious
     - The share is counted from the drawn supply shapes in windows one
       landing pitch wide over the rows, the worst window held to 30%, and
       global routing ends without overflow.
     - The grid stage's share report of every attempt and of run SO6
       (``runs/grid_landing.rst``), and the overflow gate of the global route
       stage.
   * - DR-19
     - A ``--record`` run writes the file that the release commit must hold,
       and ``--release`` allows nothing open.
     - minor
     - Record from a clean checkout and commit the file; that commit is the
       release, passed again with ``--release`` from a clean checkout. With
       the goal missed after three grids, the work lands without a release.
     - Run SO6 (``runs/signoff_so6.rst``). The goal was missed, so no release
       run followed. Release 1.1 was recorded by run SO7 and passed with
       ``--release`` from a clean checkout of a31aec6 in run SO8
       (``runs/signoff_so7.rst``, ``runs/signoff_so8.rst``). Release 1.2
       was recorded by run SO10 and passed with ``--release`` from a clean
       checkout of 4f8e08a in run SO11 (``runs/signoff_so10.rst``,
       ``runs/signoff_so11.rst``). Release 1.3 was recorded by run SO13, its
       rows committed in 51b3636, and passed with ``--release`` from a clean
       checkout of 5345722, which changes only the README and run records
       after it, in run SO15 (``runs/signoff_so13.rst``,
       ``runs/signoff_so15.rst``). Run SO14 before it stopped on a full disk
       (``runs/signoff_so14.rst``).
   * - DR-20
     - The clock-gate wrapper's x2 gate on one 25 fF macro pin gives about
       96 ps of slew at TT (148 ps at SS) against 60 ps, and adds about 81 ps
       at SS to the macro's branch, because the tree builder buffers no net
       with a single sink. Tapped where the pin is tapped now, the latest
       ``clk`` macro moves from 304 to about 385 ps, skew to about 120 ps, the
       worst macro read-data setup from +33.9 to about -47 ps, and hold into
       the macros at FF falls by about 39 ps.
     - serious
     - A gate sized for its pin (``rp_macro_clock_gate``, the library's
       ``ICGx8DC``), placed beside the pin, and tapped from the tree where the
       arrival at the macro pin comes out at the flops' mean, so its delay is
       taken from the macro's branch (*rp_tile specification*, Clocks and
       clock gating, and Clock tree).
     - The project's clock report with the macro pins' slew at SS, TT and FF
       (run K1, ``runs/macro_clock_gates.rst``: macros 3.4 ps after the flops'
       mean at SS, insertion 312.2 ps, skew 37.1 ps, slew at most 25.5 ps at
       TT), the unit testbench ``tests/unit/macro_clock_tb.sv``, and
       sign-off's clocks and slack checks of run SO7, with hold at FF on the
       register-to-macro pins.
   * - DR-21
     - A rule to place the register files beside both nets' landing sites has
       no solution for levels 6 and 7. In a lane's row the points about 20 um
       from both nets lie at x = 38.76 and 78.76 um, files 8.36 um wide facing
       west with a 16.1 um channel in front stand at least 24.5 um apart, and
       the bank field starts at 95.96 um, so at most one file a lane fits.
     - serious
     - No placement rule. The worst files' own net arrives across the rows
       beside them, and the lanes' rows are fed on M4 and M5 (DR-23).
     - Nothing to test: no placement rule was made. The breakdown of the
       worst pins' drop (``runs/ir_window.rst``, ``runs/ir_gated.rst``) and
       the lanes' feed of DR-23.
   * - DR-22
     - Sign-off averages power over the whole workload run, which opens with
       255 ring flits of splitter set-up (at least 2.55 us against a 13.77 us
       batch) and ends in a drain. Once the macros are gated, the idle time
       lowers their average too, so the drop of the traffic phase would be
       understated and the read gates' saving overstated about threefold.
     - serious
     - ``[power] from_ns`` and ``to_ns`` are set to the traffic phase, from
       the first input beat to the last output beat, and run SO6's layout is
       measured again on the same window as the baseline.
     - Sign-off's power and ir checks on the window: SO6's layout again
       (SO6w, 216.4 mW, ``runs/ir_window.rst``), the first gated layout (K1,
       175.3 mW, ``runs/ir_gated.rst``) and the whole run SO7. The window is
       named in the *rp_tile integration* document, Power.
   * - DR-23
     - Lane 3's level-6 register file (x 62.96 to 71.32, y 11.32 to 39.32 um)
       lies under the ``VSS`` footprint at (58.76, 25.84) um, where every M7
       position is ``VSS``. Its ``VDD`` arrives across 14 to 15 um of rows on
       M6 or M7, both at 28 to 29% of their 30% share, so metal over the
       macros cannot reach it.
     - serious
     - The lanes' rows are fed on M5, which the share does not count and
       whose resistance per square in the kit's RC settings is within about
       30% of M6's and M7's, sized from the drop's breakdown: 0.792 um pairs
       west of the bank field and 0.216 um pairs every 0.72 um over the
       register files. M4 carries no strap, because the grid builder then
       leaves the rails under it unconnected.
     - The breakdowns of ``runs/ir_window.rst`` and ``runs/ir_gated.rst``,
       the lanes' feed designs of ``runs/grid_lanes.rst`` judged at global
       route and with ``make layout-ir``, and sign-off's ir check of run
       SO7.
   * - DR-24
     - The reason first given for the RTL change quoted the macros' whole
       Liberty power (116.8 mW). Of it 112.4 mW is on their clock pins (banks
       62.4, read clocks 46.8, write clocks 3.2 mW), and about 41 mW of it can
       go in traffic.
     - minor
     - The freeze note quotes the clock-pin figure (*rp_tile
       specification*, RTL freeze).
     - The specification's freeze note and the power table of
       ``runs/macro_clock_gates.rst``.
   * - DR-25
     - A read gate enabled by the data stage's valid bit as well only re-reads
       a word that the output already holds. A stuck-at-0 mutant on that term
       changes only the RAM's clock while its enable is high, which none of
       sign-off's set-aside cases covers, so it survives.
     - minor
     - Each read gate is enabled by the valid bit of the stage that presents
       the address alone.
     - Sign-off's mutants check on the gated RTL (28 of 30 and 19 of 20
       caught, no survivor on a read gate's enable), and the unit testbench,
       which fails on a copy whose read gates take the data stage's valid bit
       too (``runs/README.rst``).
   * - DR-26
     - The read decode and ID change is made by removing the old gates, and
       the frozen table's keep list drops ``placement`` to let them go. Then
       nothing checks that the base cells stayed where they were, and a
       legalizer that shifts a base cell to make room passes.
     - serious
     - ``placement`` stays in the keep list. No cell is removed: the read side
       is laid over the old response for 0x0015 and ID alone, so the old
       gates keep their function. The ECO holds every base cell FIRM and its
       last step stops if one moved.
     - Sign-off's frozen check (placement, 0 changes) with ``cells_moved`` and
       ``cells_removed`` held to 0 as goals, and the finishing step's own
       comparison of every base cell's place and orientation.
   * - DR-27
     - The ECO edits the frozen RTL and rebuilds its base from a commit in
       history. CI builds only the head, so the ECO never runs there, and a
       shallow clone has no history to build the base from.
     - serious
     - Release 1.1's RTL, testbench, model and flow stay as they are, and
       make rebuilds the base from the checkout. The change is
       ``eco/rtl.patch`` and ``eco/bench.patch``, applied to a copy, and the
       build stops unless the base's routed DEF is run SO7's.
     - CI's eco steps (the patched copy's bench, coverage and mutants, the
       base's DEF against SO7's SHA-256, the ECO through its route, the proof
       against the patched RTL), and ``make signoff`` from a clean checkout.
   * - DR-28
     - The counter is built from the ports alone. After ``tlast`` the next
       batch's first beat waits with ``tvalid`` 1, ``tready`` 0 and
       ``tlast`` 0, exactly as a stalled beat of an open batch does, so the
       closed input between batches is counted as a batch stall.
     - serious
     - The input stage brings its ``batch_open`` and ``input_closed``
       registers to the counters, and the event is registered from them and
       the port signals.
     - ``collisions`` (the next batch's first beat waiting after ``tlast``:
       only STALL_CYCLES moves), and the reference model's self-test of every
       edge. A copy counting without ``input_closed`` fails ``collisions`` and
       ``end_of_batch``.
   * - DR-29
     - The sixth snapshot copy crosses into the ring domain like the other
       five, but no crossing entry names it, and the layout's written
       constraints list the five copies by name. The ECO timed it as an
       ordinary ``clk`` to ``ring_clk`` path and missed by 563 ps.
     - serious
     - The qualified crossing names the sixth copy. The ECO reads the source
       constraints, whose ``u_config.u_counters.snapshot_*`` takes in the new
       copy, and writes its constraints again once the new cells exist.
     - Sign-off's crossings and exceptions checks on the ECO's layout, and its
       slack check in both modes.
   * - DR-30
     - The router may reroute only the nets that the ECO touched. A new cell
       that covers a base pin's way in then leaves that pin unreachable
       (DRT-1231), and rerouting a clock net whole moves its trunk and shifts
       the arrival at every sink.
     - serious
     - The router may move other wires to make way, and each such net is
       listed. A net that only gained pins keeps its wires and is extended,
       so no clock trunk is drawn again.
     - ``make eco-rerouted`` (nets by cause, two clock nets among those the
       router moved) and the clock report on the ECO's layout, insertion and
       skew against release 1.1's (``runs/eco_1_2.rst``).
   * - DR-31
     - BATCH_STALL_CYCLES also counts output back-pressure that reaches the
       input, so software that reads it as bank collisions picks the wrong
       splitters.
     - minor
     - The interface states that it counts whatever holds the input, with the
       example of ``m_axis_tready`` held low in mid-batch.
     - ``backpressure`` (``m_axis_tready`` low in mid-batch: the counter
       moves).
   * - DR-32
     - The chain nearest to the new flops can be chain 16 on ``ring_clk``,
       because the counters sit beside the ring node. The new ``clk`` flops
       would then share a chain with another clock.
     - minor
     - The ECO takes only chains 0 to 15, which are on ``clk``.
     - The floorplan and scan check on the ECO's DEF (no chain mixes clocks)
       and the scan shift of every chain.
   * - DR-38
     - The interface said that a clear cut by a core reset is answered
       without clearing, so the flag stays set. A clear whose request reached
       the core before the reset began has already cleared the flag: with the
       flag set, the clear sampled at ring edge t and ``rst_n`` falling at t +
       25 ns, the flag is 0 from t + 11.75 ns until edge A+1, a STATUS read
       shows 0, and with ``enable`` set the input can open for about 20 cycles
       before the reset drops the batch.
     - minor
     - The interface's row for the clear under ``rst_n`` gives both outcomes
       (*rp_tile interface*, Handshakes across a reset).
     - The document, and the unit testbench ``tests/unit/clear_window_tb.sv``
       (``make eco13-clear-window``, in CI). It moves edge A of a core reset in
       steps of one ``clk`` cycle from 20 cycles before the clear's arrival to
       32 after it (53 cases) and checks the flag, STATUS bit 0,
       ``s_axis_tready`` and ``m_axis`` cycle by cycle against the interface.
       It fails on six altered copies of the RTL (``runs/clear_window.rst``).
   * - DR-39
     - The specification said that the core half of the handshakes follows a
       ring reset within three ``clk`` cycles. With the crossing's wire near
       its 689.6 ps bound and a metastable first stage, the acknowledge falls
       up to four cycles after the request.
     - minor
     - The specification gives four cycles (*rp_tile specification*,
       Resets). A ring reset lasts at least 40 ns, so nothing depends on it.
     - The document.

The cases DR-1 to DR-3, DR-6 to DR-8 and SR-3 each have one planted fault, and
DR-9 has two, nine in all. The runs that must catch them are ``collisions``
for DR-1, ``backpressure`` for DR-2, ``stalls`` for DR-3, ``core_reset`` for
DR-6 and SR-3, ``ring_reset`` for DR-7, ``review_cases`` for DR-8 and
``handshake_resets`` for DR-9. Run SO13 planted all nine, and each failed its
run. DR-9's two faults are patches of ``eco/rtl_1_3.patch``, because the
change they undo exists only there. Sign-off runs a fault against its named run only. The DR-8 fault, an
acknowledge that ignores ``batch_open``, passes ``ring_config``, because that
run's splitter writes inside a batch arrive while the input is still open and
the ``s_axis_tready`` flop alone holds the acknowledge low.
