# Searsport-RP range-partitioner tile: the specification's targets
kind = "block"
kit = "asap7"
cells = 160000                 # ceiling: twice the planned 80,000 cells

[limits]
ir_drop_pct = 3                # static drop per rail

[[corner]]
name = "SS"                    # 0.63 V, 100 C: setup at 1.45 GHz
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"                    # hold is met here too
role = "fast"

# Core clock 1.45 GHz and register ring 100 MHz, asynchronous to each other
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Input stream on the west edge: 250 ps outside, both directions
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# Output stream on the east edge: 345 ps outside, both directions
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# Register ring on the north edge: 4 ns each way
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# Scan shift: every port against the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# Functional mode: every other port still has a named driver and load
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# Static IR drop assumes these macro powers
[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeregfile_64x64 = 0.5
macro_mw.fakeregfile_128x64 = 0.5

# Seven-layer stack: nothing above M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Throughput with keys spread evenly over the buckets, and at peak
[[goal]]
figure = "bench_sustained_rows_per_lane_cycle"
min = 0.8

[[goal]]
figure = "bench_peak_rows_per_lane_cycle"
min = 1.0

# Input beat to bank write without contention
[[goal]]
figure = "bench_max_uncontended_latency_cycles"
max = 16

# Outline fixed at RTL freeze: 317.52 x 211.68 um, 1.5 by 1, 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 67213
