# Timing and area of the placed design at SS and FF, with sign-off's derates

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# 5% on-chip variation, and 10% more on the macros, whose views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set channel [open $report w]

proc section {channel title} {
  puts $channel "\n$title\n[string repeat - [string length $title]]"
}

foreach corner {slow fast} {
  section $channel "Corner $corner"
  puts $channel "setup WNS [format %.1f [worst_slack -corner $corner -max]] ps"
  puts $channel "setup TNS [format %.1f [total_negative_slack -corner $corner -max]] ps"
  puts $channel "hold  WNS [format %.1f [worst_slack -corner $corner -min]] ps"
  puts $channel "hold  TNS [format %.1f [total_negative_slack -corner $corner -min]] ps"
}
close $channel

foreach group [list clk ring_clk] {
  report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -path_group $group -fields {slew cap fanout} -format full_clock_expanded -digits 1 >> $report
}
report_checks -corner slow -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_design_area >> $report

# Cells by threshold voltage, fillers and taps left out
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILL* $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { dict incr counts $vt }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set channel [open $report a]
puts $channel [format "\ncells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts L] \
  [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
close $channel
puts "wrote $report"
