# Static IR drop of rp_tile for the feeds the chip can build, on any placed layout
#
#   IR_DEF=LAYOUT.def IR_POWER=instances.tsv IR_OUT=FOLDER IR_CASES="sites pins ends" \
#   openroad -exit -no_init -threads 4 scripts/ir_feed.tcl

proc fail {message} {
  puts stderr "ir_feed: $message"
  exit 1
}

proc readable_file {name path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$name $path is not readable"
  }
  return [file normalize $path]
}

# Finite number
proc finite {value} {
  expr {[string is double -strict $value] && ![regexp -nocase {nan|inf} $value]}
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs
set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {IR_DEF IR_POWER IR_OUT} {
  if {[setting $name ""] eq ""} {
    fail "$name is not set"
  }
}
set def_file [readable_file IR_DEF $::env(IR_DEF)]
set power_file [readable_file IR_POWER $::env(IR_POWER)]
set out_dir [file normalize $::env(IR_OUT)]
file mkdir $out_dir

set cases [setting IR_CASES {sites pins ends}]
foreach case $cases {
  if {$case ni {sites pins ends}} {
    fail "unknown case $case (sites, pins, ends)"
  }
}
set plan_file [readable_file IR_PLAN [setting IR_PLAN $root/flow/landing.tcl]]
set site_straps [setting IR_SITE_STRAPS plan]
if {$site_straps ni {plan layout}} {
  fail "IR_SITE_STRAPS is plan or layout, not $site_straps"
}

# Layout
# No Liberty is read, so each instance draws exactly the power given to it
# below, whichever tool runs the analysis.
set platform $root/build/platform/asap7_m7
read_lef [readable_file "technology LEF" $platform/lef/asap7_tech_1x_201209.lef]
foreach lef [lsort [glob -nocomplain $platform/lef/*.lef]] {
  if {![string match *tech* $lef]} {
    read_lef $lef
  }
}
read_def $def_file

# The flow joins the scan port buffers to the supplies only in its last
# stages, so a global-routed layout still has them apart.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$def_file holds no design"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Layer resistance from the platform's RC settings, which are in the kit
# Liberty's units (kOhm per um of a wire of the layer's width, kOhm per cut).
# The technology LEF gives none, and without Liberty set_layer_rc has no units.
set rc_file [readable_file "RC settings" $platform/setRC.tcl]
set stream [open $rc_file]
set number 0
set resistances [dict create]
while {[gets $stream line] >= 0} {
  incr number
  if {[string match "#*" [string trim $line]] || [string trim $line] eq "" || [string match "set_wire_rc *" $line]} {
    continue
  }
  if {![regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)( -capacitance \S+)?$} $line -> kind name kohms] \
      || ![finite $kohms] || [$tech findLayer $name] eq "NULL"} {
    fail "$rc_file line $number is not understood: $line"
  }
  set layer [$tech findLayer $name]
  if {$kind eq "layer"} {
    set ohms [expr {1e3 * $kohms * [$layer getWidth] / double($dbu)}]
  } else {
    set ohms [expr {1e3 * $kohms}]
  }
  $layer setResistance $ohms
  dict set resistances $name $ohms
}
close $stream
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
  if {![dict exists $resistances $name]} {
    fail "$rc_file gives no resistance for $name"
  }
}

# Power of each instance, from sign-off's file or from scripts/ir_power.tcl,
# plus the specification's macro power
set stream [open $power_file]
if {[gets $stream] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$power_file: the header is not understood"
}
set file_powers [dict create]
set number 1
while {[gets $stream line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![finite [lindex $fields 5]] || [lindex $fields 5] < 0.0} {
    fail "$power_file line $number is not understood: $line"
  }
  dict set file_powers [lindex $fields 0] [lindex $fields 5]
}
close $stream

set macro_extra_mw {fakeram_256x128 1.5 fakeregfile_64x64 0.5 fakeregfile_128x64 0.5}
set loads [dict create]
set parts [dict create cells 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signals 1
      break
    }
  }
  if {!$signals} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $file_powers $name]} {
    fail "$power_file has no power for $name: it belongs to another layout"
  }
  set watts [dict get $file_powers $name]
  set part cells
  if {[$master isBlock]} {
    set part [$master getName]
    if {![dict exists $macro_extra_mw $part]} {
      fail "instance $name: macro $part has no power in the specification"
    }
    set watts [expr {$watts + 1e-3 * [dict get $macro_extra_mw $part]}]
  }
  dict set loads $name 1
  if {![dict exists $parts $part]} {
    dict set parts $part 0.0
  }
  dict set parts $part [expr {[dict get $parts $part] + 1e3 * $watts}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
dict for {name watts} $file_powers {
  if {$watts > 0.0 && ![dict exists $loads $name]} {
    fail "$power_file powers $name, which the layout lacks: it belongs to another layout"
  }
}
set total_mw 0.0
dict for {part mw} $parts {
  set total_mw [expr {$total_mw + $mw}]
}
puts [format "ir_feed: %.2f mW at TT from %s, with the specification's macro power" $total_mw $power_file]

# Supply
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# M7 shapes of each supply net: straps and pins
set m7_shapes [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "the layout has no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        dict lappend m7_shapes $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          dict lappend m7_shapes $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  dict set m7_shapes $net_name [lsort -unique [dict get $m7_shapes $net_name]]
  if {![llength [dict get $m7_shapes $net_name]]} {
    fail "$net_name has no M7 shape"
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The M7 shape of a net under a point in um, or nothing
proc shape_under {net_name x y} {
  global m7_shapes dbu
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach shape [dict get $m7_shapes $net_name] {
    lassign $shape x0 y0 x1 y1
    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
      return $shape
    }
  }
  return {}
}

# Landing plan
set sites {}
set plan_sites {}
if {"sites" in $cases} {
  namespace eval :: [list source $plan_file]
  foreach procedure {landing::sites landing::footprint_straps} {
    if {[info procs ::$procedure] eq ""} {
      fail "$plan_file defines no $procedure"
    }
  }
  set plan_sites [landing::sites]
  if {![llength $plan_sites]} {
    fail "$plan_file gives no landing site"
  }
}
lassign $die_box die_x0 die_y0 die_x1 die_y1
foreach site $plan_sites {
  lassign $site name net_name x y x0 y0 x1 y1
  if {[llength $site] != 8 || $net_name ni {VDD VSS}} {
    fail "$plan_file: site is not understood: $site"
  }
  foreach value [lrange $site 2 end] {
    if {![finite $value]} {
      fail "$plan_file: site is not understood: $site"
    }
  }
  if {$x0 * $dbu < $die_x0 || $y0 * $dbu < $die_y0 || $x1 * $dbu > $die_x1 || $y1 * $dbu > $die_y1} {
    fail [format "%s: the footprint of site %s (%.3f, %.3f to %.3f, %.3f um) lies off the die" $plan_file $name $x0 $y0 $x1 $y1]
  }
  lappend sites $site
}

# Source points: name of the site or end, x and y in um, and the square's side
proc site_points {net_name} {
  global sites site_straps plan_file m7_shapes dbu
  set points {}
  foreach site $sites {
    lassign $site name site_net x y x0 y0 x1 y1
    if {$site_net ne $net_name} {
      continue
    }
    set count 0

    # A layout drawn before the footprints has the old grid's straps across
    # them, so each of its straps of the site's net inside the footprint is fed.
    if {$site_straps eq "layout"} {
      foreach shape [dict get $m7_shapes $net_name] {
        lassign $shape shape_x0 shape_y0 shape_x1 shape_y1
        set centre [expr {($shape_x0 + $shape_x1) / 2.0 / $dbu}]
        if {$centre >= $x0 && $centre <= $x1 && $y * $dbu >= $shape_y0 && $y * $dbu <= $shape_y1} {
          lappend points [list $name $centre $y [shape_width $shape]]
          incr count
        }
      }
      if {!$count} {
        fail "site $name: the layout has no M7 strap of $net_name across the footprint"
      }
      continue
    }

    foreach strap [landing::footprint_straps $site] {
      lassign $strap centre strap_x0 strap_y0 strap_x1 strap_y1
      if {[llength $strap] != 5 || ![finite $centre]} {
        fail "$plan_file: strap of $name is not understood: $strap"
      }
      set shape [shape_under $net_name $centre $y]
      if {![llength $shape]} {
        fail [format "site %s: the source at (%.3f, %.3f) lies on no M7 shape of %s" $name $centre $y $net_name]
      }
      lappend points [list $name $centre $y [shape_width $shape]]
      incr count
    }
    if {!$count} {
      fail "$plan_file: site $name has no strap"
    }
  }
  return $points
}

proc shape_width {shape} {
  global dbu
  lassign $shape x0 y0 x1 y1
  expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}
}

# A whole shape: a square as long as the shape around its middle, which the
# analysis cuts back to the net's M7, so every M7 node of the shape is a source.
proc pin_points {net_name} {
  global m7_shapes dbu
  set points {}
  foreach shape [dict get $m7_shapes $net_name] {
    lassign $shape x0 y0 x1 y1
    set side [expr {max($x1 - $x0, $y1 - $y0) / double($dbu)}]
    lappend points [list shape [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] $side]
  }
  return $points
}

# M7 of every signal net: wires, the M7 side of vias, and pins
proc signal_m7_shapes {} {
  global block m7
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[$via getTopLayer] ne $m7} {
            continue
          }
        } elseif {[$shape getTechLayer] ne $m7} {
          continue
        }
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Strap ends that the chip's M7 can reach: the column from the end to the die
# edge holds no M7 of any other net.
proc end_points {net_name other_shapes} {
  global m7_shapes die_box dbu
  lassign $die_box die_x0 die_y0 die_x1 die_y1
  set points {}
  set blocked 0
  foreach shape [dict get $m7_shapes $net_name] {
    lassign $shape x0 y0 x1 y1
    if {$y1 - $y0 <= $x1 - $x0} {
      continue
    }
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    foreach {end column y} [list north [list $x0 $y1 $x1 $die_y1] $y1 south [list $x0 $die_y0 $x1 $y0] $y0] {
      set open 1
      foreach other $other_shapes {
        if {[overlaps $column $other]} {
          set open 0
          break
        }
      }
      if {$open} {
        lappend points [list [format "%s_%.3f" $end $x] $x [expr {double($y) / $dbu}] [shape_width $shape]]
      } else {
        incr blocked
      }
    }
  }
  puts "ir_feed: $net_name has [llength $points] open strap ends and $blocked blocked"
  return $points
}

if {"ends" in $cases} {
  set signal_shapes [signal_m7_shapes]
}

# Worst supply pin of a cell or macro, from the analysis' voltage file
proc worst_pin {file net_name} {
  global supply loads
  if {![file readable $file]} {
    fail "the analysis wrote no voltage file $file"
  }
  set stream [open $file]
  if {[gets $stream] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "$file: the header is not understood"
  }
  set worst_drop -1.0
  set seen [dict create]
  set number 1
  while {[gets $stream line] >= 0} {
    incr number
    set fields [split $line ,]
    lassign $fields inst term layer x y voltage
    if {[llength $fields] != 6 || ![finite $voltage] || ![finite $x] \
        || ![finite $y]} {
      fail "$file line $number is not understood: $line"
    }
    set inst [string map {\\ {}} $inst]
    if {![dict exists $loads $inst]} {
      continue
    }
    dict set seen $inst 1
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $inst $x $y]
    }
  }
  close $stream
  if {[dict size $seen] != [dict size $loads]} {
    fail "$file holds [dict size $seen] of the [dict size $loads] cells and macros"
  }
  return [list $worst_drop {*}$worst]
}

# Current from each source. A source holds one M7 node, or every node inside
# its square. Sources are ideal and every load draws current, so all current
# at a source node flows away from it: its current is the sum over the
# segments that meet there.
proc source_currents {file points} {
  set stream [open $file]
  if {[gets $stream] ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
    fail "$file: the header is not understood"
  }
  set number 1
  array set node_current {}
  while {[gets $stream line] >= 0} {
    incr number
    set fields [split $line ,]
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    if {[llength $fields] != 7 || ![finite $current] || ![finite $x0] \
        || ![finite $y0] || ![finite $x1] || ![finite $y1]} {
      fail "$file line $number is not understood: $line"
    }
    set current [expr {abs($current)}]
    foreach layer [list $layer0 $layer1] x [list $x0 $x1] y [list $y0 $y1] {
      if {$layer eq "M7"} {
        set key "$x $y"
        if {[info exists node_current($key)]} {
          set node_current($key) [expr {$node_current($key) + $current}]
        } else {
          set node_current($key) $current
        }
      }
    }
  }
  close $stream
  set nodes [array names node_current]
  if {![llength $nodes]} {
    fail "$file has no M7 segment"
  }
  set used [dict create]
  set currents [dict create]
  foreach point $points {
    lassign $point name x y side
    set half [expr {$side / 2.0 + 1e-4}]
    set held {}
    set nearest {}
    set nearest_distance Inf
    foreach node $nodes {
      lassign $node node_x node_y
      if {abs($node_x - $x) <= $half && abs($node_y - $y) <= $half} {
        lappend held $node
      }
      set distance [expr {hypot($node_x - $x, $node_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $node
      }
    }
    if {![llength $held]} {
      set held [list $nearest]
    }
    if {![dict exists $currents $name]} {
      dict set currents $name 0.0
    }
    foreach node $held {
      if {[dict exists $used $node]} {
        continue
      }
      dict set used $node 1
      dict set currents $name [expr {[dict get $currents $name] + $node_current($node)}]
    }
  }
  return $currents
}

# Cases
set rows {}
set site_rows {}
foreach case $cases {
  foreach net_name {VDD VSS} {
    switch $case {
      sites { set points [site_points $net_name] }
      pins { set points [pin_points $net_name] }
      ends {
        set other_net [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
        set points [end_points $net_name [concat $signal_shapes [dict get $m7_shapes $other_net]]]
      }
    }
    if {![llength $points]} {
      fail "case $case gives $net_name no source"
    }
    set source_file $out_dir/$case.$net_name.vsrc
    set stream [open $source_file w]
    set source_voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    foreach point $points {
      lassign $point name x y side
      puts $stream [format "%.4f, %.4f, %.4f, %.2f" $x $y $side $source_voltage]
    }
    close $stream

    set voltage_file $out_dir/$case.$net_name.voltage.csv
    set current_file $out_dir/$case.$net_name.current.csv
    file delete $voltage_file $current_file
    puts "ir_feed: $case $net_name, [llength $points] sources"
    analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file \
      -enable_em -em_outfile $current_file
    lappend rows [list $case $net_name [llength $points] {*}[worst_pin $voltage_file $net_name]]

    if {![file readable $current_file]} {
      fail "the analysis wrote no current file $current_file"
    }
    set currents [source_currents $current_file $points]
    set sum 0.0
    foreach {name current} $currents {
      set sum [expr {$sum + $current}]
      if {$case eq "sites"} {
        lappend site_rows [list $name $net_name $current]
      }
    }
    set load [expr {1e-3 * $total_mw / $supply}]
    if {abs($sum - $load) > 0.01 * $load} {
      fail [format "case %s: the sources of %s give %.2f mA in all, but the loads draw %.2f mA" \
        $case $net_name [expr {1e3 * $sum}] [expr {1e3 * $load}]]
    }
  }
}

# Tables
set site_rows [lsort -real -decreasing -index 2 $site_rows]
set stream [open $out_dir/ir_feed.txt w]
foreach channel [list stdout $stream] {
  puts $channel "layout $def_file"
  if {"sites" in $cases} {
    puts $channel "landing plan $plan_file, [llength $sites] sites, straps of the $site_straps"
  }
  puts $channel [format "%-6s %-4s %7s %8s %7s  %-44s %s" case net sources "drop mV" "% 0.70" "worst pin" "at x, y um"]
  foreach row $rows {
    lassign $row case net_name count drop inst x y
    puts $channel [format "%-6s %-4s %7d %8.2f %7.2f  %-44s %.1f, %.1f" $case $net_name $count \
      [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] $inst $x $y]
  }
  puts $channel [format "power %.2f mW at TT from %s, with the specification's macro power" $total_mw $power_file]
  dict for {part mw} $parts {
    puts $channel [format "  %-20s %8.2f mW" $part $mw]
  }
  foreach net_name {VDD VSS} {
    set net_rows [lsearch -all -inline -index 1 $site_rows $net_name]
    if {[llength $net_rows]} {
      lassign [lindex $net_rows 0] name - current
      puts $channel [format "sites of %s: %d, drawing %.2f mA at most at %s (each in sites.txt)" \
        $net_name [llength $net_rows] [expr {1e3 * $current}] $name]
    }
  }
}
close $stream

if {[llength $site_rows]} {
  set stream [open $out_dir/sites.txt w]
  puts $stream [format "%-10s %-4s %10s" site net "current mA"]
  foreach row $site_rows {
    lassign $row name net_name current
    puts $stream [format "%-10s %-4s %10.3f" $name $net_name [expr {1e3 * $current}]]
  }
  close $stream
}
