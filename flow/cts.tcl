# Clock tree around the tree builder: before it, clock wires are priced on M5 and
# the macros' clock pins come off their nets; after it, they go onto the register
# tree, the port budgets follow the tree, and timing is repaired.

# Each macro clock pin and the net it leaves, kept between the two hooks
proc cts_detach_macro_clocks {} {
  set ::cts_macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend ::cts_macro_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 930 "[llength $::cts_macro_pins] macro clock pins held off the tree builder"
}

proc cts_inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers of the tree below a net that drive register clock pins directly
proc cts_leaf_buffers {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [$block findNet $root_name]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
      set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
      set below [$output getNet]
      if {$below eq "NULL"} continue
      set drives_registers 0
      foreach load [$below getITerms] {
        set load_master [[$load getInst] getMaster]
        if {![$load_master isBlock] && [$load_master isSequential] && [[$load getMTerm] getName] eq "CLK"} {
          set drives_registers 1
          break
        }
      }
      if {$drives_registers} { lappend leaves $inst }
      lappend nets $below
    }
  }
  return $leaves
}

# Each macro clock pin gets a buffer of its own beside it, fed from the net
# above the nearest leaf buffer. A macro's clock pin weighs as much as some fifty
# flop pins, which would slow any leaf net that it joined. Where that leaves the
# macro less than 15 ps ahead of its clock's registers, the buffer is fed one
# level higher, so that the macro's hold of 50 ps finds some room.
proc cts_input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { return [$term getNet] }
  }
  return NULL
}

# The net above a net of the tree, if a buffer of the tree drives it
proc cts_net_above {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
      return [cts_input_net [$term getInst]]
    }
  }
  return NULL
}

proc cts_attach_macro_clocks {} {
  set block [ord::get_db_block]
  set leaves_of [dict create]
  set buffers {}
  set count 0
  foreach item $::cts_macro_pins {
    lassign $item iterm root_name
    if {![dict exists $leaves_of $root_name]} {
      dict set leaves_of $root_name [cts_leaf_buffers $root_name]
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set best ""
    foreach leaf [dict get $leaves_of $root_name] {
      lassign [cts_inst_centre $leaf] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set source [expr {$best eq "" ? [$block findNet $root_name] : [cts_input_net $best]}]

    incr count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] "clkbuf_macro_$count"]
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend buffers [list $buffer $iterm]

    # Beside the pin, outside the macro's halo, for the legalizer to settle
    set macro_box [[$iterm getInst] getBBox]
    set gap [expr {2 * [$block getDbUnitsPerMicron]}]
    if {$x <= [$macro_box xMin]} {
      set buffer_x [expr {[$macro_box xMin] - $gap - [[$buffer getMaster] getWidth]}]
    } else {
      set buffer_x [expr {[$macro_box xMax] + $gap}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
  }

  # Mean register arrival of each clock, then the macros that come too late
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set flop_mean [dict create]
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {![[$inst getMaster] isBlock]} { lappend arrivals [get_property $pin arrival_max_rise] }
    }
    if {[llength $arrivals]} {
      dict set flop_mean [get_name $clock] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
  }
  set raised 0
  foreach item $buffers {
    lassign $item buffer iterm
    set pin [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    if {![dict exists $flop_mean $clock]} continue
    set input [$buffer findITerm A]
    set above [cts_net_above [$input getNet]]
    if {[get_property $pin arrival_max_rise] > [dict get $flop_mean $clock] - 15.0 && $above ne "NULL"} {
      set driven_by_port [expr {[llength [$above getBTerms]] > 0}]
      if {!$driven_by_port} {
        $input disconnect
        $input connect $above
        incr raised
      }
    }
  }
  utl::info FLW 931 "$count macro clock pins driven by buffers of their own, $raised of them fed a level higher"
}

if {![info exists ::cts_macro_pins]} {
  set_wire_rc -clock -layer M5
  cts_detach_macro_clocks
} else {
  cts_attach_macro_clocks

  # Port budgets count from the registers' mean clock arrival once the tree stands.
  set ::clock_tree_built 1
  read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_clock_skew
}
