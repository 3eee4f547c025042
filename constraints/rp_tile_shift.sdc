# rp_tile scan shift mode (ps, fF)

# The flow sets this to 1 after clock tree synthesis and reads the file again.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Scan shifts in this mode
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

# Fanout limit. A BUFx4f at SS drives 30 average loads (0.6 fF of pin and 2 um of
# wire each) at a third of the library's 320 ps slew limit.
set_max_fanout 30 [current_design]

# Ports
# Every port is held to the shift budget of 4 ns each way against the clock of its
# domain. Chains 0 to 15 run on clk and chain 16 on ring_clk.
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set core_in {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready scan_en}
set core_out {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_in "scan_in\[$chain\]"
    lappend core_out "scan_out\[$chain\]"
}
set core_in [get_ports $core_in]
set core_out [get_ports $core_out]
set ring_in [get_ports {ring_in_valid ring_in_data[*] scan_in[16]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]
set_input_delay {*}$core_outside -max 4000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 4000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Asynchronous resets
# rst_n and ring_rst_n have no clock and enter only the first flop of their reset
# synchronizer, which resolves metastability. We bound the wire to the functional period
# of the capturing clock, and a hold check against an asynchronous edge has no meaning. The
# input delays of zero only give the ports a clock for the bound to count from.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 689.6 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_reset_sync.stage1_q*]
# Same reason as the bound above
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_core_reset_sync.stage1_q*]
# Same reason, for the ring clock
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells u_ring_reset_sync.stage1_q*]
# Same reason as the bound above
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring_reset_sync.stage1_q*]

# Clock-domain crossings
# clk and ring_clk are asynchronous in this mode too. Every crossing enters a two-flop
# synchronizer, or is held data that a synchronized four-phase handshake qualifies, so it
# needs only a bound on its wire. We keep the functional bound of one core period, since
# the wires are the same. Hold between the two clocks has no meaning, so each bound comes
# with a false path for hold alone.

# CONTROL.enable enters its synchronizer in the core.
set enable_sync [get_cells u_config.u_enable_sync.stage1_q*]
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks ring_clk] -to $enable_sync
# Same crossing as the bound above
set_false_path -hold -from [get_clocks ring_clk] -to $enable_sync

# The quiesce acknowledge enters its synchronizer in the ring.
set quiesce_sync [get_cells u_config.u_quiesce_sync.stage1_q*]
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks clk] -to $quiesce_sync
# Same crossing as the bound above
set_false_path -hold -from [get_clocks clk] -to $quiesce_sync

# The core_reset flag enters its synchronizer in the ring.
set flag_sync [get_cells u_config.u_core_reset_sync.stage1_q*]
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks clk] -to $flag_sync
# Same crossing as the bound above
set_false_path -hold -from [get_clocks clk] -to $flag_sync

# The requests of the three handshakes (flop splitter write, counter snapshot, flag clear)
# enter their synchronizers in the core.
set request_syncs [get_cells {u_config.u_split_request_sync.stage1_q* u_config.u_snapshot_request_sync.stage1_q* u_config.u_clear_request_sync.stage1_q*}]
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_syncs
# Same crossings as the bound above
set_false_path -hold -from [get_clocks ring_clk] -to $request_syncs

# Their acknowledges enter their synchronizers in the ring.
set acknowledge_syncs [get_cells {u_config.u_split_ack_sync.stage1_q* u_config.u_snapshot_ack_sync.stage1_q* u_config.u_clear_ack_sync.stage1_q*}]
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_syncs
# Same crossings as the bound above
set_false_path -hold -from [get_clocks clk] -to $acknowledge_syncs

# The splitter staging register holds index and data from the start of a write's
# handshake to its end, and the core loads them only once the request has passed its
# synchronizer, two core cycles at least after they settled.
set staging [get_cells {u_config.staging_index* u_config.staging_data*}]
set split_held [get_cells {u_config.split_index_q* u_config.split_data_q*}]
set_max_delay 689.6 -ignore_clock_latency -from $staging -to $split_held
# Same crossing as the bound above
set_false_path -hold -from $staging -to $split_held

# The counter snapshot loads as its acknowledge rises, and the ring reads it only once
# that acknowledge has passed its synchronizer and fallen again.
set snapshot [get_cells u_config.u_counters.snapshot_*]
set_max_delay 689.6 -ignore_clock_latency -from $snapshot -to [get_clocks ring_clk]
# Same crossing as the bound above
set_false_path -hold -from $snapshot -to [get_clocks ring_clk]
