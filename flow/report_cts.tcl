# Clock insertion delay and skew at every register and macro clock pin, one
# corner a session (the flow's CORNERS names the one)

# The flow's written constraints name the slow corner's library in their
# driving cells, so the flow's own copy is read in their place.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 4_cts.odb 1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]
set report $::env(REPORTS_DIR)/4_cts_clocks_$corner.rpt
set channel [open $report w]

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

puts $channel "Clock latency at $corner, late arrivals in ps, derates of the constraints included"
puts $channel [format "%-9s %-7s %6s %8s %8s %8s" clock sinks count least mean most]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival == "INF"} continue
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $arrival
    } else {
      lappend flops $arrival
    }
  }
  foreach {kind values} [list flops $flops macros $macros] {
    if {![llength $values]} continue
    lassign [summary $values] least mean most
    puts $channel [format "%-9s %-7s %6d %8.1f %8.1f %8.1f" $name $kind [llength $values] $least $mean $most]
  }
  if {[llength $flops] && [llength $macros]} {
    lassign [summary $flops] flop_least flop_mean flop_most
    lassign [summary $macros] macro_least macro_mean macro_most
    set all [concat $flops $macros]
    lassign [summary $all] least mean most
    puts $channel [format "%-9s skew over all sinks %.1f, flops %.1f, macros ahead of the flops' mean by %.1f" \
      $name [expr {$most - $least}] [expr {$flop_most - $flop_least}] [expr {$flop_mean - $macro_mean}]]
  }
}
puts $channel [format "\nsetup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $channel
report_clock_skew >> $report
report_clock_latency >> $report
puts "wrote $report"
