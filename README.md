# rp_tile: range-partitioner tile

rp_tile is the range partitioner of the sort offload chip. It takes a 512-bit
AXI4-Stream of 128-bit rows (a 64-bit key and a 64-bit row pointer, four rows a
beat), finds each row's bucket by searching 255 splitters in four search lanes,
collects the rows into 256 buckets of 16 rows held in sixteen single-port SRAM
banks, and sends each full bucket out as four 512-bit beats with the bucket
number in `tuser`. Splitters, batch control and counters sit on a 96-bit
register ring with its own 100 MHz clock. The tile is one flat block on ASAP7
with M8, M9, V7 and V8 removed, clocked at 1.45 GHz at the slow corner (SS,
0.63 V, 100 C), with about 84,800 synthesized cells and 28 SRAM macros, each
macro clock pin behind a clock gate of its own. The chip feeds its supplies
through microbumps landed on the tile's M7. Release 1.3, an ECO on release
1.2's routed database (itself an ECO on release 1.1's), is the release: commit
`5345722`, recorded by run SO13 and passed with the release bars by run SO15.

![Routed layout, run SO7](runs/layout_routed.png)

Release 1.3's ECO cells, highlighted on the routed tile (the build of commit
`fc3ece2`, whose ECO DEF run SO13 rebuilt byte for byte):
![ECO cells of release 1.3](runs/eco_1_3_tile.png)

## Release 1.3

Release 1.3 mends the core half of the three handshakes between the register
ring and the core (flop splitter write, counter snapshot, clear of the
`core_reset` flag). In release 1.2 a clear that the ring took shortly before a
core reset ended could clear the flag of that reset, so the input opened with
no batch boundary, and a snapshot cut by a core reset could show done and then
BUSY again. The request synchronizers and acknowledges of the core half now
take no core reset, and a clear request that the core sees within 22 cycles
after edge B of a core reset is stale (`doc/spec.rst`, Resets; the interface's
rules in `doc/interface.rst`, The core_reset flag and Handshakes across a
reset). The function is otherwise release 1.2's, and ID still reads 0x0204.

It is made as an ECO on release 1.2's routed database
(`doc/spec.rst`, Release 1.3 as an ECO; `runs/eco_1_3.rst`):

* Release 1.1's RTL, testbench, model and flow and release 1.2's patches and
  ECO scripts are unchanged, and make rebuilds both databases from the
  checkout. `make eco13-layout` stops unless release 1.2's routed DEF is that
  of runs SO9 to SO11 byte for byte (SHA-256 `7d97a7c0...`).
* The change is `eco/rtl_1_3.patch` and `eco/bench_1_3.patch`, which `make
  eco13-sources` applies after release 1.2's patches to a copy in
  `build/eco_1_3/src`. The testbench's `handshake_resets` run gains a clear
  sweep (88 cases) and a snapshot sweep (233 cases), which fail on release
  1.2's RTL and pass on release 1.3's.
* The patch is derived from the tile's fresh synthesis (`eco/derive_patch_1_3.py`,
  written to `eco/patch_1_3.tcl` and checked against it in every build) and
  applied by `flow/eco_1_3.tcl`: 31 new cells beside the ring's configuration
  registers, ten handshake registers rewired and renamed in place, ten base
  cells that fed only the old reset terms removed, no base cell moved.
* `signoff/rp_tile_1_3.toml` (name `rp_tile-1.3`) includes the same locked
  limits, freezes ports, pins, pin order, outline and placement against
  release 1.2's routed DEF with the removed and renamed cells listed, and
  plants two faults that undo the mend.

Run SO12, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
`3b4122f`, stopped at the design check: the commit's design file still listed
the sweeps as two runs of their own, fourteen in all, where the sign-off
command takes twelve (`runs/signoff_so12.rst`). The sweeps run inside
`handshake_resets` since `5ac6aa7`. Run SO13, the same `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of `003a5ca` with the locked
limits beside it, rebuilt the base (SO7's DEF), release 1.2's ECO (SO10's DEF)
and release 1.3's ECO (the working build's DEF byte for byte), passed the own
checks and gave SIGNOFF PASS: 30 checks passed, among them frozen (no base cell
moved; the 20 removed or renamed cells listed), equiv, rtl, crossings, slack,
power, ir (1.921% on `VDD`, goal met), faults (9 of 9), drc, lvs and goals
(`runs/signoff_so13.rst`). Its figures are the `rp_tile-1.3` rows of
`runs/signoff.csv`. A CI run on the same commit passed 31 of 31 steps.

Commit `51b3636` adds those figures. Run SO14, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of it, passed 30 checks
(record found all 19 figures equal to SO13's) but ended SIGNOFF FAIL: the
sign-off command stopped inside its faults check, unable to find the report
of the run it had started for the first planted fault. The machine's disk was
full, and the fault copies' logs end with `No space left on device`
(`runs/signoff_so14.rst`). A CI run on `51b3636` passed 31 of 31 steps.

Release 1.3 is commit `5345722`, which changes only the README and run records
after `51b3636`. Run SO15, `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of it with the locked limits beside it and the disk cleared, rebuilt
the three DEFs byte for byte (release 1.3's ECO `ddd3db46...`), passed the own
checks and gave SIGNOFF PASS with the release bars: 31 checks passed, faults 9
of 9, record 19 of 19 equal to SO13's (`runs/signoff_so15.rst`). A CI run on
the same commit passed 31 of 31 steps. Release 1.3 stays buildable at
`5345722`. Later commits add the clear window unit testbench to CI
(`runs/clear_window.rst`; a CI run on `5d2f2a3`, which adds it, passed 32 of 32
steps), add the tile's testbench at two and three lanes and the search-path
unit testbench to CI (`runs/lanes.rst`; a CI run on `2f25270`, which adds them,
passed 34 of 34 steps) and change documents and run records;
they change no build input of the release, and `make signoff` still runs
release 1.3's sign-off.

## Release 1.2

Release 1.2 adds a sixth counter, BATCH_STALL_CYCLES at 0x0015, which counts
the cycles in which the input stalls while a batch is open, and ID's version
becomes 2 (0x0204). It is made as an ECO on release 1.1's routed database,
not as a new implementation (`doc/spec.rst`, RTL freeze and Release 1.2 as an
ECO; `doc/design_review.rst`, DR-26 to DR-32):

* Release 1.1's RTL, testbench, model, flow and `signoff/rp_tile.toml` are
  unchanged, and make rebuilds release 1.1's routed database from the
  checkout. `make eco-layout` stops unless that DEF is run SO7's byte for
  byte (SHA-256 `e1b082d1...`).
* The change is `eco/rtl.patch` and `eco/bench.patch`, which `make
  eco-sources` applies to a copy in `build/eco_1_2/src`. The copy is
  synthesized afresh and proved equal to its RTL, and its testbench checks all
  six counters in every run that reads them.
* The patch is derived from synthesis (`eco/derive_patch.py`, written to
  `eco/patch.tcl` and checked against it in every build) and applied by
  `flow/eco_change.tcl`, which finds every object by name, holds every base
  cell in place, splits the new clock gate like its peer, joins the 97 new
  flops to chain 6, routes the touched nets and repairs on extracted wires
  with new buffers and sizes alone (`runs/eco_1_2.rst`).
* `signoff/rp_tile_1_2.toml` (name `rp_tile-1.2`) includes the same locked
  limits, adds a `[frozen]` table on release 1.1's routed DEF (ports, pins,
  pin order, outline, placement) with `cells_moved` and `cells_removed` held to
  0 as goals, names the sixth snapshot copy in its crossing, and proves the
  ECO's netlist against the fresh synthesis and the patched RTL.

Run SO9, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
`60f1af8`, passed every check but `faults`: one planted fault's build stopped
in `make eco-sources`, which took a file that the fault's patch left beside
the sources for a failed patch (`runs/signoff_so9.rst`). The rule was fixed
(`1d92d21`). Run SO10, the same `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of `55c6e51` with the locked limits beside it, rebuilt the base
(SO7's DEF byte for byte) and the ECO (SO9's DEF byte for byte), passed the own
checks and gave SIGNOFF PASS: 30 checks passed, among them frozen (no base
cell moved or removed), equiv, rtl, crossings, slack, power, ir (1.921% on
`VDD`, goal met), faults (8 of 8), drc, lvs and goals
(`runs/signoff_so10.rst`). Its figures are the `rp_tile-1.2` rows of
`runs/signoff.csv`.

Release 1.2 is commit `4f8e08a`, which adds those figures. Run SO11, `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of `4f8e08a` with the
locked limits beside it, passed the project's own checks (including `make
eco-views` with the readback of every view) and gave SIGNOFF PASS under the
sign-off command's release bars: 31 checks passed, nothing open, and record
found all 17 recorded figures equal to SO10's (`runs/signoff_so11.rst`). Its
routed DEFs are SO7's (base) and SO10's (ECO) byte for byte. Release 1.2
replaced release 1.1 as the release, until release 1.3 replaced it (run
SO15). Release 1.2
stays buildable at `4f8e08a`, and on later commits `make signoff-1-2` runs its
sign-off on its ECO, which is SO10's DEF byte for byte. Release 1.1 stays
buildable at `a31aec6`, and `make signoff-base` runs its sign-off on the base,
which is SO7's DEF byte for byte.

## Release 1.1

Release 1.1 judges the tile's IR drop at the chip's microbump landing sites
against its 2% share of the 3% a rail (14 mV), which run SO6 missed at
19.19 mV, and it makes three changes for it (`doc/spec.rst`, RTL freeze,
Clocks and clock gating, Power grid; `doc/design_review.rst`, DR-20 to
DR-25):

* Sign-off averages power and drop over the workload's traffic phase, from
  its first input beat to its last output beat (`runs/ir_window.rst`). On
  that window run SO6's layout draws 216.4 mW and drops 19.89 mV (run SO6w).
* Each of the 40 macro clock pins has a clock gate of its own
  (`rtl/rp_macro_clock_gate.v`), placed beside its macro and tapped from the
  tree so that the macro meets the flops' mean arrival
  (`runs/macro_clock_gates.rst`). On the window the banks' clocks run 41% of
  the cycles and the register files' read clocks 97%, and the tile draws
  175.3 mW (run K1, `runs/ir_gated.rst`).
* The lanes are fed on M5: 0.792 um pairs west of the bank field and 0.216 um
  pairs every 0.72 um over the register files, with M6 and M7 still within
  30% of their tracks in every 40 um window (`runs/grid_lanes.rst`). Group
  channels keep their mouths on the middle channel clear of logic, where three
  global routes had overflowed by a track.

Run SO7, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`2aef3a6` with the locked limits and testbench beside it, gave SIGNOFF PASS:
every check passed (29 of them, with frozen, antenna, rebuilt, levels and
record having nothing to judge), the own checks passed first, and the IR goal
was met at 13.45 mV (1.92%) on `VDD` and 10.34 mV (1.48%) on `VSS` at the
landing sites (`runs/signoff_so7.rst`). Its figures are in `runs/signoff.csv`.

Release 1.1 is commit `a31aec6`, which adds those figures. Run SO8, `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of `a31aec6` with the
locked limits and testbench beside it, passed the project's own checks
(including `make views` with the readback of every view) and gave SIGNOFF
PASS under the sign-off command's release bars: 30 checks passed, nothing
open, and record found all 17 recorded figures equal to SO7's
(`runs/signoff_so8.rst`). Its routed DEF is SO7's byte for byte. The commits
after `a31aec6` change no build input of release 1.1's layout: release 1.2's
work adds its own files and make rules beside them, and `make signoff-base`
runs release 1.1's sign-off on the base.

## Release 1.0

Release 1.0 is commit `85d71b3`, fed over the whole length of its M7 straps,
as its sign-off fed it. A checkout made clean at `1622753`, one commit
earlier with the same build inputs, rebuilt the tile from the RTL to GDS in
`make own-checks`. Moved to `85d71b3`, it ran `make signoff
SIGNOFF_FLAGS=--release`, which passed the project's own checks, including
`make views` with the readback of every view, and gave SIGNOFF PASS under the
sign-off command's release bars, with nothing open and every recorded figure
matched (run SO5, `runs/signoff_so5.rst`). The recorded
figures come from run SO4, the same `make signoff` with `--record` from a clean
checkout of `64293c8` (`runs/signoff_so4.rst`), which judged the same routed
DEF byte for byte. Its figures are in those records. Timing rests on the
SRAM macros' typical-only views (derated 10%), so its figures are estimates,
and so are power and IR drop, whose macro power is what their Liberty and the
specification's IR assumption give.

Release 1.1 replaces release 1.0 as the release. Release 1.0 stays
buildable at its commit, which holds all its build inputs. The locked limits
and testbench equal those of `85d71b3`, so its lock check still holds; its
build was not repeated in the release 1.1 work.

`make views` hands over, in `build/layout/views`: the GDS (cells and macros
merged, nothing above M7), the LEF abstract, Liberty at SS, TT and FF, the
routed netlist, SPEF, and plain SDC of the `func` and `shift` modes. The chip
team's notes are in `doc/integration.rst`. Later work keeps `make signoff`
working at the release commit; an ECO or a derivative gets its own sign-off
configuration.

## Targets and results

The results are those of release 1.3's layout in run SO13, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit `003a5ca`, which gave
SIGNOFF PASS (see Release 1.3); release run SO15 found every recorded figure
equal. Release 1.2's are in `runs/signoff_so10.rst`
and `runs/signoff_so11.rst`, release 1.1's in `runs/signoff_so7.rst` and
`runs/signoff_so8.rst`, release 1.0's in `runs/signoff_so4.rst` and
`runs/signoff_so5.rst`. Timing, power and IR drop
rest on the SRAM macros' typical-only views and the specification's assumed
macro power, so they are estimates.

| Target | Limit | Result (run SO13) |
| --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 1.45 GHz (689.6 ps) | setup slack +23.4 ps at SS, +101.4 at TT, +144.3 at FF (sign-off, extracted) |
| Hold, also at the fast corner | 8 ps uncertainty | hold slack +5.6 ps at FF in both modes, +13.4 at TT, +21.3 at SS |
| Register ring clock | 100 MHz, asynchronous | met; every crossing listed and passed (`crossings`) |
| Scan shift | 100 MHz | setup slack +215.5 ps at SS, hold as above |
| Port budgets | input 250 ps, output 345 ps, ring 4 ns | in the constraints; `sdc`, `constrained` and `clocks` pass |
| Clock insertion delay | at most 380 ps | clk 347.1 ps at SS, ring_clk 161.4 ps (project's clock report) |
| Clock skew | within 60 ps | clk 53.8 ps at SS, 45.0 at TT, 47.3 at FF; ring_clk 7.3 ps |
| Macro clock pins | gated, slew within 60 ps | 40 gates; slew at most 26.9 ps at TT (38.4 at SS); macros 4.0 ps after the flops' mean at SS |
| Fanout | 30, derived in `doc/spec.rst` (Electrical limits) | worst 30 in both modes at every corner (`electrical`) |
| SLVT share | at most 28% of cells | 9.4% of the routed layout's 108,461 cells |
| Scan | full scan, chains of at most 2,000 flops | 17 chains, longest 1,864; every chain flushed in simulation |
| Clock gating | throughout | 347 clock gates in the patched copy's synthesis, 40 of them on the macros' clock pins, 1,647 in the routed netlist with the tree builder's and the ECO's copies |
| Outline | 1.5 by 1, 63% start; die area at most 67,213 um2 | die 317.52 x 211.68 um (67,212.6 um2), core 308.88 x 203.04 um, fixed at RTL freeze |
| Layers | M1 to M7 only | nothing above M7; router 0 markers, DRC deck 0 violations |
| Grid share of M6 and M7 tracks over the rows | at most 30% | worst 40 um window: M6 28.0%, M7 28.9% (grid stage) |
| Static IR drop | within 3% a rail; the tile's 2% as a goal | 1.92% (13.45 mV) on VDD, 1.48% (10.3 mV) on VSS, fed at the 40 landing sites alone (sign-off, traffic window): goal met |
| Latency, beat to bank write | at most 16 cycles | 15 cycles (testbench) |
| Throughput, peak | 1 row a lane a cycle | 1.000 (testbench) |
| Throughput, sustained, 65,536 rows | at least 0.8 a lane | 0.820 (testbench) |
| Size | about 80,000 cells, 28 macros | 84,814 synthesized cells at LANES = 4 (`size`), 28 macros |
| Power | none stated | 175.0 mW on the workload's traffic window at TT (174.9 mW on release 1.1's layout, 216.4 mW on run SO6's ungated one) |

## What is closed and what is open

RTL freeze is declared at commit `98ef887`. Release 1.1 changed the RTL once
since, for a reason from a report: the macros' ungated clock pins took
112.4 mW of run SO6's 206.7 mW (`doc/spec.rst`, RTL freeze). Releases 1.2 and
1.3 change it by patches in `eco/`, for the new counter and for the two
handshake defects that the testbench's sweeps show on release 1.2. The outline
is fixed with the freeze (`doc/spec.rst`, Outline).

Closed, each on the runs named above:

* Release 1.3's handshake change, specified (`doc/interface.rst`, The
  core_reset flag and Handshakes across a reset; `doc/spec.rst`, Resets),
  patched (`eco/rtl_1_3.patch`, `eco/bench_1_3.patch`) and tested on the
  patched copy: the clear and snapshot sweeps of DR-9 fail on release 1.2 and
  pass on release 1.3, with 100% line and branch coverage, mutants at 28 of 30
  and 19 of 20, and both planted faults of DR-9 caught. The ECO on release
  1.2's rebuilt database, with no base cell moved, in CI and in `make signoff`,
  its layout judged by run SO13 and the own checks (`runs/eco_1_3.rst`,
  `runs/signoff_so13.rst`), and the views written from its database and read
  back (the LEF equal to release 1.2's).
* Release 1.3 (`5345722`): record run SO13 and its figures in
  `runs/signoff.csv`, and release run SO15 with the release bars from a clean
  checkout (`runs/signoff_so13.rst`, `runs/signoff_so15.rst`).
* Release 1.2's counter, specified (`doc/interface.rst`, Batch stall
  cycles), patched (`eco/rtl.patch`, `eco/bench.patch`) and tested on the
  patched copy: the testbench checks all six counters in every run that reads
  them, with the cases of DR-28 and DR-31, 100% line and branch coverage and
  mutants at 28 of 30 and 19 of 20. The ECO on the rebuilt base, with no base
  cell moved or removed, in CI and in `make signoff`, its layout judged by
  runs SO9 and SO10 and the own checks (`runs/eco_1_2.rst`,
  `runs/signoff_so10.rst`), and the views written from
  its database and read back (the LEF equal to release 1.1's).
* Release 1.2 (`4f8e08a`): record run SO10 and its figures in
  `runs/signoff.csv`, and release run SO11 with the release bars from a clean
  checkout (`runs/signoff_so10.rst`, `runs/signoff_so11.rst`).

* Release 1.1's three changes and their records: the traffic window
  (`runs/ir_window.rst`, with the drop's breakdown by segment from sign-off's
  files), the macros' clock gates (`runs/macro_clock_gates.rst`,
  `runs/ir_gated.rst`), and the lanes' M5 feed (`runs/grid_lanes.rst`), each
  grid design a commit of `flow/pdn.tcl`.
* The IR estimate for any placed layout (`make layout-ir`), calibrated again
  on the first gated layout against sign-off's power over the traffic window;
  it reads about 4% below sign-off at the landing sites (`runs/ir_gated.rst`).
* Run SO7 (`runs/signoff_so7.rst`) and its figures in `runs/signoff.csv`,
  and release 1.1 (`a31aec6`) by run SO8 with the release bars from a clean
  checkout (`runs/signoff_so8.rst`).
* The path record (`runs/paths.rst`, generated from SO7 by `make path-record
  PATH_RECORD_RUN=SO7`): the worst setup paths at SS and hold paths at FF by
  class. The macros' read data keeps +32.5 ps of setup at SS (+33.9 ps in
  SO6), and no setup endpoint lies within 10 ps of failing.
* The landing-site feed of the chip's microbumps: the plan (`flow/landing.tcl`),
  the footprints and supply pins that the grid stage draws from it, sign-off's
  feed points written from the same plan (checked in CI), the tile's 2% as a
  sign-off goal, the track share counted by 40 um window from the drawn
  shapes (the stage stops above 30%), the abstract's supply pins held to the
  plan by the views readback, and the integration notes' Power section.
* The whole sign-off runs SO4 and SO5, SIGNOFF PASS under the complete limits
  and, in SO5, the release bars, for release 1.0.
* The fanout limit of 30 and 15 ps of setup margin in the flow's repair
  (`runs/closure_fanout.rst`).
* The specification (`doc/`), the reference model and the two Murphi models of
  the bucket protocol, which find no error and catch planted faults.
* RTL at full size, four lanes, with the self-checking testbench's twelve runs
  passing in both simulators, 100% line and branch coverage, and the mutant
  bars met. A unit testbench (`tests/unit/macro_clock_tb.sv`, in CI) checks
  that each macro clock runs exactly in the cycles that access its macro.
  Another (`tests/unit/clear_window_tb.sv`, in CI) moves a core reset across
  the cycles in which a clear has reached the core before edge A+1 (DR-38),
  53 cases on release 1.3's RTL (`runs/clear_window.rst`).
* The gearbox of the input stage, used with two and three lanes, in CI on
  release 1.3's RTL: the tile's testbench with `LANES` 2 and 3, its figures
  judged against their goals, and the search-path unit testbench at 4, 3 and
  2 lanes (run LN1, CI on `2f25270`). Fifteen of sixteen one-line faults of
  the gearbox fail one of them (run LM1; `runs/lanes.rst`, DR-5).
* Synthesis proved equal to the RTL, and the routed netlist proved equal to the
  synthesized one in CI, register by register (`tools/README.rst`).
* The hand-off views, read back as the chip would read them, and the
  integration notes for the chip team (`doc/integration.rst`).
* The project's own checks, in CI and in `make signoff`: floorplan, pin sides,
  macros and scan targets, insertion delay, skew and macro clock slew at three
  corners, the scan shift of all 17 chains, the four-state reset check, routed
  slack, router DRC and antennas, SLVT share and the views with their
  readback. Each was seen to fail on a bad input (`runs/own_checks.rst`).
* The tile is one flat level, so flat timing across a hierarchy does not apply.

Open, and known weaknesses:

* The snapshot sweep steps `rst_n` by half a cycle, but the reset synchronizer
  samples it only at `clk` edges, so neighbouring steps give the same edges A
  and B; the sweeps ran at seed 1, with seeds 2, 3 and 7 tried once.
* The back-pressure figure of about 28 waiting fills (32 with two lanes) holds
  for evenly spread keys; four fills that complete in one cycle every 16 beats
  stall the input at 24 with four lanes.
* The latency run sends its four beats back to back. At four lanes the first
  three have left the input stage when the fourth is sent, as the interface
  says; at two lanes they have not, and the run gives 17 cycles against at
  most 16. It stays in CI as a listed miss (`make eco13-lanes`,
  `runs/lanes.rst`), and the 16 cycles the specification gives for two lanes
  are not measured.
* One fault of the gearbox, a fill that also writes the slot just past the
  rows held, changes no output: that slot holds no row and is written again
  before it holds one. This is argued, not proved (`runs/lanes.rst`).
* The tile at two and three lanes is simulated at RTL only: it is not
  synthesized, laid out or signed off, and its testbench runs at seed 1.

* Release 1.2's ECO left hold at +5.7 ps at FF, 3 ps less than release
  1.1's, and release 1.3's keeps it (+5.6 ps), above the flow's 5 ps margin.
* Release 1.1's documents give `clk` 343.2 ps and 50.5 ps at SS, where the
  own checks' clock report gives 347.1 ps and 53.8 ps on the same DEF: the
  earlier figures are the clock report read with the flow's final SPEF
  instead of its own extraction, which run again at SS gave each of them
  (`runs/eco_1_2.rst`). The documents of release 1.1 keep their figures;
  the two extractions differ by 3.9 ps in insertion, within the 380 ps limit.

* The wide M5 pairs in the lanes take 62% of the rows' free M5 tracks, and
  the router moved most of their M5 wire to M3 and M7 (`runs/grid_lanes.rst`).
  M4 carries no supply straps, because the grid builder then leaves the rails
  under them unconnected.
* A register file's read clock runs whenever the stage that presents its
  address holds a row (97% of the traffic's cycles), because the stall arrives
  too late to gate it; the files gained little from their gates.
* The flops of `clk` spread over 53.8 ps at SS, within the 60 ps limit but
  wider than release 1.0's 40.6 ps. The plan's clock budget (macros about
  25 ps ahead of the flops) is not met; the macros come 4.0 ps after the
  flops' mean at SS (`doc/design_review.rst`, DR-13).
* Mutant survivors are read and explained in `runs/README.rst` (numbered 13,
  15 and 107 in release 1.3's runs, 14, 15 and 106 before); none was proved
  equivalent. The two of the gated clocks (an inverted test enable and
  a stuck write enable) change only a macro's idle clock or its writes in scan
  shift, which the locked testbench cannot see; the unit testbench catches
  both.
* Sustained throughput is 2.5% over its goal (0.820 against 0.8), on one seed.
* The layout removes 30 flops of the RTL that nothing reads (the batch-end
  flag's stages in lanes 1 to 3), left in the frozen RTL.
* The power-up order of the two resets is an integration rule
  (`doc/integration.rst`, Resets), not enforced by the tile.
* The Liberty views read up to 4.7 ps optimistic in hold at a few ports (run
  SO7's readback), within the 5 ps of hold margin that the chip keeps at the
  tile's ports.
* The sign-off DRC deck ran on 141 of the die's 704 windows, as the command
  draws them.

## Building and testing

The test command, which CI runs on every landing:

    make test

It runs the reference model's self-test, a check that the sign-off feed points
match the landing plan, the sign-off command's lock, design,
bench, coverage and mutant checks on the RTL, the macro clock unit testbench,
the testbench in the four-state
simulator, synthesis and its equivalence proof, the four-state reset check, the
layout flow at full size through detailed routing, the early sign-off run on the
placed layout, the floorplan and scan check, the equivalence of the routed
netlist, and the checks of the routed layout and the views listed in
`scripts/run_ci.sh`. It then builds release 1.2's ECO on the rebuilt base
(which first checks the base's DEF against SO7's and the patch against a fresh
derivation) and checks that ECO's DEF against SO10's. For release 1.3 it runs
the patched model's self-test and the sign-off command's function checks on
the patched copy, the macro clock and clear window unit testbenches, the
tile's testbench on the patched copy built with two and three lanes, the
search-path unit testbench at four, three and two lanes, the four-state bench and the
reset check on it, the proof of its synthesis, the ECO on release 1.2's
database (after checking the patch against a fresh derivation), the floorplan
and routed checks of the ECO's layout, its proof against the patched copy's
synthesis, its clock report, the scan shift of its chains and its views. It
fails on a router DRC marker, an antenna violation or negative slack that
`signoff/pending` does not list. Other targets:

| Target | What it does |
| --- | --- |
| `make function` | lock, design, bench, coverage and mutant checks of the sign-off command on the RTL |
| `make synth` | synthesis at SS, netlist in `build/synth/rp_tile.v` |
| `make layout-place`, `layout-route`, `layout-final` | the layout flow by stage, databases in `build/layout/` |
| `make early` | the sign-off command's early run on the placed layout |
| `make views` | the hand-off views in `build/layout/views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, plain SDC of both modes) and their readback in fresh timer sessions |
| `make own-checks` | the project's own checks of the routed layout (routed slack, SLVT share, floorplan and scan, clock insertion and skew, scan shift, four-state reset, both equivalence proofs, views) |
| `make signoff` | release 1.3: the base and both ECOs from a clean checkout, release 1.3's own checks (`make eco13-own-checks`), then the whole sign-off run of `signoff/rp_tile_1_3.toml` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `--release` applies the release bars) |
| `make signoff-1-2` | release 1.2's own checks and sign-off run of `signoff/rp_tile_1_2.toml` on its ECO |
| `make signoff-base` | release 1.1's own checks and sign-off run of `signoff/rp_tile.toml` on the base |
| `make eco-sources`, `eco-synth`, `eco-patch` | the patched copy in `build/eco_1_2/src`, its synthesis, and the patch derived again and compared with `eco/patch.tcl` |
| `make eco-layout` | the base, its DEF checked against SO7's, then the ECO through its final DEF, GDS, netlist and SPEF in `build/eco_1_2` |
| `make eco-views`, `eco-picture`, `eco-rerouted` | release 1.2's hand-off views in `build/eco_1_2/views` with their readback, the pictures of the ECO's cells, and the nets it rerouted by cause |
| `make eco13-sources`, `eco13-synth`, `eco13-patch` | release 1.3's patched copy in `build/eco_1_3/src`, its synthesis, and the patch derived again and compared with `eco/patch_1_3.tcl` |
| `make eco13-layout` | release 1.2's ECO, its DEF checked against SO10's, then release 1.3's ECO through its final DEF, GDS, netlist and SPEF in `build/eco_1_3`, with the list of removed base cells |
| `make eco13-clear-window` | the clear window unit testbench on release 1.3's patched copy (DR-38) |
| `make eco13-lanes` | the tile's testbench, all twelve runs, on copies of release 1.3's patched RTL whose `rp_tile` has `LANES` 2 and 3 (`tests/lanes_run.sh`; the latency run at two lanes is a listed miss) |
| `make eco13-search` | the search-path unit testbench (input stage and lanes) on release 1.3's patched RTL at `LANES` 4, 3 and 2 |
| `make eco13-lanes-mutants` | one-line faults of the input stage's gearbox against the two targets above, outside CI (`runs/lanes.rst`) |
| `make eco13-views`, `eco13-picture`, `eco13-rerouted` | release 1.3's hand-off views in `build/eco_1_3/views` with their readback, the pictures of its cells, and the nets it rerouted by cause |
| `make layout-ir` | the project's static IR estimate of a layout under the landing feed, whole M7 and strap ends (`runs/ir_feed.rst`) |
| `make layout-usage` | the global route's use of each layer in the lanes' rows, over their register files and over the die (`runs/grid_lanes.rst`) |
| `make path-record` | `runs/paths.rst`, the worst paths of the last whole sign-off run by class |
| `make model` | the Murphi models of the bucket protocol (outside CI) |

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
Verilator, Python 3 and, for `make model`, the rumur model checker. The team's
synthesis, layout, simulation and equivalence tools, their versions and which
of them runs each step are listed in [tools/README.rst](tools/README.rst).
`build/` holds every generated file and starts empty.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module a file |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model, the throughput estimate and the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the layout flow's settings and hooks, and the seven-layer platform script |
| `scripts/` | the project's own checks (floorplan, clock tree, scan shift) and CI |
| `signoff/` | the sign-off configurations of releases 1.1, 1.2 and 1.3, the locked limits and the pending list |
| `eco/` | release 1.2's and release 1.3's patches of the RTL and testbench, their design files, the read side's module, the patches' generators and the generated patches |
| `tests/` | unit benches, scan and reset checks |
| `doc/` | specification, interface, bucket engine, design review, integration notes |
| `runs/` | run records, the runs table, pictures and sign-off excerpts |
| `tools/` | everything that names the team's tools |
