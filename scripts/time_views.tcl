# Timing of the hand-off views at one corner in a fresh timer session, with each port's worst slack
#
#   VIEWS_LIBS="kit libraries" VIEWS_NETLIST=rp_tile.v VIEWS_TOP=rp_tile VIEWS_SDC=rp_tile_func.sdc \
#   [VIEWS_SPEF=rp_tile.spef] [VIEWS_LIBERTY=rp_tile_SS.lib] VIEWS_REPORT=out.txt \
#   sta -no_init -no_splash -exit scripts/time_views.tcl
#
# The report has the worst setup and hold slack, then one line a port:
# "port NAME DIRECTION SETUP HOLD", in ps, with "none" where no path is timed
# and "open" for a port that connects to nothing. With VIEWS_BUDGET_PORTS (glob
# patterns) it also has "registers CLOCK COUNT LEAST MEAN MOST": the clock
# arrival at the registers behind those ports, midway between early and late.

foreach name {VIEWS_LIBS VIEWS_NETLIST VIEWS_TOP VIEWS_SDC VIEWS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL time_views: $name is not set"
    exit 1
  }
}

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
if {[info exists ::env(VIEWS_LIBERTY)]} {
  read_liberty $::env(VIEWS_LIBERTY)
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
if {[info exists ::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
}

# The check reads every message between these two lines as a fault of the SDC.
puts "time_views: reading $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
puts "time_views: read"

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return none }
  return [format %.2f $value]
}

set report [open $::env(VIEWS_REPORT).new w]
puts $report "setup [slack_text [worst_slack -max]]"
puts $report "hold [slack_text [worst_slack -min]]"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net] && ![llength [get_pins -quiet -of_objects $net]]} {
    set slacks {open open}
  } else {
    set slacks [list [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
  }
  puts $report [format "port %s %s %s %s" [get_full_name $port] [get_property $port direction] {*}$slacks]
}

# Registers on the port paths
if {[info exists ::env(VIEWS_BUDGET_PORTS)]} {
  # Flip-flops only: clock gates are no sinks of the tree.
  set flops [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set flops [get_full_name $pin] 1
  }
  set registers [dict create]
  foreach port [get_ports $::env(VIEWS_BUDGET_PORTS)] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      set instance [get_cells -quiet -of_objects $pin]
      if {$instance eq ""} continue
      foreach clock_pin [get_pins -quiet -of_objects $instance -filter "is_clock == 1"] {
        if {[dict exists $flops [get_full_name $clock_pin]]} {
          dict set registers [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  set arrivals [dict create]
  foreach clock_pin [dict values $registers] {
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} continue
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    dict lappend arrivals [get_name [lindex $clocks 0]] [expr {($early + $late) / 2.0}]
  }
  dict for {clock values} $arrivals {
    set sorted [lsort -real $values]
    puts $report [format "registers %s %d %.2f %.2f %.2f" $clock [llength $values] [lindex $sorted 0] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
  }
}
close $report
file rename -force $::env(VIEWS_REPORT).new $::env(VIEWS_REPORT)
