Runs
====

Each row is a run that decided something. The records beside this file give the
cause and fix of each: ``synthesis.rst`` (trial synthesis and the choice of
``LANES``), ``placement_first.rst`` (first floorplans and placements) and
``routing_first.rst`` (clock tree, routing and the ECO), ``signoff_first.rst`` and
``signoff_second.rst``, ``signoff_final.rst``, ``signoff_so4.rst`` and
``signoff_so5.rst`` (the whole sign-off runs), ``closure_fanout.rst`` (the fanout limit and the setup margin),
``paths.rst`` (SO6's worst paths by class, generated), ``ir_feed.rst`` (IR drop
for the feeds a chip can build, and the estimate's calibration),
``grid_landing.rst`` (the grids for the landing-site feed),
``grid_lanes.rst`` (the lanes fed on M5),
``signoff_so6.rst`` (the whole sign-off run of that feed), ``ir_window.rst``
(SO6's layout on the traffic window, and where its drop is spent),
``macro_clock_gates.rst`` (the macros' clock gates and their tree),
``ir_gated.rst`` (the first gated layout's power and drop),
``signoff_so7.rst`` (the whole sign-off run of release 1.1's layout),
``eco_1_2.rst`` (release 1.2's ECO), ``signoff_so9.rst`` (its first record run),
``signoff_so10.rst`` (its record run that passed), ``signoff_so11.rst``
(its release run), ``eco_1_3.rst`` (release 1.3's ECO), ``signoff_so12.rst``
(its first record run), ``signoff_so13.rst`` (its record run that passed),
``signoff_so14.rst`` (its release run, stopped by a full disk),
``signoff_so15.rst`` (its release run that passed), ``clear_window.rst`` (a
core reset against a clear that has reached the core), ``lanes.rst`` (the
tile at two and three lanes, and faults of the gearbox) and
``own_checks.rst`` (the project's own checks on bad inputs). WNS is setup at SS and
hold is at FF, both in ps, with the constraints' 5% derates and 10% on the
typical-only macros. Before routing the figures rest on placement parasitics,
after it on extracted wires. Overflow is in global-route tracks over the
adjusted capacity, and DRC counts the router's markers after detailed routing.

=====  =========================================  ==============  ========  =========  ========  ========  =====  ========  ===========
Run    Netlist and change                         Stage reached   WNS       TNS        Hold      Overflow  DRC    Cells     Area (um2)
=====  =========================================  ==============  ========  =========  ========  ========  =====  ========  ===========
S1     trial synthesis, LANES 2, 3, 4             synthesis       +7 est.   0          n/a       n/a       n/a    81,455    38,780
P1     RTL netlist, macro halos of the placer     placement       -220.9    n/a        n/a       n/a       n/a    n/a       n/a
P2     RTL netlist, halos removed                 placement       -115.2    -5,603     n/a       n/a       n/a    n/a       n/a
T0     P2 with the clock tree and its repair      clock tree      +1.7      0          -4.4      3,505     n/a    n/a       42,842
T1     M6 and M7 keep no capacity back            trial route     n/a       n/a        n/a       89        732    n/a       n/a
T2     M5 kept off the macros' pin columns        trial route     n/a       n/a        n/a       98        18     n/a       n/a
r7     die margin of 16 rows                      global route    +15.6     0          n/a       0         n/a    n/a       n/a
F2     synthesis netlist, cell padding            ECO             +17.2     0          +5.1      0         0      n/a       n/a
F6     M2, M3 keep 15% and 10%                    ECO             +23.5     0          +8.9      0         0      n/a       n/a
F7     scan port buffers, shift pass in the ECO   ECO             +14.9     0          +7.6      0         0      n/a       44,044
CI0    clean checkout, engine gates off ready     ECO             +3.5      0          +9.5      0         2      n/a       n/a
CI1    M5 pin-column blockages kept off straps    ECO             +3.5      0          +9.5      0         0      n/a       n/a
SO1    CI1's layout, first whole sign-off run     sign-off        pass      n/a        pass      n/a       n/a    n/a       n/a
SO2    CI1's layout rebuilt, whole run recorded   sign-off        +1.1      0          +9.4      0         0      107,004   43,766
CI2    clean checkout, outline fixed at freeze    ECO             +3.5      0          +9.5      0         0      107,004   n/a
SO3    clean checkout, whole run, faults planted  sign-off        +1.1      0          +9.4      0         0      107,004   43,766
FO1    fanout limit of 30 in both modes           ECO             +2.1      0          +7.5      0         0      107,320   44,027
FO1s   FO1, sign-off timing group alone           sign-off        +3.5      0          +7.5      n/a       n/a    107,320   n/a
FO2    FO1 with 15 ps of setup margin in repair   ECO             +15.4     0          +8.0      0         0      107,401   44,148
SO4a   clean checkout of 5c38af6, make signoff    own checks      n/a       n/a        n/a       n/a       n/a    107,401   n/a
SO4    clean checkout of 64293c8, make signoff    sign-off        +18.4     0          +8.0      0         0      107,401   43,914
SO5    85d71b3, make signoff with release bars    sign-off        +18.4     0          +8.0      0         0      107,401   43,914
G1     M6 and M7 0.544 um every 5.4 um a net      ECO             +25.5     0          +7.1      0         0      n/a       44,156
G2     G1 with the lattice off the lanes          global route    +8.7      0          n/a       0         n/a    n/a       44,229
G3     G1 with M5 doubled and round footprints    ECO             +17.2     0          +8.1      0         0      n/a       44,146
SO6    clean checkout of 02a2a06, make signoff    sign-off        +26.0     0          +6.8      0         0      107,554   43,830
SO6w   SO6's layout, power and IR on the window   power and IR    n/a       n/a        n/a       n/a       n/a    n/a       n/a
G3r    main's G3 (a5e1ba8) rebuilt                global route    +24.6     0          n/a       0         n/a    n/a       44,035
L1     lanes' M5 0.504 um (0fc8330)               global route    +17.2     0          n/a       0         n/a    n/a       43,954
L2     L1 at 0.792 um, files' M5 0.72 um          ECO             +14.9     0          +7.8      0         0      n/a       44,011
L3     L2 with files' M5 0.216 um (3ceea89)       global route    -9.2      -57.9      n/a       1         n/a    n/a       43,939
K0     gated macro clocks, gates on the tree      global route    +18.4     0          n/a       2         n/a    n/a       44,077
K1     K0 with the core clock's gates tapped      ECO             +19.3     0          +8.7      0         0      n/a       44,309
L2g    L2 on K1's netlist and tree                global route    +29.6     0          n/a       0         n/a    n/a       44,151
L3g    L3 on K1's netlist and tree                global route    +30.6     0          n/a       1         n/a    n/a       44,206
L3m    L3g, group channels' mouths kept clear     ECO             +19.2     0          +8.8      0         0      n/a       44,114
SO7    clean checkout of 2aef3a6, make signoff    sign-off        +23.7     0          +8.7      0         0      108,016   43,797
SO8    a31aec6, make signoff with release bars    sign-off        +23.7     0          +8.7      0         0      108,016   43,797
E1     1.2 ECO, cones of the tile's synthesis     ECO             -888.2    -23,671    -31.5     n/a       0      n/a       n/a
E2     E1, gate split, both modes one session     ECO             -3,911    -8.19e6    +8.4      n/a       0      n/a       n/a
E3     E2, one session a mode                     ECO             -563.4    -23,018    +8.4      n/a       0      n/a       n/a
E4     E3, counters' synthesis at 450 ps          ECO             -513.6    -22,518    +7.1      n/a       0      n/a       n/a
E5     E4, source constraints                     ECO             +19.1     0          +5.8      n/a       0      n/a       n/a
E6     E5, untouched base nets held               ECO             +19.1     0          +5.8      n/a       0      108,438   n/a
SO9    clean checkout of 60f1af8, make signoff    sign-off        +24.4     0          +5.7      n/a       0      108,438   43,858
SO10   clean checkout of 55c6e51, make signoff    sign-off        +24.4     0          +5.7      n/a       0      108,438   43,858
SO11   4f8e08a, make signoff with release bars    sign-off        +24.4     0          +5.7      n/a       0      108,438   43,858
H1     1.3 ECO on SO10's DEF, working fc3ece2     ECO             +19.1     0          +5.8      n/a       0      108,461   n/a
SO12   clean checkout of 3b4122f, make signoff    sign-off        n/a       n/a        n/a       n/a       n/a    108,461   n/a
SO13   clean checkout of 003a5ca, make signoff    sign-off        +23.4     0          +5.6      n/a       0      108,461   43,861
SO14   51b3636, make signoff with release bars    sign-off        +23.4     0          +5.6      n/a       0      108,461   43,861
SO15   5345722, make signoff with release bars    sign-off        +23.4     0          +5.6      n/a       0      108,461   43,861
=====  =========================================  ==============  ========  =========  ========  ========  =====  ========  ===========

Cells are the synthesized cells for S1 and the placed standard cells, fillers
and taps left out, for the layout and sign-off runs. Area always counts the
28 macros (25,468 um\ :sup:`2`) with the standard cells: for synthesis it is
the synthesis step's estimate, for layout runs the flow's design area, and for
sign-off runs sign-off's cell area (18,298 um\ :sup:`2` in SO2 and SO3) plus
the macros.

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
(``signoff_final.rst``). It gave SIGNOFF PASS on the same DEF as SO2.

FO1 and FO2 add the fanout limit and the setup margin (``closure_fanout.rst``).
SO4a, the first ``make signoff`` of that layout, stopped in the own checks on
the views readback's hold bound. SO4 is ``make signoff`` with ``--record`` from
a clean checkout of commit 64293c8: the own checks passed and the sign-off
command gave SIGNOFF PASS under the limits with the die-area goal and the
fanout limit judged (``signoff_so4.rst``), on FO2's DEF byte for byte. Its area
is sign-off's cell area, 18,446 um\ :sup:`2`, plus the macros. SO5 is ``make
signoff`` with the sign-off command's release bars on commit 85d71b3, which adds
SO4's recorded figures. It passed every check, its figures equal to SO4's
(``signoff_so5.rst``), and 85d71b3 is release 1.0.

G1 to G3 are the grid designs for the landing-site feed (``grid_landing.rst``),
built from the flow in scratch folders: G1 and G2 with a square footprint and
the plan changed as that record says, G3 from commit 02a2a06. Their WNS and
hold are the ECO's before its repair where no repair was needed (G1), the
ECO's result (G3), or the global route's worst slack (G2, not routed). SO6 is
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 02a2a06,
which built G3's routed DEF again byte for byte (``signoff_so6.rst``). Its
WNS and hold are sign-off's, hold being the shift mode's at FF. The README's
figures came from SO6 until run SO7. SO6w ran sign-off's power and IR checks again on SO6's
layout with power averaged over the workload's traffic phase alone, 19.89 and
16.78 mV (``ir_window.rst``).

G3r, L1, L2 and L3 are the grid designs that feed the lanes on M5
(``grid_lanes.rst``), each a commit of ``flow/pdn.tcl``, built in one
worktree from the same synthesized netlist; G3r is G3 at main's commit
a5e1ba8. L2 is commit 5300a97, taken through detailed routing and the ECO: its
global route's worst slack was -10.8 ps, and the row gives the ECO's result.
The others give the global route's worst slack and TNS. L3's last global route
left one gcell edge over by one track, so the flow did not route it.

K0 and K1 are the gated macro clocks on G3's grid (``macro_clock_gates.rst``):
K0 with every gate on the tree, K1 with the core clock's 28 gates tapped
after it. K1 was routed, and sign-off's power and IR checks judged it on the
traffic window (``ir_gated.rst``). L2g and L3g are L2 and L3 built on K1's
netlist and tree, L3m is L3g with 5 um of each group channel's mouths on the
middle channel kept clear of logic. K0 and L3g each left one or two tracks of
overflow where a group channel opens on the middle channel, and were not
routed. Their WNS is the global route's after its repair. L3m is the design
of the whole run SO7, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of 2aef3a6, which built L3m's routed DEF again byte for byte and gave
SIGNOFF PASS with the IR goal met (``signoff_so7.rst``). Its WNS and hold are
sign-off's, and its area is sign-off's cell area (18,329 um\ :sup:`2`) plus
the macros. SO8 is ``make signoff`` with the sign-off command's release bars
from a clean checkout of a31aec6, which adds SO7's recorded figures. It
built the same routed DEF, passed every check with its figures equal to SO7's
(``signoff_so8.rst``), and a31aec6 is release 1.1.

E1 to E6 are release 1.2's ECO on SO7's routed DEF, in the working checkout
(``eco_1_2.rst``). Their WNS, TNS and hold are the ECO script's own, on
extracted wires in the functional mode after its repair (E1 had none), and
their DRC is the router's count at the end of the ECO. The global route of an
ECO covers only the nets it touches, so no overflow is given.
SO9 is ``make signoff SIGNOFF_FLAGS=--record`` of release 1.2 from a clean
checkout of 60f1af8: it rebuilt E6's layout byte for byte and passed every
check but the planted faults, one of whose builds the patched copy's make
rule refused (``signoff_so9.rst``). Its WNS and hold are sign-off's, and its
area is sign-off's cell area (18,390 um\ :sup:`2`) plus the macros.
SO10 is the same ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of 55c6e51, which holds the fix: it rebuilt the same base and ECO DEFs byte for
byte and gave SIGNOFF PASS with every check passed and the same figures; its
rows are the ``rp_tile-1.2`` rows of ``signoff.csv`` (``signoff_so10.rst``).
SO11 is ``make signoff`` with the sign-off command's release bars from a clean
checkout of 4f8e08a, which adds SO10's rows. It built the same DEFs, passed
every check with its figures equal to SO10's (``signoff_so11.rst``), and
4f8e08a is release 1.2.

Mutants
-------

The sign-off mutant check (version 1.6d) was run as ``signoff run
signoff/rp_tile.toml --only mutants -j 3`` at the default draw and with
``--seed 2`` and ``--seed 3``, first on the bench as it stood and then with the
two checks below added. Every run used the frozen RTL, and a draw depends on
the RTL alone, so both rounds drew the same mutants. The first round left the
same survivors as the analysis recorded here before.

=======  =================  =================  ======  =========  =========
Draw     All caught         Control caught     Proved  Survivors  Survivors
         (before, after)    (before, after)            before     after
=======  =================  =================  ======  =========  =========
default  30, 30 of 30       19, 19 of 20       0       1          1
seed 2   27, 28 of 30       18, 18 of 20       3       5          4
seed 3   27, 28 of 30       18, 18 of 20       1       5          4
=======  =================  =================  ======  =========  =========

Proved counts the mutants that the check itself proved to change no output and
replaced by new draws.

Checks added
~~~~~~~~~~~~

Round robin on a bank. The *rp_tile interface* document now states, under
*Lanes on one bank*, the bound that round robin puts on a row's wait. A row
that arrives in an idle tile and meets rows of k other lanes at its bank is
written at most k cycles late, and its fill is presented at most k cycles late.
The ``latency`` run ends with 192 trials of it, one batch for each bank and
every ordered pair of lanes in it. In each trial the row of slot 12 + r of a
bucket comes on one lane while another lane sends a row to the same bank in
that beat and the four after it. The fill must be presented at most one edge
later than the 21 edges of the run's own uncontended trials. On the frozen RTL
the worst trial took 22 edges. This catches seed 2's survivor
``rp_bank_arbiter.v`` line 77, which makes bank 9 compare lane 2 as lane 3, so
that lane 2 keeps the bank for as long as it asks once the pointer is at 3. In
the second round the check recorded it as caught by the ``latency`` run, where
the trials of lane 0 and of lane 3 against lane 2 on bank 9 took 26 and 25
edges. A scratch copy of the arbiter with the same fault gave the same two
failures in Verilator before the draw was run again.

Output register while idle. The *Bucket engine* document now states, under
*Output register*, that outside a reset the output register loads only at an
edge that presents a beat, so ``m_axis_tdata``, ``tkeep``, ``tuser`` and
``tlast`` keep the last beat while ``m_axis_tvalid`` is low. This is the
register's clock gate at work. The monitor checks it in every run. It catches
seed 3's survivor ``rp_out_stage.v`` line 63, the output register's gate
enable stuck at 1, which changed no beat and only moved those outputs while
``tvalid`` was low. The check recorded it as caught by the ``ring_reset`` run,
and a scratch copy with the same fault failed all twelve runs.

The twelve runs pass on the frozen RTL in Verilator (``tests/run_bench.sh``)
and in the four-state simulator (``make sim-bench-4state``). They take
10.0 s together in the mutant check's build, against 8.5 s before. The ``latency``
run grew from 4,963 to 24,295 cycles and is now about as long as the
``workload`` run. The sign-off coverage check (``--only coverage``) still finds
every line (724) and branch (270) of the RTL reached.

Survivors that stay
~~~~~~~~~~~~~~~~~~~

Each of the survivors below changes nothing at the ports that a legal input
sequence can show, or only what the interface leaves free. Where the rule that
it breaks is stated on an internal register, the bench cannot watch that
register. The mutant check builds the bench against a flattened ``rp_tile``
whose internal names are gone, and the sign-off bench rules do not let the
bench reach inside the design.

* ``rp_flush_reader.v`` line 435 (default draw) makes a beat that leaves from
  window entry 7 always announce its slots, and line 424 (seed 3) makes the head
  beat announce whenever entry 2 holds, or last held, a full-fill beat. Full-fill
  beats announce anyway. The extra announcements come only from partial fills
  and the empty end beat, which leave after the end-of-batch walk, when every
  row of the batch is in its bank and none waits. The count tables are cleared
  two cycles after the end beat, so no row ever reads the count that such an
  announcement sets. The *Bucket engine* document does say that partial fills
  announce nothing, but that is a rule on ``announce_valid`` inside the reader.
* ``rp_out_stage.v`` line 42 (seed 2) pops the window's head beat even while the
  reset marker is pending. The marker is pending only from the first cycle of a
  core reset to the first cycle after it, and the window's valid bits are reset
  over the same cycles, so no head beat is complete then.
* ``rp_out_stage.v`` line 70 (seed 2) takes the marker's ``tlast`` from the head
  beat's last flag instead of 1. During a reset of at least four cycles the empty
  window's entry 0 loads that flag from an empty one-beat candidate, so it reads
  1 and the marker still leaves with ``tlast`` set. Only a reset shorter than the
  interface's minimum of four cycles shows it, and an earlier scratch copy of the
  bench with a one-cycle reset at power-up did catch it.
* ``rp_regfile_64x64.v`` line 15 (seed 2) writes lane 0's level-6 register file
  on the falling edge of ``ring_clk``. Its write enable, address and data come
  from ring flops and hold for the whole cycle, so the same word takes the same
  value half a ring cycle earlier. A splitter write is accepted only while
  ``armed`` is 1, when no batch is open and no row reads a register file, so the
  ports cannot show where in that cycle the write lands.
* ``rp_lane.v`` line 139 (seed 2) reads lane 2's level-6 register file during a
  stall only when the address stage holds a row. The address still comes from
  the data stage, and when the file is not read it keeps the word it read as the
  held row entered the data stage, which is that row's own splitter, since
  splitters cannot change while a row is in the lane. The fault that DR-3
  describes, put into scratch copies of each lane at levels 5, 6 and 7 in the
  earlier analysis, failed the ``stalls`` run in all twelve.
* ``rp_slot_assign.v`` line 446 (seed 3) queues every partial fill but the
  batch's last with the other fill parity. A partial fill's parity is used only
  by the in-flight compare, and the walk that queues partial fills starts only
  when no row is in flight.
* ``rp_bucket_engine.v`` line 112 (seed 3) lets the walk start while lane 0's
  queue still holds rows. Every partial fill still waits for the in-flight
  compare, which uses the right parity, so only the timing of the flush
  changes, which the interface leaves free.
* ``rp_lane_queue.v`` line 154 (seed 3) keeps the data of lane 3's queue entry 0
  through a core reset. The entry's valid bit is reset, and nothing reads the
  data of an invalid entry.

These were read and argued, not proved. The check's own analysis ran out of
time on seven of them. For the register-file clock it reported an output
difference in the first frame, which is the half-cycle shift of the write. For
``rp_out_stage.v`` line 70 it reported one after four frames from a start of
zeros with every input free, which is read as a reset shorter than four
cycles; its log does not give the input sequence. The earlier analysis also
ran each survivor through the bench's ``random`` run with several seeds, which
passed; that was not repeated in this round.

The ``core_reset`` run holds ``rst_n`` low for four cycles in its first
mid-traffic reset, the shortest reset the interface allows, because the
marker's fields after a reset rest on the reset lasting that long. In the
earlier analysis a scratch copy of the output stage that raises the marker
only after five reset cycles failed the run.

Survivors of the gated macro clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check at its default draw on the RTL of commit c0b9211, which gates
the 40 macro clock pins (``signoff run signoff/rp_tile.toml --only mutants``),
caught 28 of 30 mutants and 19 of 20 of the control draw, both above their
bars. The control survivor is ``rp_flush_reader.v`` line 435 again, argued
above. The other two act only where a clock gate meets a macro pin.

* Survivor 14, ``rp_macro_clock_gate.v`` line 15, inverts ``scan_en`` at the
  test input of bank 4's clock gate. With ``scan_en`` at 0 the gate is then
  transparent, so bank 4's clock runs in every cycle instead of only in the
  cycles whose ``bank_enable`` is set. The same flop still drives the RAM's
  ``ce_in``, and the RAM reads or writes only while it is set, so every access
  and every read word is as before, and the read data holds between reads
  whether or not the clock runs. Only the power of that pin changes. In scan
  shift the gate follows its enable alone, and the banks are not scanned, so
  nothing of it reaches ``scan_out``.
* Survivor 15, ``rp_regfile_64x64.v`` line 15, ties the write enable of lane
  2's level-6 register file to 1. The file writes only at a rising edge of its
  write clock, and with ``scan_en`` at 0 that clock rises only at a
  ``ring_clk`` edge where the gate has latched ``mem_wr_enable[1]`` set. That
  is the signal the write enable carries, and it comes from ring flops, so it
  changes only after an edge. In functional mode the file is therefore written
  at the same edges with the same address and data, and the mutant is
  equivalent there. Only in scan shift, where every write clock runs, would the
  file take a write at every ``ring_clk`` edge. The ring flops that form
  ``mem_wr_enable`` shift scan data then, so the good design does not keep the
  register files' contents through a shift either, and the *rp_tile interface*
  document gives no rule for scan shift.

The locked testbench holds ``scan_en`` at 0 and watches the ports alone, so it
cannot see either one. The unit testbench of the macro clocks
(``tests/unit/macro_clock_run.sh``, run in CI and outside sign-off) catches
both. It runs a bank and four lanes with random accesses,
stalls and ring writes, counts the rising edges on every macro clock pin in
each cycle of its clock against the enable that the *rp_tile specification*
gives under *Clocks and clock gating*, and checks the bank's read data, the
lanes' buckets and, after a phase with ``scan_en`` high, every register file
word against a model of the writes. Each change was applied to a scratch copy of
``rtl/`` and the testbench run on it. Survivor 14 went onto the bank's gate in
``rp_bank.v``, and also onto every gate through the wrapper. Survivor 15 tied
the write enable of ``u_level6`` in ``rp_lane.v`` to 1, which reaches all four
lanes of the unit, since the change is in the module's text.

==========================  =====================================================
Change in the scratch copy  First failure
==========================  =====================================================
Survivor 14, bank gate      ``ERROR cycle 6: bank clock: 1 edges, expected 0
                            (enable 0, scan_en 0)``
Survivor 14, wrapper        ``ERROR cycle 4: lane 0 level 5 read clock: 1 edges,
                            expected 0 (scan_en 0)``
Survivor 15                 ``ERROR cycle 5917: lane 0: 35 register file words
                            differ from the writes``, in each lane, then wrong
                            buckets in the next traffic
==========================  =====================================================

Survivor 15 gave no error in the functional phases before the scan phase, as
the argument above expects. Both survivors were read and argued, not proved.
The check's own proof step reported survivor 14's miter satisfiable and wrote
no result for survivor 15. The clock gate cells and the macros are boxes in
that step, so the difference is taken to be the boxed gate's test input itself.
