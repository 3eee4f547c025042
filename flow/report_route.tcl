# Routed slack at SS and FF on the extracted wires, and the router's DRC count

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set summary_file $::env(REPORTS_DIR)/6_route_summary.rpt
set summary [open $summary_file w]
puts $summary "Routed design [file normalize $::env(RESULTS_DIR)/6_final.odb]"
foreach {corner side check} {slow max setup fast min hold} {
  puts $summary [format "%-5s at %-4s WNS %8.1f ps  TNS %10.1f ps" $check $corner \
    [worst_slack -corner $corner -$side] [total_negative_slack -corner $corner -$side]]
}

set paths $::env(REPORTS_DIR)/6_route_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format end -digits 1 > $paths
report_checks -corner fast -path_delay min -group_path_count 10 -format end -digits 1 >> $paths
report_checks -corner slow -path_delay max -fields {slew cap fanout} -format full_clock_expanded -digits 1 >> $paths
report_checks -corner fast -path_delay min -fields {slew cap fanout} -format full_clock_expanded -digits 1 >> $paths

# The router's checker, run afresh on the whole die
set drc_file $::env(REPORTS_DIR)/6_route_drc_check.rpt
drt::check_drc -output_file $drc_file
set channel [open $drc_file r]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts $summary "router DRC markers $markers"

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_route_antennas.log]
puts $summary "antenna violations $antennas"
close $summary
puts "wrote $summary_file"
