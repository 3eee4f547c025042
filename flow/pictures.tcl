# Layout picture, placement density map and, once routed, the wiring of a DEF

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

# The drawing commands need the GUI, which runs this and closes again.
proc draw_pictures {stem} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set pixels [expr {[info exists ::env(LAYOUT_PICTURE_PIXELS)] ? $::env(LAYOUT_PICTURE_PIXELS) : 700}]
  set resolution [expr {$height / double($pixels)}]

  # Cells by their M1 shapes, and macros; the supply nets would hide the cells.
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
  save_image -resolution $resolution ${stem}_layout.png

  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  save_image -resolution $resolution ${stem}_density.png
  gui::dump_heatmap Placement ${stem}_density.csv

  # Signal wires of a routed design, supply nets left out
  if {$::routed} {
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -resolution $resolution ${stem}_routed.png
  }

  # Supply straps on M7 with the landing footprints, and the macros
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  save_image -resolution $resolution ${stem}_supply.png
}

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

gui::show "draw_pictures $stem" false
