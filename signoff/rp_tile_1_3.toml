# Release 1.3: release 1.2's routed database with the core half of the ring's
# handshakes kept through a core reset, by the ECO of tools/eco_1_3.mk. The
# feed points are those of release 1.1.
name = "rp_tile-1.3"
include = ["signoff/rp_tile.limits.toml", "signoff/rp_tile_sources.toml"]
design = "eco/design_1_3.json"
patience = 3

[files]
synth = "build/eco_1_3/synth/rp_tile.v"
def = "build/eco_1_3/rp_tile_final.def"
gds = "build/eco_1_3/rp_tile_final.gds"

# Seven-layer copy of the kit, made by flow/platform
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[corner]]
name = "SS"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"
[[corner]]
name = "TT"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"
[[corner]]
name = "FF"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/rp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rp_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties scan_out low"

# Only bit 16i of each row's keep field is read
[[allow]]
what = "unread_input"
names = ["s_axis_tkeep"]
reason = "the interface requires the 16 keep bits of a row to be equal, and the tile reads bit 16i alone"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config.clear_ack", "u_config.clear_request", "u_config.control_enable", "u_config.core_reset_q", "u_config.snapshot_ack", "u_config.snapshot_request", "u_config.split_ack", "u_config.split_request", "u_in_stage.quiesce_ack_q"]
reason = "single-bit levels of CONTROL.enable, the quiesce acknowledge, the core_reset flag and the four-phase handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1_q"]
reason = "the ring reset pin, asynchronous, into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_q"]
reason = "the core reset pin, asynchronous, into its two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_counters.snapshot_batches", "u_config.u_counters.snapshot_fills_out", "u_config.u_counters.snapshot_rows_in", "u_config.u_counters.snapshot_rows_out", "u_config.u_counters.snapshot_stall_cycles", "u_config.u_counters.snapshot_batch_stall_cycles"]
to = ["u_config.u_node.output_flit"]
reason = "counter snapshot held by the core until the next snapshot request; the ring reads it only once the synchronized acknowledge has risen"

[[crossing]]
scheme = "qualified"
from = ["u_config.staging_index", "u_config.staging_data"]
to = ["u_config.split_index_q", "u_config.split_data_q"]
reason = "flop-splitter staging register held by the ring while its request is high; the core loads it behind a clock gate enabled from the synchronized request"

# Design-review faults planted in a copy
[[fault]]
patch = "tests/faults/reader_ignores_rows_in_flight.patch"
build = "make eco13-sources"
fails = "bench:run/test=collisions"

[[fault]]
patch = "tests/faults/late_entry_misses_wakeup.patch"
build = "make eco13-sources"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/level6_rereads_address_stage.patch"
build = "make eco13-sources"
fails = "bench:run/test=stalls"

[[fault]]
patch = "tests/faults/output_gate_without_reset.patch"
build = "make eco13-sources"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/ring_node_runs_in_reset.patch"
build = "make eco13-sources"
fails = "bench:run/test=ring_reset"

[[fault]]
patch = "tests/faults/quiesce_ignores_open_batch.patch"
build = "make eco13-sources"
fails = "bench:run/test=review_cases"

[[fault]]
patch = "tests/faults/snapshot_ack_falls_in_core_reset.patch"
build = "make eco13-sources"
fails = "bench:run/test=handshake_resets"

[[fault]]
patch = "tests/faults/clear_window_misses_late_request.patch"
build = "make eco13-sources"
fails = "bench:run/test=handshake_resets"

[[fault]]
patch = "tests/faults/core_reset_flag_not_set.patch"
build = "make eco13-sources"
fails = "bench:run/test=core_reset"

# Fanout limit of the specification, set in both modes' constraints
[timing]
max_fanout = 30

# The tile's share of the locked 3% a rail, from its landing sites to every
# cell and macro supply pin; the bump, the package and the board keep 1%.
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# Power and drop over the workload's traffic phase, in the power run's time
# base (clk edges at 0.345 + 0.690 k ns). The run's log puts the end beat at
# edge 24044 and the first input beat 19974 edges before it, at edge 4070.
[power]
from_ns = 2808.645
to_ns = 16590.705

# The ECO keeps release 1.2's ports, pins, pin order, outline and placement.
# The base cells it removes fed only the reset terms of the registers that now
# take no core reset; those registers keep their cells and places under the
# names that synthesis gives them without the reset. Fill cells that gave way
# to new cells are put back elsewhere by the flow and are not counted as cells.
[frozen]
start = "build/eco_1_2/rp_tile_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_4403_",
  "_4717_",
  "_4718_",
  "_4720_",
  "_4722_",
  "_4723_",
  "_4724_",
  "_4912_",
  "_4913_",
  "rebuffer2148",
  "u_config.clear_ack$_SDFF_PP0_",
  "u_config.settle_first$_DFF_P_",
  "u_config.snapshot_ack$_SDFF_PP0_",
  "u_config.split_ack$_SDFF_PP0_",
  "u_config.u_clear_request_sync.stage1_q$_SDFF_PP0_",
  "u_config.u_clear_request_sync.stage2_q$_SDFF_PP0_",
  "u_config.u_snapshot_request_sync.stage1_q$_SDFF_PP0_",
  "u_config.u_snapshot_request_sync.stage2_q$_SDFF_PP0_",
  "u_config.u_split_request_sync.stage1_q$_SDFF_PP0_",
  "u_config.u_split_request_sync.stage2_q$_SDFF_PP0_",
]
reason = "the first ten fed only the reset terms of the handshake registers and went with them (build/eco_1_3/cells_removed.txt); the last ten are those registers under their release 1.2 names, kept in their places and renamed as synthesis names them without the reset"

# The ECO's own targets: no base cell moves, and resizes stay in place
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
