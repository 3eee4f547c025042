# Pictures of an ECO: the routed tile with the ECO's cells highlighted, and a
# close view of the area that holds them. ECO_CELLS names a file with one new
# cell a line, and ECO_AREA_CELLS the name patterns of the patch's cells (release
# 1.2's by default), which set the close view.

set platform $::env(LAYOUT_PLATFORM)
set stem $::env(LAYOUT_PICTURES)
file mkdir [file dirname $stem]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  if {![string match *SRAM* $lef]} { read_lef $lef }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set channel [open $::env(ECO_CELLS)]
set names [split [string trim [read $channel]] \n]
close $channel
set cells {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_picture: no cell $name in $::env(LAYOUT_DEF)"
  }
  lappend cells $inst
}
if {![llength $cells]} {
  error "eco_picture: no cell listed in $::env(ECO_CELLS)"
}

# Area of the patch's cells, repair buffers aside, with a margin
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set patterns {eco_1_2_* *batch_stall*}
if {[info exists ::env(ECO_AREA_CELLS)]} {
  set patterns $::env(ECO_AREA_CELLS)
}
foreach inst $cells {
  set match 0
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} { set match 1 }
  }
  if {!$match} continue
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {10 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
  [expr {$y1 + $margin}]] {expr {double($value) / $dbu}}]

proc draw_pictures {stem cells area} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {$height / 400.0}]

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Nets/*" visible false

  # Names are matched as glob patterns, so each character that means
  # something there matches as any one character
  foreach inst $cells {
    select -type Inst -name [string map {\\ ? [ ? ] ? * ?} [$inst getName]] -highlight 0
  }
  save_image -resolution $resolution ${stem}_tile.png
  save_image -area $area -width 800 ${stem}_area.png
}

gui::show [list draw_pictures $stem $cells $area] false
