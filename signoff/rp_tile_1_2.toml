# Release 1.2: release 1.1's routed database with the batch stall counter
# added by the ECO of tools/eco.mk. The feed points are those of release 1.1.
name = "rp_tile-1.2"
include = ["signoff/rp_tile.limits.toml", "signoff/rp_tile_sources.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco_1_2/synth/rp_tile.v"
def = "build/eco_1_2/rp_tile_final.def"
gds = "build/eco_1_2/rp_tile_final.gds"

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
build = "make eco-sources"
fails = "bench:run/test=collisions"

[[fault]]
patch = "tests/faults/late_entry_misses_wakeup.patch"
build = "make eco-sources"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/level6_rereads_address_stage.patch"
build = "make eco-sources"
fails = "bench:run/test=stalls"

[[fault]]
patch = "tests/faults/output_gate_without_reset.patch"
build = "make eco-sources"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/ring_node_runs_in_reset.patch"
build = "make eco-sources"
fails = "bench:run/test=ring_reset"

[[fault]]
patch = "tests/faults/quiesce_ignores_open_batch.patch"
build = "make eco-sources"
fails = "bench:run/test=review_cases"

[[fault]]
patch = "tests/faults/snapshot_handshake_keeps_core_state.patch"
build = "make eco-sources"
fails = "bench:run/test=handshake_resets"

[[fault]]
patch = "tests/faults/core_reset_flag_not_set.patch"
build = "make eco-sources"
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

# The ECO keeps release 1.1's ports, pins, pin order, outline and placement.
# It removes no cell: the read side is laid over the response that release
# 1.1's decode still gives every other address, so its gates keep their
# function. Fill cells that gave way to new cells are put back elsewhere by
# the flow and are not counted as cells.
[frozen]
start = "build/layout/rp_tile_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The ECO's own targets: no base cell moves or goes, and resizes stay in place
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
