# Plain SDC of one mode, with the port budgets counted from a fixed clock arrival
#
#   tclsh scripts/flatten_sdc.tcl CONSTRAINTS ARRIVALS CORNER OUTPUT
#
# ARRIVALS holds lines "CORNER CLOCK PS". The constraints run here, loops and
# variables included, and every SDC command goes out with its arguments
# resolved. A delay that counts from at_mean_arrival gets the arrival at
# CORNER: added to an input delay, taken from an output delay.

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh scripts/flatten_sdc.tcl CONSTRAINTS ARRIVALS CORNER OUTPUT"
  exit 2
}
lassign $argv constraints arrivals_file corner output
set constraints [file normalize $constraints]

set arrivals [dict create]
set channel [open $arrivals_file]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 3 && [lindex $line 0] eq $corner} {
    dict set arrivals [lindex $line 1] [lindex $line 2]
  }
}
close $channel
if {![dict size $arrivals]} {
  puts stderr "flatten_sdc: no arrival at $corner in $arrivals_file"
  exit 1
}

# Commands written out as they are called
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_gating_check set_clock_sense set_sense
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_case_analysis set_disable_timing set_timing_derate set_driving_cell set_drive set_input_transition
  set_load set_max_fanout set_max_transition set_max_capacitance set_fanout_load set_ideal_network
  set_min_pulse_width set_data_check set_units group_path set_operating_conditions set_wire_load_model
}

# Object queries, kept as text
set sdc_queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
  all_inputs all_outputs all_clocks all_registers current_design
}

set lines {}
set queries {}
set comments {}
set source_lines [split [read [set channel [open $constraints]]] \n]
close $channel

proc word {value} {
  if {[dict exists $::queries $value] || [regexp {^[-A-Za-z0-9_.*/]+$} $value]} {
    return $value
  }
  if {[info complete "{$value}"] && ![string match {*\\} $value]} {
    return "{$value}"
  }
  error "flatten_sdc: can't write the argument '$value'"
}

# A list of names goes out as one braced word, without braces around each name.
proc list_words {value} {
  if {[catch {llength $value} count] || $count < 2} { return $value }
  foreach item $value {
    if {![regexp {^[][A-Za-z0-9_.*/$]+$} $item]} { return $value }
  }
  return [join $value " "]
}

foreach name $sdc_queries {
  proc $name {args} [string map [list NAME $name] {
    set text "\[[join [concat NAME [lmap arg $args { word [list_words $arg] }]]]\]"
    dict set ::queries $text 1
    return $text
  }]
}

# Comments go out once each, ahead of the first command below them: those
# that open the command's paragraph, those of comment-only paragraphs before
# it and those right above the command. The file's title line is replaced.
proc comment_line {index} {
  expr {$index > 0 && [string match "#*" [string trim [lindex $::source_lines $index]]]}
}
proc blank_line {index} {
  expr {$index < 0 || [string trim [lindex $::source_lines $index]] eq ""}
}

proc comment_above {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame line]
        && [dict get $frame file] eq $::constraints} break
  }
  if {$level == 0} return
  set line [expr {[dict get $frame line] - 1}]

  set wanted {}
  for {set index [expr {$line - 1}]} {[comment_line $index]} {incr index -1} {
    lappend wanted $index
  }
  set top $line
  while {![blank_line [expr {$top - 1}]]} { incr top -1 }
  for {set index $top} {[comment_line $index]} {incr index} {
    lappend wanted $index
  }
  while 1 {
    set end [expr {$top - 1}]
    while {$end >= 0 && [blank_line $end]} { incr end -1 }
    set top $end
    while {![blank_line [expr {$top - 1}]]} { incr top -1 }
    if {$end < 0} break
    set only_comments 1
    for {set index $top} {$index <= $end} {incr index} {
      if {![comment_line $index]} { set only_comments 0 }
    }
    if {!$only_comments} break
    for {set index $top} {$index <= $end} {incr index} { lappend wanted $index }
  }

  foreach index [lsort -integer -unique $wanted] {
    if {[dict exists $::comments $index]} continue
    dict set ::comments $index 1
    if {[blank_line [expr {$index - 1}]]} { lappend ::lines "" }
    lappend ::lines [string trim [lindex $::source_lines $index]]
  }
}

# Delays that count from at_mean_arrival carry -arrival_of CLOCK until here.
proc emit {command args} {
  if {$command in {set_input_delay set_output_delay}} {
    set index [lsearch -exact $args -arrival_of]
    if {$index >= 0} {
      set clock [lindex $args $index+1]
      if {![dict exists $::arrivals $clock]} { error "flatten_sdc: no arrival of $clock" }
      set args [lreplace $args $index $index+1]
      set options {-clock -reference_pin}
      set found 0
      for {set position 0} {$position < [llength $args]} {incr position} {
        set arg [lindex $args $position]
        if {$arg in $options} { incr position; continue }
        if {[string is double -strict $arg]} {
          # An input's data leaves outside after the registers' clock, an
          # output's is due outside before it.
          set arrival [dict get $::arrivals $clock]
          if {$command eq "set_output_delay"} { set arrival [expr {-$arrival}] }
          lset args $position [format %.1f [expr {$arg + $arrival}]]
          set found 1
          break
        }
      }
      if {!$found} { error "flatten_sdc: no delay value in $command $args" }
    }
  }
  comment_above
  lappend ::lines [join [concat $command [lmap arg $args { word $arg }]]]
}

foreach name $sdc_commands {
  proc $name {args} "emit $name {*}\$args"
}

# The port budgets of the sign-off command's SDC script, resolved
proc at_mean_arrival {clock} {
  return [list -clock $clock -arrival_of $clock]
}
proc mean_clock_arrival {clock {corner ""}} {
  if {![dict exists $::arrivals $clock]} { error "flatten_sdc: no arrival of $clock" }
  return [dict get $::arrivals $clock]
}

# The constraints source that script, whose procs are replaced above.
rename source tcl_source
proc source {file} {}

set ::clock_tree_built 1
set mode [file rootname [file tail $constraints]]
if {[catch {tcl_source $constraints} message]} {
  puts stderr "flatten_sdc: $constraints: $message"
  exit 1
}

set header [list \
  "# $mode, plain SDC (ps, fF), written by scripts/flatten_sdc.tcl from [file tail $constraints]" \
  "# Port delays count from the mean clock arrival at the registers at $corner:"]
dict for {clock arrival} $arrivals {
  lappend header "#   $clock $arrival ps"
}
set channel [open $output.new w]
puts $channel [join [concat $header [list "" "current_design rp_tile"] $lines] \n]
close $channel
file rename -force $output.new $output
