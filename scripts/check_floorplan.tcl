# Floorplan and scan targets of a floorplanned or placed rp_tile
#
#   CHECK_DEF=placed.def CHECK_NETLIST=rp_tile.v CHECK_PLATFORM=build/platform/asap7_m7 \
#   CHECK_CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

set failures 0

proc result {ok name detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc finish {} {
  if {$::failures} {
    puts "check_floorplan: $::failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

foreach name {CHECK_DEF CHECK_NETLIST CHECK_PLATFORM CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    result 0 inputs "$name is not set or not readable"
    finish
  }
}

set target_utilization 0.63
set utilization_tolerance 0.005
set aspect_ratio 1.5
set top_layer_number 7
set macro_count 28
set row_halo 1.0
set channel_least 14.0
set chain_limit 2000
set chains {clk {0 15} ring_clk {16 16}}

# Design
set platform $::env(CHECK_PLATFORM)
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    if {![string match *SRAM* $lef]} { read_lef $lef }
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  result 0 inputs "can't read the design: $message"
  finish
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Outline
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - $aspect_ratio) < 0.001}] outline \
  [format "die %.3f x %.3f um, %.4f to 1" $die_width $die_height $aspect]

# Starting utilization: the synthesized netlist's cells and the macros over the core
set masters [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set netlist [open $::env(CHECK_NETLIST) r]
set netlist_area 0.0
set unknown {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> cell]} {
    if {[dict exists $masters $cell]} {
      set netlist_area [expr {$netlist_area + [dict get $masters $cell]}]
    } elseif {$cell ni {module}} {
      lappend unknown $cell
    }
  }
}
close $netlist
set utilization [expr {$netlist_area / $core_area}]
result [expr {[llength $unknown] == 0 && $netlist_area > 0}] netlist_cells \
  [format "%.1f um2 in the netlist, %d instances of unknown cells" $netlist_area [llength $unknown]]
result [expr {$utilization <= $target_utilization + 1e-6 && $utilization >= $target_utilization - $utilization_tolerance}] \
  utilization [format "%.2f%% of a %.1f um2 core (target %.0f%%)" [expr {100 * $utilization}] $core_area \
  [expr {100 * $target_utilization}]]

# Macros
set banks {}
set regfiles {}
set placed_cells 0
set unplaced_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "fakeram_256x128"} {
      lappend banks $inst
    } else {
      lappend regfiles $inst
    }
  } elseif {[$inst isPlaced]} {
    incr placed_cells
  } else {
    incr unplaced_cells
  }
}
set macros [concat $banks $regfiles]
result [expr {[llength $banks] == 16 && [llength $regfiles] == 12}] macro_count \
  "[llength $banks] banks and [llength $regfiles] regfiles, [llength $macros] of $macro_count"
set stage [expr {$placed_cells > 0 && $unplaced_cells == 0 ? "placed" : "floorplan"}]
puts "     design is at the $stage stage ($placed_cells cells placed, $unplaced_cells not)"

set off_grid {}
set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend off_grid "[$inst getName] not fixed"
  }
  set pin_y ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set pin_box [$iterm getBBox]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      break
    }
  }
  if {$pin_y eq "" || ($pin_y - 12) % 48 != 0} {
    lappend off_grid "[$inst getName] pins off the M4 tracks"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
result [expr {[llength $off_grid] == 0}] macro_grid "[llength $off_grid] off grid or loose [lrange $off_grid 0 1]"
result [expr {[llength $outside] == 0}] macro_inside "[llength $outside] outside the core [lrange $outside 0 1]"

# Regfiles turn their pins west; in each group the left column is mirrored so
# that both columns' pins face the channel between them.
set wrong {}
foreach inst $regfiles {
  if {[$inst getOrient] ne "R0"} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
set columns [dict create]
foreach inst $banks {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_x [lsort -integer [dict keys $columns]]
set channels {}
if {[llength $column_x] != 8} {
  lappend wrong "[llength $column_x] bank columns, not 8"
} else {
  for {set column 0} {$column < 8} {incr column} {
    set expected [expr {$column % 2 ? "R0" : "MY"}]
    foreach inst [dict get $columns [lindex $column_x $column]] {
      if {[$inst getOrient] ne $expected} { lappend wrong "[$inst getName] [$inst getOrient]" }
    }
    if {$column % 2} {
      set left [lindex [dict get $columns [lindex $column_x [expr {$column - 1}]]] 0]
      lappend channels [um [expr {[lindex $column_x $column] - [[$left getBBox] xMax]}]]
    }
  }
}
result [expr {[llength $wrong] == 0}] macro_orientation "[llength $wrong] wrong [lrange $wrong 0 1]"

# Keep-outs: group channels and the channel between the bank rows wide enough,
# and no cell inside a macro's halo
set narrow [lmap width $channels { expr {$width < $channel_least ? $width : [continue]} }]
result [expr {[llength $channels] == 4 && [llength $narrow] == 0}] group_channels \
  "widths [lmap width $channels { format %.2f $width }] um, least $channel_least"
set bank_rows [lsort -integer -unique [lmap inst $banks { [$inst getBBox] yMin }]]
if {[llength $bank_rows] == 2} {
  set lower [lindex [dict get $columns [lindex $column_x 0]] 0]
  foreach inst [dict get $columns [lindex $column_x 0]] {
    if {[[$inst getBBox] yMin] == [lindex $bank_rows 0]} { set lower $inst }
  }
  set middle [um [expr {[lindex $bank_rows 1] - [[$lower getBBox] yMax]}]]
  result [expr {$middle >= $channel_least}] middle_channel [format "%.2f um, least %.1f" $middle $channel_least]
} else {
  result 0 middle_channel "[llength $bank_rows] bank rows, not 2"
}

set short_rows 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < $channel_least} { incr short_rows }
}
result [expr {$short_rows == 0}] row_pieces "$short_rows rows shorter than $channel_least um"

set halo [expr {round($row_halo * $dbu)}]
set intruders {}
set macro_boxes [lmap inst $macros { set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro_box $macro_boxes {
    lassign $macro_box x0 y0 x1 y1
    if {[$box xMax] > $x0 - $halo && [$box xMin] < $x1 + $halo && [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result [expr {[llength $intruders] == 0}] macro_halo "[llength $intruders] cells within $row_halo um of a macro [lrange $intruders 0 1]"

# Pin sides
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set misplaced {}
set high_pins {}
set pin_y [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $bterm]
  switch -glob $name {
    s_axis_* { set expected west }
    m_axis_* { set expected east }
    default { set expected north }
  }
  if {$side ne $expected} { lappend misplaced "$name $side" }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer_number} { lappend high_pins $name }
    }
  }
  set box [$bterm getBBox]
  dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
}
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] on the wrong side [lrange $misplaced 0 2]"

# Stream rows run north to south in order: row r of a beat below row r-1
set order_faults {}
foreach prefix {s_axis m_axis} {
  for {set row 1} {$row < 4} {incr row} {
    set above [dict get $pin_y "${prefix}_tdata\[[expr {128 * $row - 1}]\]"]
    foreach bit [list [expr {128 * $row}] [expr {128 * $row + 127}]] {
      if {[dict get $pin_y "${prefix}_tdata\[$bit\]"] >= $above} {
        lappend order_faults "${prefix}_tdata\[$bit\]"
      }
    }
  }
}
result [expr {[llength $order_faults] == 0}] stream_row_order "[llength $order_faults] out of order [lrange $order_faults 0 1]"

# Layers: none above M7 in the technology, the pins, the grid or the flow's settings
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_layer_number} {
    lappend high_layers [$layer getName]
  }
}
set high_supply {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_layer_number} {
        lappend high_supply [$net getName]
      }
    }
  }
}
set config [open $::env(CHECK_CONFIG) r]
set config_text [read $config]
close $config
set top_setting ""
regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config_text -> top_setting
result [expr {[llength $high_layers] == 0}] tech_layers "routing layers above M$top_layer_number: [join $high_layers]"
result [expr {[llength $high_pins] == 0 && [llength $high_supply] == 0}] design_layers \
  "[llength $high_pins] pins and [llength $high_supply] supply shapes above M$top_layer_number"
result [expr {$top_setting eq "M$top_layer_number"}] routing_setting "MAX_ROUTING_LAYER is '$top_setting'"

# Scan chains, once stitched
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The next flop on a chain, or whether the chain's port is reached, through any
# buffers and inverters that repair put behind a flop's output, up to 64 deep,
# because the shift mode's hold repair of a routed layout chains dozens of them
proc scan_next {net port} {
  set nets [list $net]
  set ended 0
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list $inst 0]
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { set ended 1 }
      }
    }
    set nets $further
  }
  return [list "" $ended]
}

set scan_flops [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set plain_flops [lmap inst [$block getInsts] {
  expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
result [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] scan_flops \
  "[llength $scan_flops] scan flops, [llength $plain_flops] flops without scan"

if {$stage eq "placed"} {
  set on_chain [dict create]
  set faults {}
  set lengths {}
  foreach {clock range} $chains {
    lassign $range first last
    for {set chain $first} {$chain <= $last} {incr chain} {
      set port [$block findBTerm "scan_in\[$chain\]"]
      set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
      set count 0
      set last_flop ""
      set ended 0
      while {$net ne "NULL" && $count <= $chain_limit + 1} {
        lassign [scan_next $net "scan_out\[$chain\]"] next ended
        if {$next eq ""} break
        incr count
        dict incr on_chain [$next getName]
        set root [clock_root [[$next findITerm CLK] getNet]]
        if {$root ne $clock} { lappend faults "chain $chain: [$next getName] on '$root'" }
        set last_flop $next
        set net [[$next findITerm QN] getNet]
      }
      lappend lengths $count
      if {!$ended} { lappend faults "chain $chain does not reach scan_out\[$chain\]" }
      if {$count > $chain_limit} { lappend faults "chain $chain has more than $chain_limit flops" }
      if {$last_flop ne "" && [string match *stage1_q* [$last_flop getName]]} {
        lappend faults "chain $chain ends on [$last_flop getName]"
      }
    }
  }
  set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
  set twice [llength [lmap {name count} $on_chain { expr {$count > 1 ? $name : [continue]} }]]
  result [expr {[llength $faults] == 0}] scan_chains "lengths $lengths; [llength $faults] faults [lrange $faults 0 1]"
  result [expr {$missing == 0 && $twice == 0}] scan_coverage "$missing scan flops on no chain, $twice on two"
} else {
  puts "     scan chains are stitched after placement and not judged here"
}

finish
