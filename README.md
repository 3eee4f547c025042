# rp_tile: range-partitioner tile

rp_tile is the range partitioner of the sort offload chip. It takes a 512-bit
AXI4-Stream of 128-bit rows (a 64-bit key and a 64-bit row pointer, four rows a
beat), finds each row's bucket by searching 255 splitters in four search lanes,
collects the rows into 256 buckets of 16 rows held in sixteen single-port SRAM
banks, and sends each full bucket out as four 512-bit beats with the bucket
number in `tuser`. Splitters, batch control and counters sit on a 96-bit
register ring with its own 100 MHz clock. The tile is one flat block on ASAP7
with M8, M9, V7 and V8 removed, clocked at 1.45 GHz at the slow corner (SS,
0.63 V, 100 C), with about 81,000 synthesized cells and 28 SRAM macros.

![Routed layout, run F7](runs/layout_routed.png)

## Targets and results

Measured on the layout that CI's flow built from commit `9bbd595` on a clean
checkout (run CI1 in [runs/README.rst](runs/README.rst)): routed, extracted by the
router, before the sign-off command's whole run. Timing figures rest on the
SRAM macros' typical-only views (derated 10%), so they are estimates.

| Target | Limit | Result |
| --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 1.45 GHz (689.6 ps) | setup WNS +3.5 ps, TNS 0 |
| Hold, at the fast corner | 8 ps uncertainty | hold WNS at FF +9.5 ps (functional constraints with scan_en left free, so shift paths count too) |
| Register ring clock | 100 MHz, asynchronous | met (crossings bounded, early sign-off run passes) |
| Port budgets | input 250 ps, output 345 ps, ring 4 ns | in the constraints; early sign-off run passes `sdc` and `constrained` |
| Clock insertion delay | at most 380 ps | clk 304 ps at SS, ring_clk 167 ps |
| Clock skew | within 60 ps | clk 36.8 ps at SS, 34.1 at TT, 33.6 at FF; ring_clk 12.7 ps |
| SLVT share | at most 28% of cells | 2.6% after synthesis, 8.1% on the routed layout |
| Scan | chains of at most 2,000 flops | 17 chains, longest 1,767; every chain flushed in simulation |
| Outline | 1.5 by 1, 63% start | 317.5 x 211.7 um, 62.7% at placement |
| Layers | M1 to M7 only | platform without M8, M9, V7, V8; router DRC 0 |
| Grid share of M6 and M7 tracks over the rows | at most 30% | M6 14.2%, M7 11.9% |
| Static IR drop | within 3% a rail | VDD 0.92%, VSS 0.91% (first whole sign-off run, fed over the M7 pin straps; an estimate, since macro power is as the limits state it) |
| Latency, beat to bank write | at most 16 cycles | 15 cycles (testbench) |
| Throughput, peak | 1 row a lane a cycle | 1.000 (testbench) |
| Throughput, sustained, 65,536 rows | at least 0.8 a lane | 0.820 (testbench) |
| Size | about 80,000 cells, 28 macros | 82,195 cells after synthesis at LANES = 4, 28 macros |

## What is closed and what is open

Not signed off. The first whole run of the sign-off command on this layout
(`runs/signoff_first.rst`) passed slack in both modes at SS, TT and FF, IR drop,
power, routing, LVS, equivalence and the RTL comparison, and failed structure
and crossings, which the configuration now answers and `signoff/pending` lists
until a whole run passes them. Its DRC, clock, constraint, gate-level and
mutant checks had not reported when this README was written.

Closed so far, each on the run named above:

* The specification (`doc/`), the reference model and the two Murphi models of
  the bucket protocol, which find no error and catch planted faults.
* RTL at full size, four lanes, with the self-checking testbench's twelve runs
  passing in both simulators, 100% line and branch coverage, and the mutant
  bars met (the survivors are listed in `runs/README.rst`).
* Synthesis proved equal to the RTL; the layout placed, clock-tree built and
  routed with no overflow, no router violation and positive slack at SS and FF.
* The project's own checks: floorplan and scan targets, insertion delay and
  skew at three corners, the scan shift of all 17 chains, the four-state reset
  check, routed slack, DRC and SLVT share.

Open:

* A complete whole sign-off run (DRC, clocks, gate-level simulation and the
  rest above), and its record in `runs/signoff.csv`.
* Equivalence of the routed netlist in CI. CI proves only the synthesized
  netlist; the sign-off run's equiv and rtl checks passed on the routed one.
* The plan's clock budget (macros about 25 ps ahead of the flops) is not met,
  though insertion and skew are inside their limits.
* RTL freeze is not declared; the outline above is the current one.
* The tile is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs on every landing:

    make test

It runs the reference model's self-test, the sign-off command's lock, design,
bench and mutant checks on the RTL, the testbench in the four-state simulator,
synthesis and its equivalence proof, the four-state reset check, the layout
flow at full size through detailed routing, the early sign-off run on the
placed layout, the floorplan and scan check, and the checks of the routed
layout listed in `scripts/run_ci.sh`. Other targets:

| Target | What it does |
| --- | --- |
| `make function` | lock, design and bench checks of the sign-off command on the RTL |
| `make synth` | synthesis at SS, netlist in `build/synth/rp_tile.v` |
| `make layout-place`, `layout-route`, `layout-final` | the layout flow by stage, databases in `build/layout/` |
| `make early` | the sign-off command's early run on the placed layout |
| `make signoff` | the whole sign-off run on the final layout |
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
