# Power of each instance of a placed rp_tile layout at TT, for the IR estimate
#
#   make layout-ir runs it, then scripts/ir_feed.tcl on its instances.tsv

proc fail {message} {
  puts stderr "ir_power: $message"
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
foreach name {IR_DEF IR_OUT FLOW_HOME} {
  if {[setting $name ""] eq ""} {
    fail "$name is not set"
  }
}
set def_file [readable_file IR_DEF $::env(IR_DEF)]
set out_dir [file normalize $::env(IR_OUT)]
file mkdir $out_dir

# With IR_CALIBRATE naming sign-off's power file of this same layout, the
# factors are made from it and the calibration file is written first.
set calibration_file [file normalize [setting IR_CALIBRATION $root/scripts/ir_power_calibration.txt]]
set reference_file [setting IR_CALIBRATE ""]
if {$reference_file ne ""} {
  set reference_file [readable_file IR_CALIBRATE $reference_file]
} else {
  readable_file IR_CALIBRATION $calibration_file
}

# Libraries and layout
set platform $root/build/platform/asap7_m7
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_lef [readable_file "technology LEF" $platform/lef/asap7_tech_1x_201209.lef]
foreach lef [lsort [glob -nocomplain $platform/lef/*.lef]] {
  if {![string match *tech* $lef]} {
    read_lef $lef
  }
}
foreach vt {RVT LVT SLVT} {
  set libs [lsort [glob -nocomplain $kit_lib/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]]
  if {[llength $libs] != 5} {
    fail "expected 5 TT Liberty files of $vt in $kit_lib, found [llength $libs]"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}
foreach macro $macro_masters {
  read_liberty [readable_file "Liberty of $macro" $platform/lib/NLDM/$macro.lib]
}
read_def $def_file
if {[ord::get_db_block] eq "NULL"} {
  fail "$def_file holds no design"
}

# Timing and activity
# Every layout gets propagated clocks and placement parasitics, routed or not,
# so that an attempt at global route and the calibration layout are treated
# alike.
set ::clock_tree_built 1
read_sdc [readable_file "constraints" $root/constraints/rp_tile_func.sdc]
source [readable_file "RC settings" $platform/setRC.tcl]
estimate_parasitics -placement

# Every pin off the clock network toggles 0.1 times a core cycle. The workload
# differs from that unit by unit, which the calibration factors take up.
set activity 0.1
set_power_activity -global -activity $activity -duty 0.5
set scene [sta::cmd_scene]

# Masters with signal pins
set signal_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set signal_masters [$master getName] [$master isBlock]
        break
      }
    }
  }
}

# Clock network: instances whose every output drives a clock net
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets $net 1
}
set clock_instances [dict create]
foreach net [dict keys $clock_nets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set all_clock 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && ![dict exists $clock_nets [$output getNet]]} {
        set all_clock 0
      }
    }
    if {$all_clock} {
      dict set clock_instances [string map {\\ {}} [$inst getName]] 1
    }
  }
}

set register_instances [dict create]
foreach inst [all_registers -cells] {
  dict set register_instances [string map {\\ {}} [get_full_name $inst]] 1
}

# Model power by group
set groups [concat $macro_masters {clock register logic}]
set model_mw [dict create]
foreach group $groups {
  dict set model_mw $group 0.0
}
set instances {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set master [get_property $inst ref_name]
  if {![dict exists $signal_masters $master]} {
    continue
  }
  if {[$inst liberty_cell] eq "NULL"} {
    fail "instance $name: master $master has no Liberty, so no power"
  }
  if {[dict get $signal_masters $master]} {
    if {$master ni $macro_masters} {
      fail "instance $name: macro $master is not one of $macro_masters"
    }
    set group $master
  } elseif {[dict exists $clock_instances $name]} {
    set group clock
  } elseif {[dict exists $register_instances $name]} {
    set group register
  } else {
    set group logic
  }
  set power [sta::instance_power $inst $scene]
  set total [lindex $power 3]
  if {![finite $total] || $total <= 0.0} {
    fail "instance $name: master $master gets no power from the timer"
  }
  lappend instances [list $name $master $group $power]
  dict set model_mw $group [expr {[dict get $model_mw $group] + 1e3 * $total}]
}
if {![llength $instances]} {
  fail "$def_file has no cell with signal pins"
}

# Calibration against sign-off's power of each instance
if {$reference_file ne ""} {
  set stream [open $reference_file]
  if {[gets $stream] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$reference_file: the header is not understood"
  }
  set reference [dict create]
  set number 1
  while {[gets $stream line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![finite [lindex $fields 5]]} {
      fail "$reference_file line $number is not understood: $line"
    }
    dict set reference [lindex $fields 0] [lindex $fields 5]
  }
  close $stream

  set signoff_mw [dict create]
  foreach group $groups {
    dict set signoff_mw $group 0.0
  }
  set layout_names [dict create]
  foreach entry $instances {
    lassign $entry name master group
    if {![dict exists $reference $name]} {
      fail "$reference_file has no power for $name: it belongs to another layout"
    }
    dict set layout_names $name 1
    dict set signoff_mw $group [expr {[dict get $signoff_mw $group] + 1e3 * [dict get $reference $name]}]
  }
  dict for {name watts} $reference {
    if {$watts > 0.0 && ![dict exists $layout_names $name]} {
      fail "$reference_file powers $name, which the layout lacks: it belongs to another layout"
    }
  }

  set def_hash [lindex [exec sha256sum $def_file] 0]
  set stream [open $calibration_file w]
  puts $stream "# Written by scripts/ir_power.tcl with IR_CALIBRATE: one factor a group, sign-off's power over the model's."
  puts $stream "# Layout [file tail $def_file] (SHA-256 $def_hash), sign-off's power [file tail $reference_file]."
  puts $stream [format "activity %g" $activity]
  foreach group $groups {
    set model [dict get $model_mw $group]
    set signoff [dict get $signoff_mw $group]
    if {$model <= 0.0 || $signoff <= 0.0} {
      fail "group $group has no power in the model ($model mW) or in sign-off's file ($signoff mW)"
    }
    puts $stream [format "factor %-18s %.6f model_mw %.4f signoff_mw %.4f" $group [expr {$signoff / $model}] $model $signoff]
  }
  close $stream
  puts "ir_power: wrote $calibration_file"
}

# Factors
set stream [open $calibration_file]
set factors [dict create]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^activity (\S+)$} $line -> value] && [finite $value]} {
    set calibrated_activity $value
  } elseif {[regexp {^factor (\S+) +(\S+) model_mw (\S+) signoff_mw (\S+)$} $line -> group factor model signoff] \
      && [finite $factor] && $factor > 0.0} {
    dict set factors $group $factor
  } else {
    fail "$calibration_file line $number is not understood: $line"
  }
}
close $stream
if {![info exists calibrated_activity] || $calibrated_activity != $activity} {
  fail "$calibration_file holds no factors for an activity of $activity: calibrate again"
}
foreach group $groups {
  if {![dict exists $factors $group]} {
    fail "$calibration_file has no factor for $group"
  }
}

# Power of each instance, in the columns of sign-off's file
set power_mw [dict create]
foreach group $groups {
  dict set power_mw $group 0.0
}
set stream [open $out_dir/instances.tsv w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach entry $instances {
  lassign $entry name master group power
  set factor [dict get $factors $group]
  set scaled {}
  foreach watts $power {
    lappend scaled [expr {$factor * $watts}]
  }
  puts $stream [join [list $name $master {*}$scaled] \t]
  dict set power_mw $group [expr {[dict get $power_mw $group] + 1e3 * [lindex $scaled 3]}]
}
close $stream

set stream [open $out_dir/power.txt w]
foreach channel [list stdout $stream] {
  puts $channel "ir_power: [file tail $def_file] at TT, [llength $instances] instances with signal pins"
  puts $channel [format "  %-18s %10s %9s %10s" group "model mW" factor "power mW"]
  set total 0.0
  foreach group $groups {
    set total [expr {$total + [dict get $power_mw $group]}]
    puts $channel [format "  %-18s %10.2f %9.4f %10.2f" $group [dict get $model_mw $group] \
      [dict get $factors $group] [dict get $power_mw $group]]
  }
  puts $channel [format "  %-18s %10s %9s %10.2f" "total from Liberty" "" "" $total]
}
close $stream
puts "ir_power: wrote $out_dir/instances.tsv"
