# Static IR drop of rp_tile for ways the chip can feed its M7 supply straps
#
#   IR_DEF=rp_tile_final.def IR_POWER=power/instances.tsv IR_OUT=out_dir \
#   openroad -exit -no_init -threads 3 scripts/ir_feed.tcl
#
# IR_CASES may name other cases: pins, bumps<pitch in um>, ends, ends_open

foreach name {IR_DEF IR_POWER IR_OUT} {
  if {![info exists ::env($name)]} {
    error "ir_feed: $name is not set"
  }
}
foreach name {IR_DEF IR_POWER} {
  if {![file readable $::env($name)]} {
    error "ir_feed: $name $::env($name) is not readable"
  }
}
set out_dir [file normalize $::env(IR_OUT)]
file mkdir $out_dir

set cases {pins bumps50 bumps100 ends ends_open}
if {[info exists ::env(IR_CASES)]} {
  set cases $::env(IR_CASES)
}
foreach case $cases {
  if {$case ni {pins ends ends_open} && ![regexp {^bumps[1-9][0-9]*$} $case]} {
    error "ir_feed: unknown case $case"
  }
}

# Libraries and layout
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $root/build/platform/asap7_m7
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/*.lef]] {
  if {![string match *tech* $lef]} {
    read_lef $lef
  }
}
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $kit_lib/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(IR_DEF)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Instance power
# The analysis adds each cell's own Liberty power to the power given here, so
# activity is set to zero and the leakage that remains is taken off the given
# power. The sum of currents then equals the file's power.
set_power_activity -global -density 0.0 -duty 0.5
set_power_activity -input -density 0.0 -duty 0.5
array set scene_keys {}
set scene [sta::parse_scene scene_keys]

# The specification's macro powers are not in the power file.
set macro_extra {fakeram_256x128 0.0015 fakeregfile_64x64 0.0005 fakeregfile_128x64 0.0005}

set stream [open $::env(IR_POWER)]
set header [gets $stream]
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
  error "ir_feed: $::env(IR_POWER) has no instance and total_w columns"
}
set given 0.0
set extra 0.0
set missing {}
set set_count 0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {![string is double -strict $total]} {
    error "ir_feed: unparsed power line: $line"
  }
  set escaped [string map {\[ \\\[ \] \\\]} $name]
  set inst [$block findInst $escaped]
  if {$inst eq "NULL"} {
    if {$total > 0.0} {
      lappend missing $name
    }
    continue
  }
  if {[dict exists $macro_extra $cell]} {
    set total [expr {$total + [dict get $macro_extra $cell]}]
    set extra [expr {$extra + [dict get $macro_extra $cell]}]
  }
  set own [lindex [sta::instance_power [sta::find_instance $escaped] $scene] 3]
  if {$total != 0.0 || $own != 0.0} {
    set_pdnsim_inst_power -inst $escaped -power [expr {$total - $own}]
    incr set_count
  }
  set given [expr {$given + $total}]
}
close $stream
if {[llength $missing]} {
  error "ir_feed: [llength $missing] powered instances of $::env(IR_POWER) are not in the layout, first [lindex $missing 0]"
}
puts [format "ir_feed: %.2f mW on %d instances, of it %.1f mW the specification's macro powers" \
  [expr {1e3 * $given}] $set_count [expr {1e3 * $extra}]]

# Strap pins
set pins {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7"} {
          error "ir_feed: $net_name has a pin on [[$box getTechLayer] getName]"
        }
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    error "ir_feed: $net_name has no M7 pin to feed"
  }
  dict set pins $net_name [lsort -integer -index 0 $straps]
  puts "ir_feed: $net_name has [llength $straps] M7 pin straps"
}

# Strap ends the chip's M7 cannot reach, by net, end and left edge in um
set blocked_ends {VDD {north 201.536} VSS {south 232.848 south 243.648}}

# Source points: x and y of each feed in um. Bumps start half a pitch from the
# south end, so that a strap's ends lie half a pitch from the nearest bump, as
# with a bump grid that is not aligned to the tile.
proc feed_points {case straps net_name} {
  global dbu blocked_ends
  set points {}
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set south [expr {double($y0) / $dbu}]
    set north [expr {double($y1) / $dbu}]
    switch -glob -- $case {
      bumps* {
        set pitch [string range $case 5 end]
        for {set y [expr {$south + $pitch / 2.0}]} {$y <= $north} {set y [expr {$y + $pitch}]} {
          lappend points $x $y
        }
      }
      ends - ends_open {
        foreach {end y} [list south $south north $north] {
          set left [format %.3f [expr {double($x0) / $dbu}]]
          set open 1
          foreach {blocked_end blocked_x} [dict get $blocked_ends $net_name] {
            if {$case eq "ends_open" && $end eq $blocked_end && $left == $blocked_x} {
              set open 0
            }
          }
          if {$open} {
            lappend points $x $y
          }
        }
      }
    }
  }
  return $points
}

# Worst cell pin from the analysis' voltage file
proc worst_pin {file net_name} {
  set stream [open $file]
  gets $stream
  set worst_drop -1.0
  set worst {}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst term layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $::supply - $voltage : $voltage}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $inst $x $y]
    }
  }
  close $stream
  if {$worst_drop < 0.0} {
    error "ir_feed: no cell pin voltage in $file"
  }
  return [list $worst_drop {*}$worst]
}

# Cases
set rows {}
foreach case $cases {
  foreach net_name {VDD VSS} {
    set voltage_file $out_dir/$case.$net_name.voltage.csv
    file delete $voltage_file
    set source_args {}
    if {$case ne "pins"} {
      set source_file $out_dir/$case.$net_name.vsrc
      set stream [open $source_file w]
      set source_voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
      set count 0
      foreach {x y} [feed_points $case [dict get $pins $net_name] $net_name] {
        puts $stream [format "%.3f, %.3f, 0.544, %.2f" $x $y $source_voltage]
        incr count
      }
      close $stream
      if {!$count} {
        error "ir_feed: case $case gives $net_name no source"
      }
      puts "ir_feed: $case $net_name fed at $count points"
      set source_args [list -vsrc $source_file]
    }
    analyze_power_grid -net $net_name {*}$source_args -voltage_file $voltage_file
    if {![file exists $voltage_file]} {
      error "ir_feed: no voltage file from case $case on $net_name"
    }
    lappend rows [list $case $net_name {*}[worst_pin $voltage_file $net_name]]
  }
}

# Table
set table [open $out_dir/ir_feed.txt w]
set title [format "%-10s %-4s %9s %7s  %-44s %s" case net "drop mV" "% 0.70" "worst cell" "at x, y um"]
foreach channel [list stdout $table] {
  puts $channel $title
  foreach row $rows {
    lassign $row case net_name drop inst x y
    puts $channel [format "%-10s %-4s %9.2f %7.2f  %-44s %s, %s" $case $net_name \
      [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] $inst $x $y]
  }
}
close $table
