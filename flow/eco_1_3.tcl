# Release 1.3's functional ECO on release 1.2's routed database. ECO_INPUT and
# ECO_SDC name the base and its constraints in the results folder, ECO_PATCH the
# patch that eco/derive_patch_1_3.py writes, ECO_CHAINS the base's chain files
# and ECO_OUTPUT the database written. No cell of the base moves: each is held
# FIRM while the new cells are legalized, and its status is put back after.
# Base cells that only fed the old logic of the changed registers are removed.

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/6_eco_change.rpt w]

source [file join [file dirname [info script]] eco_procs.tcl]

# Base record
set fill_masters $::env(FILL_CELLS)
set base_fill {}
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    lappend base_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set base_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set base_nets [$net getName] [net_terms $net] }
}
note "base: [dict size $base_cells] cells, [llength $base_fill] fill cells, [dict size $base_nets] signal nets"

remove_fillers
global_route -start_incremental
foreach name [dict keys $base_cells] {
  set inst [$block findInst $name]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus FIRM
  }
}

# Patch
# eco_source names a base register output that new pins join, eco_cell makes a
# cell and its new nets, eco_rewire moves a base pin onto a net of the patch,
# and eco_rename gives a changed register its new name.
set sources [dict create]
set new_cells {}
set peers [dict create]
set pending_pins {}
set rewires {}
set renames {}

proc eco_source {net kind args} {
  dict set ::sources $net [list $kind {*}$args]
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

eco_source eco_1_3_scan_enable port scan_en

proc eco_cell {name master peer pins} {
  # Plain flops become scan flops, as the base's were after its floorplan
  if {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master -> size suffix]} {
    set master "SDFHx${size}_$suffix"
    lappend pins SE eco_1_3_scan_enable
  }
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    utl::error FLW 972 "no cell $master for $name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    utl::error FLW 973 "cell $name is in the base already"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  lappend ::new_cells $inst
  if {$peer ne ""} {
    dict set ::peers $name [instance $peer]
  }
  foreach {pin net} $pins {
    if {[dict exists $::sources $net]} {
      lappend ::pending_pins [list $inst $pin $net]
    } else {
      [$inst findITerm $pin] connect [new_net $net]
    }
  }
}

proc eco_rewire {name pin net} {
  lappend ::rewires [list [instance $name] $pin $net]
}

proc eco_rename {name new_name} {
  lappend ::renames [list [instance $name] $new_name]
}

source $::env(ECO_PATCH)
note "patch: [llength $new_cells] cells, [llength $pending_pins] pins on base nets, [llength $rewires] base pins\
  rewired, [llength $renames] registers renamed"

# Base nets
# A register's value or its QN may reach a new pin through any copy of its QN
# net: buffers keep the polarity and inverters turn it. The nets found this way
# carry the QN when their count of inverters is even.
proc polarity_copies {net polarity} {
  set found [dict create [$net getName] 0]
  set queue [list [list $net 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current turns depth
    if {$depth >= 4} continue
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set next $turns
      } elseif {[regexp {^INV} $master]} {
        set next [expr {1 - $turns}]
      } else {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [dict exists $found [$out getName]]} continue
      dict set found [$out getName] $next
      lappend queue [list $out $next [expr {$depth + 1}]]
    }
  }
  set nets {}
  dict for {name turns} $found {
    if {$turns == $polarity} { lappend nets [$::block findNet $name] }
  }
  return $nets
}

proc source_candidates {source} {
  set kind [lindex $source 0]
  switch $kind {
    output - complement {
      lassign $source kind name pin
      set net [[[instance $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 975 "$name/$pin is not connected"
      }
      return [polarity_copies $net [expr {$kind eq "output" ? 0 : 1}]]
    }
    clock {
      return [list [[[instance [lindex $source 1]] findITerm CLK] getNet]]
    }
    port {
      set bterm [$::block findBTerm [lindex $source 1]]
      if {$bterm eq "NULL"} {
        utl::error FLW 976 "no port [lindex $source 1]"
      }
      set nets {}
      foreach net [polarity_copies [$bterm getNet] 0] {
        if {$net ne [$bterm getNet]} { lappend nets $net }
      }
      if {![llength $nets]} {
        utl::error FLW 977 "port [lindex $source 1] has no input buffer"
      }
      return $nets
    }
  }
  utl::error FLW 978 "unknown source kind $kind"
}

# A register's value that the base has only as QN gets an inverter of its own
set inverters 0
dict for {net source} $sources {
  if {[lindex $source 0] ne "complement" || [llength [source_candidates $source]]} continue
  lassign $source kind name pin
  set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "eco_1_3_complement_$inverters"]
  lappend new_cells $inverter
  [$inverter findITerm Y] connect [new_net $net]
  dict set sources "eco_1_3_complement_source_$inverters" [list output $name $pin]
  lappend pending_pins [list $inverter A "eco_1_3_complement_source_$inverters"]
  set keep {}
  foreach pending $pending_pins {
    lassign $pending inst inst_pin pending_net
    if {$pending_net eq $net} {
      [$inst findITerm $inst_pin] connect [new_net $net]
    } else {
      lappend keep $pending
    }
  }
  set pending_pins $keep
  dict unset sources $net
  incr inverters
}
note "complements: $inverters registers of the base get an inverter"

# Rewired pins leave their old nets now; those onto base nets join them below
set old_nets {}
foreach rewire $rewires {
  lassign $rewire inst pin net
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} { lappend old_nets $old }
  $iterm disconnect
  if {[dict exists $sources $net]} {
    lappend pending_pins [list $inst $pin $net]
  } else {
    $iterm connect [new_net $net]
  }
}

# Dead logic
# A base cell whose outputs now reach nothing fed only the old logic. It goes,
# and so may the cells that fed it.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { return 1 }
  }
  return 0
}

set removed {}
set queue $old_nets
set emptied $old_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[has_loads $net]} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![dict exists $base_cells [$driver getName]]} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TAP|TIE)} [$master getName]]} continue
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set live 1 }
  }
  if {$live} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    lappend emptied $pin_net
    if {![$iterm isOutputSignal]} { lappend inputs $pin_net }
  }
  lappend removed [list [$driver getName] [$master getName]]
  dict unset base_cells [$driver getName]
  odb::dbInst_destroy $driver
  foreach pin_net $inputs {
    lappend queue $pin_net
  }
}
set gone_nets [dict create]
foreach net $emptied {
  if {[dict exists $gone_nets $net]} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict set gone_nets $net 1
    odb::dbNet_destroy $net
  }
}
set channel [open $::env(REPORTS_DIR)/6_eco_change_removed.txt w]
foreach cell $removed { puts $channel [join $cell " "] }
close $channel
note "dead logic: [llength $removed] base cells removed, [dict size $gone_nets] nets left empty and removed"

# Placement
# Registers start at their peer, logic at the mean of what it connects to. The
# legalizer then takes the nearest free sites.
set anchors [dict create]
foreach inst $new_cells {
  set name [$inst getName]
  if {[dict exists $peers $name]} {
    dict set anchors $name [centre [dict get $peers $name]]
  }
}

proc source_places {source} {
  set kind [lindex $source 0]
  switch $kind {
    output - complement - clock { return [list [centre [instance [lindex $source 1]]]] }
    port { return {} }
  }
}

for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $peers $name]} continue
    set places {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} continue
        if {[dict exists $anchors $other_name]} {
          lappend places [dict get $anchors $other_name]
        } elseif {[dict exists $base_cells $other_name]} {
          lappend places [centre [$other getInst]]
        }
      }
    }
    # A source register can lie far off, while a copy of its net lies near
    # the rest, so it counts only for a cell that has nothing else
    if {![llength $places]} {
      foreach pending $pending_pins {
        lassign $pending pending_inst pin net
        if {$pending_inst eq $inst} {
          lappend places {*}[source_places [dict get $sources $net]]
        }
      }
    }
    if {[llength $places]} {
      set x 0
      set y 0
      foreach place $places {
        incr x [lindex $place 0]
        incr y [lindex $place 1]
      }
      dict set anchors $name [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
    }
  }
}

foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $anchors $name]} {
    utl::error FLW 974 "cell $name has no place to start from"
  }
  lassign [dict get $anchors $name] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
set worst_move 0
foreach inst $new_cells {
  set move [distance [centre $inst] [dict get $anchors [$inst getName]]]
  if {$move > $worst_move} { set worst_move $move }
}
note [format "placement: %d new cells legalized, the farthest %.2f um from its start" [llength $new_cells] \
  [expr {double($worst_move) / $dbu}]]

set joined [dict create]
foreach pending $pending_pins {
  lassign $pending inst pin net
  set here [centre $inst]
  set best ""
  set best_distance 0
  foreach candidate [source_candidates [dict get $sources $net]] {
    set driver [driver_of $candidate]
    if {$driver eq ""} continue
    set gap [distance $here [centre $driver]]
    if {$best eq "" || $gap < $best_distance} {
      set best $candidate
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 979 "no driven net for [$inst getName]/$pin"
  }
  [$inst findITerm $pin] connect $best
  dict incr joined [$best getName]
}
note "base nets joined by new pins: [dict size $joined]"

# Clock loads
foreach inst $new_cells {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set loads [expr {[llength [[$clock_pin getNet] getITerms]] - 1}]
  if {$loads > 30} {
    utl::error FLW 984 "clock net [[$clock_pin getNet] getName] of [$inst getName] has $loads loads, over 30"
  }
}

# Scan
# The new flops go into the nearest chain of clk as one run, in nearest-neighbour
# order from the chain flop nearest to them.
set scan_flops {}
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      utl::error FLW 980 "new scan flop [$inst getName] has no scan enable"
    }
  }
}
set x 0
set y 0
foreach flop $scan_flops {
  lassign [centre $flop] flop_x flop_y
  incr x $flop_x
  incr y $flop_y
}
set middle [list [expr {$x / [llength $scan_flops]}] [expr {$y / [llength $scan_flops]}]]

set chains [dict create]
foreach file [glob $::env(ECO_CHAINS)/scan_chain_*.txt] {
  regexp {scan_chain_(\d+)\.txt$} $file -> index
  set channel [open $file]
  dict set chains $index [split [string trim [read $channel]] \n]
  close $channel
}
set best_chain ""
set best_position 0
set best_distance 0
dict for {index names} $chains {
  if {$index > 15} continue
  # A run goes in after a flop that has a successor in its chain
  for {set position 0} {$position < [llength $names] - 1} {incr position} {
    set gap [distance $middle [centre [instance [lindex $names $position]]]]
    if {$best_chain eq "" || $gap < $best_distance} {
      set best_chain $index
      set best_position $position
      set best_distance $gap
    }
  }
}
set names [dict get $chains $best_chain]
set before_flop [instance [lindex $names $best_position]]
set after_flop [instance [lindex $names [expr {$best_position + 1}]]]

set order {}
set left $scan_flops
set here [centre $before_flop]
while {[llength $left]} {
  set nearest 0
  set nearest_gap -1
  for {set index 0} {$index < [llength $left]} {incr index} {
    set gap [distance $here [centre [lindex $left $index]]]
    if {$nearest_gap < 0 || $gap < $nearest_gap} {
      set nearest $index
      set nearest_gap $gap
    }
  }
  set flop [lindex $left $nearest]
  lappend order $flop
  set here [centre $flop]
  set left [lreplace $left $nearest $nearest]
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Hold buffers of the shift mode may sit between the two chain flops. The run
# goes in behind them, so that they keep their place in the path.
set after_si [$after_flop findITerm SI]
set previous [$after_si getNet]
set trace $previous
while {$trace ne [scan_output_net $before_flop]} {
  set driver [driver_of $trace]
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    utl::error FLW 981 "[$after_flop getName] does not follow [$before_flop getName] in chain $best_chain"
  }
  set trace [[$driver findITerm A] getNet]
}
$after_si disconnect
foreach flop $order {
  [$flop findITerm SI] connect $previous
  set previous [scan_output_net $flop]
}
$after_si connect $previous

set new_names [lmap flop $order {$flop getName}]
set names [concat [lrange $names 0 $best_position] $new_names [lrange $names [expr {$best_position + 1}] end]]
if {[llength $names] > 2000} {
  utl::error FLW 985 "chain $best_chain would hold [llength $names] flops, over 2000"
}
dict set chains $best_chain $names
note [format "scan: %d new flops into chain %d after %s, %.1f um away; the chain now has %d flops" \
  [llength $order] $best_chain [$before_flop getName] [expr {double($best_distance) / $dbu}] [llength $names]]

# Names
# A register whose reset the change takes off or puts on is named as the fresh
# synthesis names it, in the database, the base record and the chains.
set new_name_of [dict create]
foreach rename $renames {
  lassign $rename inst new_name
  set old_name [$inst getName]
  if {![$inst rename $new_name]} {
    utl::error FLW 986 "$old_name cannot be renamed $new_name"
  }
  dict set base_cells $new_name [dict get $base_cells $old_name]
  dict unset base_cells $old_name
  dict set new_name_of $old_name $new_name
}
dict for {index chain} $chains {
  set chain [lmap name $chain {expr {[dict exists $new_name_of $name] ? [dict get $new_name_of $name] : $name}}]
  set channel [open $::env(RESULTS_DIR)/scan_chain_$index.txt w]
  puts $channel [join $chain \n]
  close $channel
}
note "names: [dict size $new_name_of] registers renamed"

# Constraints name registers; read again so that they hold the new cells too
read_sdc $::env(RESULTS_DIR)/$::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Route
# Nets that lost a pin lose their wires, which would still reach it; nets that
# only gained pins keep theirs, and the router adds the rest.
set rerouted {}
set extended {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $base_nets $name]} {
    lappend rerouted $name
    continue
  }
  set before [dict get $base_nets $name]
  set after [net_terms $net]
  if {$before eq $after} continue
  set after_names [lmap term $after {lrange $term 0 1}]
  set lost 0
  foreach term $before {
    set term_name [lrange $term 0 1]
    if {[dict exists $new_name_of [lindex $term_name 0]]} {
      lset term_name 0 [dict get $new_name_of [lindex $term_name 0]]
    }
    if {$term_name ni $after_names} { set lost 1 }
  }
  if {$lost} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  } else {
    lappend extended $name
  }
}
note "route: [llength $rerouted] nets new or routed again, [llength $extended] base nets extended to new pins"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_change_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_change_drc.rpt -verbose 1

slacks routed

# Repairs may change only the nets that the ECO touched: every other net of the
# base is held by dont_touch until the finishing step.
set touched [dict create]
foreach name [concat $rerouted $extended] {
  dict set touched $name 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  if {[dict exists $base_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets [$net getName]
  }
}
note "repair: [llength $held_nets] base nets held"

# The base record goes to the finishing step, which checks that nothing moved
set channel [open $::env(RESULTS_DIR)/6_eco_change_base.tcl w]
puts $channel [list set base_cells $base_cells]
puts $channel [list set base_fill $base_fill]
puts $channel [list set held_nets $held_nets]
close $channel

close $report
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
