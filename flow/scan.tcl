# Full scan by database edits: flops are swapped for scan flops after the
# floorplan, and chains are stitched by location after the first global placement

set ::scan_chains_per_clock {clk 16 ring_clk 1}
set ::scan_chain_limit 2000
set ::scan_port_buffer BUFx2_ASAP7_75t_R

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Swap
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net scan_en]
  set swapped 0
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $name -> size suffix]} {
      set scan_master [$db findMaster "SDFHx${size}_$suffix"]
      if {$scan_master eq "NULL"} {
        utl::error FLW 911 "no scan flop SDFHx${size}_$suffix for [$inst getName]"
      }
      # The scan flop has two pins more, which swapMaster refuses, so it
      # takes the plain flop's name and nets instead.
      set inst_name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
      foreach {pin net} $nets {
        if {$net ne "NULL"} {
          [$scan_inst findITerm $pin] connect $net
        }
      }
      [$scan_inst findITerm SE] connect $scan_enable
      incr swapped
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name] && ![string match SDFH* $name]} {
      lappend others "[$inst getName] ($name)"
    }
  }
  if {[llength $others]} {
    utl::error FLW 912 "[llength $others] flops have no scan twin, such as [lindex $others 0]"
  }
  utl::info FLW 913 "swapped $swapped flops for scan flops"

  # Exceptions that named the plain flops went with them; the constraints are
  # read again so that they hold the scan flops of the same names.
  read_sdc $::env(RESULTS_DIR)/1_synth.sdc
}

# Clock port that reaches a net through buffers, inverters and clock gates
proc scan_clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
}

proc scan_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order over bands of the given height, north to south when down is set
proc scan_serpentine {flops band down} {
  set keyed {}
  foreach flop $flops {
    lassign [scan_location $flop] x y
    set row [expr {$y / $band}]
    set across [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$down ? -$row : $row}] $across $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitch
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {4 * 270 * $dbu / 1000}]

  # Flops by clock port
  set by_clock [dict create]
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
      utl::error FLW 914 "scan flop [$inst getName] is not placed"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $clock_net]} {
      dict set roots $clock_net [scan_clock_root $clock_net]
    }
    dict lappend by_clock [dict get $roots $clock_net] $inst
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $::scan_chains_per_clock $clock]} {
      utl::error FLW 915 "[llength [dict get $by_clock $clock]] scan flops on clock '$clock', which has no chains"
    }
  }

  set scan_in_base 0
  set report {}
  foreach {clock chains} $::scan_chains_per_clock {
    set flops [dict get $by_clock $clock]
    set length [expr {int(ceil(double([llength $flops]) / $chains))}]
    if {$length > $::scan_chain_limit} {
      utl::error FLW 916 "clock $clock needs chains of $length flops"
    }

    # Chains take equal shares of the flops from west to east. Each runs down
    # the west half of its share and back up the east half, so that both ends
    # come near its ports on the north edge.
    set by_x {}
    foreach flop $flops {
      lappend by_x [list [lindex [scan_location $flop] 0] $flop]
    }
    set by_x [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]

    for {set chain 0} {$chain < $chains} {incr chain} {
      set share [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      set half [expr {[llength $share] / 2}]
      set order [concat [scan_serpentine [lrange $share 0 [expr {$half - 1}]] $band 1] \
                        [scan_serpentine [lrange $share $half end] $band 0]]

      # A chain must not end on a synchronizer's first stage.
      set last [expr {[llength $order] - 1}]
      while {$last > 0 && [string match *stage1_q* [[lindex $order $last] getName]]} {
        incr last -1
      }
      if {$last < [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$last - 1}]] \
                          [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
      }

      set index [expr {$scan_in_base + $chain}]
      stitch_one_chain $index $order
      lappend report [list $index $clock [llength $order] [scan_chain_length_um $order $dbu]]
    }
    incr scan_in_base $chains
  }

  set log [open $::env(REPORTS_DIR)/3_scan_chains.log w]
  foreach item $report {
    lassign $item index clock count wire
    set line [format "chain %2d  clock %-8s  flops %5d  stitch wire %8.1f um" $index $clock $count $wire]
    puts $log $line
    utl::info FLW 917 $line
  }
  close $log
}

proc scan_chain_length_um {order dbu} {
  set total 0
  set previous ""
  foreach flop $order {
    set here [scan_location $flop]
    if {$previous ne ""} {
      set total [expr {$total + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  expr {double($total) / $dbu}
}

# A buffer from a net to a new one, placed at a flop for the legalizer to settle
proc scan_port_buffer {net buffer_name net_name flop} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] $buffer_name]
  set buffered [odb::dbNet_create $block $net_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [scan_location $flop] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffered
}

proc stitch_one_chain {index order} {
  set block [ord::get_db_block]
  set listing [open $::env(RESULTS_DIR)/scan_chain_$index.txt w]

  # Both chain ends get a port buffer of their own, since the ports' buffers
  # were put in before the chains existed.
  set previous [scan_port_buffer [scan_port_net "scan_in\[$index\]"] "scan_in_buffer_$index" \
    "scan_in_port_$index" [lindex $order 0]]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [scan_output_net $flop]
    puts $listing [$flop getName]
  }
  close $listing

  # The scan output was tied low until now; its tie cell goes if nothing else reads it.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect [scan_port_buffer $previous "scan_out_buffer_$index" "scan_out_port_$index" [lindex $order end]]
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set readers 0
    set tie ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0} {
      if {$tie ne ""} { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $tie_net
    }
  }
}

# Swap before placement, stitch after it
set scan_placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced]} {
    set scan_placed 1
    break
  }
}
if {$scan_placed} {
  stitch_scan_chains
} else {
  swap_scan_flops
}
