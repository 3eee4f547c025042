# Timing repair of release 1.2's ECO in one mode, run by tools/pnr.mk between
# flow/eco_change.tcl and flow/eco_change_finish.tcl. laypnr's
# repair_routed_timing works on extracted wires, routes what it changes and
# takes back rounds that lose. Its moves are held to new buffers and in-place
# sizes, and the base cells are still FIRM, so none of them moves. ECO_MODE
# names the mode, ECO_INPUT and ECO_SDC the database and constraints in the
# results folder, ECO_OUTPUT the database written.

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set eco_moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_cell_moves -skip_placing_again}
utl::info FLW 990 "ECO repair in mode $::env(ECO_MODE)"
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -repair_args $eco_moves -hold_args {-skip_cell_moves} \
  -skip_layers
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_change_$::env(ECO_MODE)_antennas.log

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
