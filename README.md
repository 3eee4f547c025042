# rp_tile: range-partitioner tile

rp_tile is the range partitioner of the sort offload chip. It takes a 512-bit
AXI4-Stream of 128-bit rows (a 64-bit key and a 64-bit row pointer, four rows a
beat), finds each row's bucket by searching 255 splitters in four search lanes,
collects the rows into 256 buckets of 16 rows held in sixteen single-port SRAM
banks, and sends each full bucket out as four 512-bit beats with the bucket
number in `tuser`. Splitters, batch control and counters sit on a 96-bit
register ring with its own 100 MHz clock. The tile is one flat block on ASAP7
with M8, M9, V7 and V8 removed, clocked at 1.45 GHz at the slow corner (SS,
0.63 V, 100 C), with about 84,500 synthesized cells and 28 SRAM macros. The
chip feeds its supplies through microbumps landed on the tile's M7.

![Routed layout, run SO6](runs/layout_routed.png)

## The landing-site feed (main, not a release)

A chip with no layer above M7 cannot feed the tile over its whole M7 straps,
as release 1.0 was signed off. Since that release the chip lands microbumps on
the tile instead: 40 round footprints of 25 um on a 40 um lattice, the nets
alternating, drawn on M7 from the plan in `flow/landing.tcl`, whose straps are
the tile's only supply pins (`doc/spec.rst`, Power grid, and
`doc/integration.rst`, Power). Of the 3% a rail, the tile takes 2% from those
sites to every supply pin and leaves 1% to the bump, the package and the
board. Sign-off feeds each net at the sites alone and holds the drop to the
tile's 2% as a goal, and the grid stage holds M6 and M7 to 30% of their tracks
in every 40 um window over the rows.

Three grid designs were judged at global route and by the drop under that feed
(`runs/grid_landing.rst`). The best has M6 and M7 straps of 0.544 um every
5.4 um a net, at 28.0% and 28.9% of the tracks in the worst window, and twice
release 1.0's M5 straps. Run SO6, `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit `02a2a06`, measured 19.19 mV (2.74%) on the worse
rail: inside the locked 3%, but above the tile's 2% (14 mV). Everything else
passed, and the verdict was SIGNOFF OPEN with the goal the only open item
(`runs/signoff_so6.rst`, which also says why its sign-off command was started
a second time in that checkout). The register files draw 6.9 mA each, so the
sites beside them carry up to 28 mA under a bump lattice that the microbump
class cannot make finer, while M6 and M7 are at their track limit. The goal
stands as a listed miss in `signoff/pending`, and this work is not a release.
Release 1.0 stays the release (below). Its build inputs are untouched: a
build of commit `96eb4d7`, whose build inputs equal `85d71b3`'s, gave run
SO4's routed DEF byte for byte at the start of this work, and at `85d71b3`
the sign-off configuration still validates and the lock check passes. Its
whole release run was not repeated. The commits on main after `02a2a06`
change the IR estimate's scripts, the pictures, CI and the documents, and
CI's build of commit `7ba3f6b` gave SO6's routed DEF byte for byte.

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

`make views` hands over, in `build/layout/views`: the GDS (cells and macros
merged, nothing above M7), the LEF abstract, Liberty at SS, TT and FF, the
routed netlist, SPEF, and plain SDC of the `func` and `shift` modes. The chip
team's notes are in `doc/integration.rst`. Later work keeps `make signoff`
working at the release commit; an ECO or a derivative gets its own sign-off
configuration.

## Targets and results

The results are run SO6's, on main at commit `02a2a06` with the landing-site
feed; release 1.0's are in `runs/signoff_so4.rst` and `runs/signoff_so5.rst`.
Timing, power and IR drop rest on the SRAM macros' typical-only views and the
specification's assumed macro power, so they are estimates.

| Target | Limit | Result (run SO6) |
| --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 1.45 GHz (689.6 ps) | setup slack +26.0 ps at SS, +111.4 at TT, +149.4 at FF (sign-off, extracted) |
| Hold, also at the fast corner | 8 ps uncertainty | hold slack +8.0 ps at FF in the functional mode and +6.8 ps in shift, +13.4 at TT, +22.2 at SS |
| Register ring clock | 100 MHz, asynchronous | met; every crossing listed and passed (`crossings`) |
| Scan shift | 100 MHz | setup slack +326.6 ps at SS, hold as above |
| Port budgets | input 250 ps, output 345 ps, ring 4 ns | in the constraints; `sdc`, `constrained` and `clocks` pass |
| Clock insertion delay | at most 380 ps | clk 304.4 ps at SS, ring_clk 158.6 ps (project's clock report) |
| Clock skew | within 60 ps | clk 39.4 ps at SS, 31.9 at TT, 28.3 at FF; ring_clk 19.8 ps |
| Fanout | 30, derived in `doc/spec.rst` (Electrical limits) | worst 30 in both modes at every corner (`electrical`) |
| SLVT share | at most 28% of cells | 9.1% of the routed layout's 107,554 cells |
| Scan | full scan, chains of at most 2,000 flops | 17 chains, longest 1,767; every chain flushed in simulation |
| Clock gating | throughout | 306 clock gates after synthesis, 1,689 in the routed netlist once the tree builder has copied them |
| Outline | 1.5 by 1, 63% start; die area at most 67,213 um2 | die 317.52 x 211.68 um (67,212.6 um2, `goals`), core 308.88 x 203.04 um, fixed at RTL freeze |
| Layers | M1 to M7 only | nothing above M7; router 0 markers, DRC deck 0 violations |
| Grid share of M6 and M7 tracks over the rows | at most 30% | worst 40 um window: M6 28.0%, M7 28.9% (grid stage) |
| Static IR drop | within 3% a rail; the tile's 2% as a goal | **2.74% (19.19 mV) on VDD**, 2.31% on VSS, fed at the 40 landing sites alone (sign-off): inside 3%, goal missed (open) |
| Latency, beat to bank write | at most 16 cycles | 15 cycles (testbench) |
| Throughput, peak | 1 row a lane a cycle | 1.000 (testbench) |
| Throughput, sustained, 65,536 rows | at least 0.8 a lane | 0.820 (testbench) |
| Size | about 80,000 cells, 28 macros | 84,487 synthesized cells at LANES = 4, 28 macros |
| Power | none stated | 206.7 mW on the workload at TT, 146.8 mW of it in the macros |

## What is closed and what is open

RTL freeze is declared at commit `98ef887`, the last change to `rtl/`. Later
RTL changes need a reason from a report, a review or a failing test, and the
outline above is fixed with it (`doc/spec.rst`, Outline).

Closed, each on the runs named above:

* The landing-site feed of the chip's microbumps: the plan (`flow/landing.tcl`),
  the footprints and supply pins that the grid stage draws from it, sign-off's
  feed points written from the same plan (checked in CI), the tile's 2% as a
  sign-off goal, the track share counted by 40 um window from the drawn
  shapes (the stage stops above 30%), the abstract's supply pins held to the
  plan by the views readback, and the integration notes' Power section with
  the sites and the split.
* The IR estimate for any placed layout (`make layout-ir`), with its power
  calibrated once on SO4's layout, which repeats sign-off's drop of run SO6
  when given sign-off's power (`runs/ir_feed.rst`).
* Run SO6, the whole sign-off on main with `--record` from a clean checkout:
  every check passed but the goal on the IR drop (`runs/signoff_so6.rst`),
  and its figures in `runs/signoff.csv`.
* The whole sign-off runs SO4 and SO5, SIGNOFF PASS under the complete limits
  (the die area goal and the fanout limit judged) and, in SO5, the release
  bars, with the design-review faults planted and caught, for release 1.0.
* The fanout limit of 30, derived in the specification, set in both modes'
  constraints and repaired to in the flow; and 15 ps of setup margin in the
  flow's repair, which took sign-off's setup slack at SS from +1.1 ps (SO3) to
  +18.4 ps (`runs/closure_fanout.rst`).
* The path record (`runs/paths.rst`, generated from SO6 by `make
  path-record`, which now names the run's folder inside the checkout): the
  worst setup paths at SS and hold paths at FF by class, with the endpoints
  within 10 and 25 ps of failing and what limits each class.
* The specification (`doc/`), the reference model and the two Murphi models of
  the bucket protocol, which find no error and catch planted faults.
* RTL at full size, four lanes, with the self-checking testbench's twelve runs
  passing in both simulators, 100% line and branch coverage, and the mutant
  bars met at three draws. Two survivors are now caught by rules that the
  documents state (round robin at a bank, the idle output register).
* Synthesis proved equal to the RTL, and the routed netlist proved equal to the
  synthesized one in CI, register by register (`tools/README.rst`).
* The hand-off views, read back as the chip would read them, and the
  integration notes for the chip team (`doc/integration.rst`).
* The project's own checks, in CI and in `make signoff`: floorplan, pin sides,
  macros and scan targets, insertion delay and skew at three corners, the scan
  shift of all 17 chains, the four-state reset check, routed slack, router DRC
  and antennas, SLVT share and the views with their readback. Each was seen to
  fail on a bad input (`runs/own_checks.rst`).
* The tile is one flat level, so flat timing across a hierarchy does not apply.

Open, and known weaknesses:

* The tile's IR goal. Fed at its landing sites, the tile drops 2.74% on the
  worse rail (run SO6), inside the locked 3% but above its 2%, after three
  grid designs (`runs/grid_landing.rst`). It stands in `signoff/pending`, and
  main is not a release. Closing it needs a finer feed, metal above M7, more
  of the M6 and M7 tracks than 30%, or register files spread over more sites.
* The chip's part of the drop is left at 0.26% on VDD by the tile's 2.74%, not
  the 1% that the split gives it (`doc/integration.rst`, Power).
* The plan's clock budget (macros about 25 ps ahead of the flops) is not met:
  the macros come 5.1 ps after the flops' mean at SS in run SO6. The slacks that the
  budget was meant to protect are met without it (`doc/design_review.rst`,
  DR-13).
* Mutant survivors (one at the default draw, four at each of two others) are
  read and explained in `runs/README.rst`; none was proved equivalent.
* Sustained throughput is 2.5% over its goal (0.820 against 0.8), on one seed.
* The worst setup path at SS in run SO6 runs from lane 2's held row into
  bank 0 (+26.0 ps), and the port paths of `m_axis_tready` follow at +28.3 ps.
  Those use their port's whole budget and then drive a wide register's load in
  the same cycle, which is the RTL's structure, left frozen. No setup endpoint
  lies within 25 ps of failing (`runs/paths.rst`, run SO6).
* The layout removes 30 flops of the RTL that nothing reads (the batch-end
  flag's stages in lanes 1 to 3), left in the frozen RTL.
* The power-up order of the two resets is an integration rule
  (`doc/integration.rst`, Resets), not enforced by the tile.
* The Liberty views read up to 3.2 ps optimistic in hold at a few ports (run
  SO6's readback), and the chip keeps 5 ps of hold margin at the tile's ports
  for it.
* The sign-off DRC deck ran on 141 of the die's 704 windows, as the command
  draws them.

## Building and testing

The test command, which CI runs on every landing:

    make test

It runs the reference model's self-test, a check that the sign-off feed points
match the landing plan, the sign-off command's lock, design,
bench, coverage and mutant checks on the RTL, the testbench in the four-state
simulator, synthesis and its equivalence proof, the four-state reset check, the
layout flow at full size through detailed routing, the early sign-off run on the
placed layout, the floorplan and scan check, the equivalence of the routed
netlist, and the checks of the routed layout and the views listed in
`scripts/run_ci.sh`. It fails on a router DRC marker, an antenna violation or
negative slack that `signoff/pending` does not list. Other targets:

| Target | What it does |
| --- | --- |
| `make function` | lock, design, bench, coverage and mutant checks of the sign-off command on the RTL |
| `make synth` | synthesis at SS, netlist in `build/synth/rp_tile.v` |
| `make layout-place`, `layout-route`, `layout-final` | the layout flow by stage, databases in `build/layout/` |
| `make early` | the sign-off command's early run on the placed layout |
| `make views` | the hand-off views in `build/layout/views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, plain SDC of both modes) and their readback in fresh timer sessions |
| `make own-checks` | the project's own checks of the routed layout (routed slack, SLVT share, floorplan and scan, clock insertion and skew, scan shift, four-state reset, both equivalence proofs, views) |
| `make signoff` | the layout from a clean checkout, the own checks, then the whole sign-off run (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `--release` applies the release bars) |
| `make layout-ir` | the project's static IR estimate of a layout under the landing feed, whole M7 and strap ends (`runs/ir_feed.rst`) |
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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tests/` | unit benches, scan and reset checks |
| `doc/` | specification, interface, bucket engine, design review, integration notes |
| `runs/` | run records, the runs table, pictures and sign-off excerpts |
| `tools/` | everything that names the team's tools |
