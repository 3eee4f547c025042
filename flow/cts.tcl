# Clock tree hooks: clock wires priced on M5 before the tree, and once it
# stands, port budgets that follow it and a repair of setup and hold

# The macros' clock pins stay on their nets. The tree builder balances them
# with the flops, where a separate branch for each macro could only move it by
# whole levels of the tree (40 ps at SS).
if {![info exists ::cts_before_tree]} {
  set ::cts_before_tree 1
  set_wire_rc -clock -layer M5
  return
}

# Port budgets count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
