# rp_tile: range-partitioner tile

rp_tile is the range partitioner of the sort offload chip. It takes a 512-bit
AXI4-Stream of 128-bit rows (a 64-bit key and a 64-bit row pointer, four rows a
beat), finds each row's bucket by searching 255 splitters in four search lanes,
collects the rows into 256 buckets of 16 rows held in sixteen single-port SRAM
banks, and sends each full bucket out as four 512-bit beats with the bucket
number in `tuser`. Splitters, batch control and counters sit on a 96-bit
register ring with its own 100 MHz clock. The tile is one flat block on ASAP7
with M8, M9, V7 and V8 removed, clocked at 1.45 GHz at the slow corner (SS,
0.63 V, 100 C), with about 82,000 synthesized cells and 28 SRAM macros.

![Routed layout, run SO3](runs/layout_routed.png)

## Targets and results

Signed off: the sign-off command's whole run from a clean checkout of commit
`026ca4b` gave SIGNOFF PASS (run SO3 in [runs/README.rst](runs/README.rst),
record in `runs/signoff_final.rst`), after the project's own checks had passed
in the same checkout. The figures below come from that run and that checkout.
Timing rests on the SRAM macros' typical-only views (derated 10%), so its
figures are estimates, and so are power and IR drop, whose macro power is what
their Liberty and the specification's IR assumption give.

| Target | Limit | Result |
| --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 1.45 GHz (689.6 ps) | setup slack +1.1 ps at SS, +95.7 at TT, +139.0 at FF (sign-off, extracted) |
| Hold, also at the fast corner | 8 ps uncertainty | hold slack +9.4 ps at FF, +14.9 at TT, +25.2 at SS, in both modes |
| Register ring clock | 100 MHz, asynchronous | met; every crossing listed and passed (`crossings`) |
| Scan shift | 100 MHz | setup slack +299 ps at SS, hold as above |
| Port budgets | input 250 ps, output 345 ps, ring 4 ns | in the constraints; `sdc`, `constrained` and `clocks` pass |
| Clock insertion delay | at most 380 ps | clk 304.1 ps at SS, ring_clk 167.1 ps (project's clock report) |
| Clock skew | within 60 ps | clk 36.8 ps at SS, 34.1 at TT, 33.6 at FF; ring_clk 12.7 ps |
| SLVT share | at most 28% of cells | 8.1% of the routed layout's 107,004 cells |
| Scan | full scan, chains of at most 2,000 flops | 17 chains, longest 1,767; every chain flushed in simulation |
| Clock gating | throughout | 306 clock gates after synthesis, 1,480 in the routed netlist once the tree builder has copied them |
| Outline | 1.5 by 1, 63% start | die 317.52 x 211.68 um, core 308.88 x 203.04 um, 62.7% at the start, fixed at RTL freeze |
| Layers | M1 to M7 only | nothing above M7; router 0 markers, DRC deck 0 violations |
| Grid share of M6 and M7 tracks over the rows | at most 30% | M6 14.2%, M7 11.9% |
| Static IR drop | within 3% a rail | 0.92% (6.5 mV) on the worse rail, fed over the M7 pins |
| Latency, beat to bank write | at most 16 cycles | 15 cycles (testbench) |
| Throughput, peak | 1 row a lane a cycle | 1.000 (testbench) |
| Throughput, sustained, 65,536 rows | at least 0.8 a lane | 0.820 (testbench) |
| Size | about 80,000 cells, 28 macros | 82,167 synthesized cells at LANES = 4, 28 macros |
| Power | none stated | 205.5 mW on the workload at TT, 146.7 mW of it in the macros |

## What is closed and what is open

RTL freeze is declared at commit `98ef887`, the last change to `rtl/`. Later
RTL changes need a reason from a report, a review or a failing test, and the
outline above is fixed with it (`doc/spec.rst`, Outline).

The whole sign-off run SO3 passed every check (29 passed, the rest with
nothing to judge), with the design-review faults planted and caught, and
`signoff/pending` lists nothing. Runs SO1 and SO2 before it are recorded in
`runs/signoff_first.rst` and `runs/signoff_second.rst`.

Closed, each on the runs named above:

* The whole sign-off run, SIGNOFF PASS, and its figures in `runs/signoff.csv`.
* The specification (`doc/`), the reference model and the two Murphi models of
  the bucket protocol, which find no error and catch planted faults.
* RTL at full size, four lanes, with the self-checking testbench's twelve runs
  passing in both simulators, 100% line and branch coverage, and the mutant
  bars met at three draws.
* Synthesis proved equal to the RTL, and the routed netlist proved equal to the
  synthesized one in CI, register by register (`tools/README.rst`).
* The layout placed, clock-tree built and routed on M1 to M7 with no overflow,
  no router marker and positive slack at every corner, with its GDS, DEF,
  netlist, SPEF, LEF and Liberty views at SS, TT and FF (`make views`).
* The project's own checks, in CI and in `make signoff`: floorplan, pin sides,
  macros and scan targets, insertion delay and skew at three corners, the scan
  shift of all 17 chains, the four-state reset check, routed slack, router DRC
  and antennas, SLVT share and the views. Each was seen to fail on a bad input
  (`runs/own_checks.rst`).
* The tile is one flat level, so flat timing across a hierarchy does not apply.

Open, and known weaknesses:

* The plan's clock budget (macros about 25 ps ahead of the flops, flops within
  15 ps of their mean) is not met. The macros come 4 to 5 ps after the flops'
  mean and the flops spread over 37 ps, inside the limits of 380 and 60 ps
  (`doc/spec.rst`, Clock tree, gives the trials).
* Setup at SS has 1.1 ps of slack in sign-off, and sustained throughput 2%
  over its goal (0.820 against 0.8).
* Mutant survivors (one at the default draw, five at each of two others) are
  read and explained in `runs/README.rst`; no test at the ports can catch them,
  and none was proved equivalent.
* The power-up order of the two resets is an integration rule
  (`doc/integration.rst`, Resets), not enforced by the tile.
* The sign-off DRC deck ran on 141 of the die's 704 windows, as the command
  draws them.

## Building and testing

The test command, which CI runs on every landing:

    make test

It runs the reference model's self-test, the sign-off command's lock, design,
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
| `make views` | the hand-off views in `build/layout/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make own-checks` | the project's own checks of the routed layout (routed slack, SLVT share, floorplan and scan, clock insertion and skew, scan shift, four-state reset, both equivalence proofs, views) |
| `make signoff` | the layout from a clean checkout, the own checks, then the whole sign-off run |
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
