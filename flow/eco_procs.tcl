# Procedures of release 1.2's ECO steps

proc note {text} {
  puts $::report $text
  utl::info FLW 970 $text
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "no instance $name in the base"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Pins of a net, with their cells' masters and places
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [list PORT [$bterm getName]]
  }
  return [lsort $terms]
}

# Slacks on extracted wires; the timer takes them only through a SPEF file
proc slacks {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco_change_$label.spef
  read_spef $::env(RESULTS_DIR)/6_eco_change_$label.spef
  foreach {corner side} {slow max fast min} {
    note [format "%-7s %-4s %s WNS %8.1f ps  TNS %10.1f ps" $label $corner \
      [expr {$side eq "max" ? "setup" : "hold "}] [worst_slack -corner $corner -$side] \
      [total_negative_slack -corner $corner -$side]]
  }
}

