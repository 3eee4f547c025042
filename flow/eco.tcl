# Timing ECO on the routed and finished design: setup and hold are repaired on
# extracted wires, and only the nets whose pins changed or moved are routed again.
# It runs once for each mode: ECO_MODE names it, ECO_INPUT and ECO_SDC give the
# database and constraints in the results folder, ECO_OUTPUT the database written.

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
set mode $::env(ECO_MODE)
set report [open $::env(REPORTS_DIR)/6_eco_$mode.rpt w]

# The timer takes extracted parasitics only through a SPEF file.
proc eco_slacks {channel label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco_${::mode}_$label.spef
  read_spef $::env(RESULTS_DIR)/6_eco_${::mode}_$label.spef
  foreach {corner side} {slow max fast min} {
    set line [format "%-7s %-4s %s WNS %8.1f ps  TNS %10.1f ps" $label $corner \
      [expr {$side eq "max" ? "setup" : "hold "}] [worst_slack -corner $corner -$side] \
      [total_negative_slack -corner $corner -$side]]
    puts $channel $line
    puts $line
  }
}

# Pins of a net, with their cells' masters and places
proc eco_net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $terms]
}

eco_slacks $report before

# Only ends that miss are repaired: a repair that runs also pads every end that
# meets hold narrowly, which a routed design need not pay for.
set repair_setup [expr {[worst_slack -corner slow -max] < $::env(SETUP_SLACK_MARGIN)}]
set repair_hold [expr {[worst_slack -corner fast -min] < $::env(HOLD_SLACK_MARGIN)}]
if {!$repair_setup && !$repair_hold} {
  utl::info FLW 961 "ECO in mode $mode: setup and hold meet their margins on extracted wires; nothing is changed"
  puts $report "setup and hold meet their margins; nothing is changed"
  close $report
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}

remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set before [$net getName] [eco_net_terms $net] }
}
set cells_before [llength [$block getInsts]]

# Repair
global_route -start_incremental
if {$repair_setup} { repair_timing_helper -setup }
if {$repair_hold} { repair_timing_helper -hold }
detailed_placement
check_placement -verbose
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]

# Nets whose pins changed or moved lose their wires; the incremental global
# route gives them new guides, and the detailed router routes them.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [eco_net_terms $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_${mode}_congestion.rpt
utl::info FLW 960 "ECO in mode $mode: $cells_added cells added, $changed nets routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_${mode}_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_${mode}_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_slacks $report after
puts $report "cells added $cells_added, nets routed again $changed"
close $report

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
