# Last step of release 1.2's ECO: checks that no base cell moved, gives the base
# cells their placement status back, lays fill and times the result. ECO_INPUT
# and ECO_SDC name the repaired database and its constraints in the results
# folder, ECO_OUTPUT the database written.

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_eco_change.rpt a]
source [file join [file dirname [info script]] eco_procs.tcl]
source $::env(RESULTS_DIR)/6_eco_change_base.tcl
set fill_masters $::env(FILL_CELLS)

# Base nets free again, as they were
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}

# Base placement back as it was
foreach name [dict keys $base_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 982 "base cell $name is gone"
  }
  lassign [dict get $base_cells $name] master location orient status
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    utl::error FLW 983 "base cell $name moved"
  }
  $inst setPlacementStatus $status
}

# Fill
set taken [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] || [[$inst getMaster] getName] in $fill_masters} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set displaced {}
foreach fill $base_fill {
  lassign $fill name master location orient
  lassign $location x y
  set width [[$db findMaster $master] getWidth]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set clear 0 }
    }
  }
  if {!$clear} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
note "fill: $restored base fill cells kept, [llength $displaced] gave way to new cells"
set channel [open $::env(REPORTS_DIR)/6_eco_change_fill_removed.txt w]
puts $channel [join $displaced \n]
close $channel
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

check_antennas -report_file $::env(REPORTS_DIR)/6_eco_change_antennas.log
slacks final

close $report

# The final report and the later sessions read constraints as written here,
# with the tree's arrivals in the port budgets and the new cells in the lists
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
