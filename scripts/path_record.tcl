# Worst paths of one sign-off corner, timed again from sign-off's own inputs
#
#   PATHS_LIBERTY=libs.txt PATHS_NETLIST=final.v PATHS_SPEF=SS.spef \
#   PATHS_SDC=effective.sdc PATHS_SIDE=max PATHS_REQUESTS=requests.txt \
#   sta -no_init -no_splash -exit scripts/path_record.tcl
#
# PATHS_LIBERTY lists one Liberty file a line. Each line of PATHS_REQUESTS is
# "name endpoint start", and the worst path from start to endpoint is printed
# between BEGIN and END lines. scripts/path_record.py writes both files.

set macros {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}
set fields {slew cap fanout input_pins}

proc fail {message} {
  puts "FAIL path_record: $message"
  exit 1
}

foreach name {PATHS_LIBERTY PATHS_NETLIST PATHS_SPEF PATHS_SDC PATHS_REQUESTS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or not readable"
  }
}
if {![info exists ::env(PATHS_SIDE)] || $::env(PATHS_SIDE) ni {max min}} {
  fail "PATHS_SIDE must be max or min"
}
set side $::env(PATHS_SIDE)

# Liberty, netlist, constraints and parasitics
suppress_msg 1212
set file [open $::env(PATHS_LIBERTY)]
set libraries [split [string trim [read $file]] \n]
close $file
if {![llength $libraries]} { fail "no Liberty file listed" }
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(PATHS_NETLIST)
link_design rp_tile

# The written constraints are in ns and fF, not in the libraries' ps.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Drivers without parasitics, which the record lists
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "cannot read the parasitic annotation report"
}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> driver]} { puts "UNANNOTATED [string map {\\ {}} $driver]" }
}

report_worst_slack -$side -digits 6

proc find_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1} { return [list pin $pins] }
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 1} { return [list port $ports] }
  fail "no single pin or port named $name"
}

proc report {name arguments} {
  puts "BEGIN $name"
  report_checks {*}$arguments -path_delay $::side -format full_clock_expanded -fields $::fields -digits 4
  puts "END $name"
}

# Requested paths
set file [open $::env(PATHS_REQUESTS)]
set requests [split [string trim [read $file]] \n]
close $file
foreach request $requests {
  if {[llength $request] != 3} { fail "cannot read request '$request'" }
  lassign $request name endpoint start
  lassign [find_object $start] kind from
  set through [expr {$kind eq "port" ? "-from" : "-through"}]
  report $name [list $through $from -to [lindex [find_object $endpoint] 1]]
}

# Paths launched by a macro and paths ending at a macro input
set macro_cells {}
foreach macro $macros {
  lappend macro_cells {*}[get_cells -quiet -filter "ref_name == $macro" *]
}
puts "MACROS [llength $macro_cells]"
if {![llength $macro_cells]} { fail "no macro in the netlist" }
set macro_inputs {}
set macro_clocks {}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} continue
    if {[llength [get_property $pin clocks]]} {
      lappend macro_clocks $pin
    } else {
      lappend macro_inputs $pin
    }
  }
}
report launched_by_macro [list -from $macro_cells]
report ending_at_macro [list -to $macro_inputs]

# Clock arrival at every register and macro clock pin, midway between the early
# and the late arrival, so that the derates cancel
proc arrival {pin kind} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { return }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  puts "ARRIVAL $kind [get_name [lindex $clocks 0]] [format %.6f [expr {($early + $late) / 2.0}]] [get_full_name $pin]"
}
foreach pin $macro_clocks {
  arrival $pin macro
}
set on_macro {}
foreach pin $macro_clocks {
  dict set on_macro [get_full_name $pin] 1
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $on_macro [get_full_name $pin]]} {
    arrival $pin flop
  }
}
puts "SESSION DONE"
exit 0
