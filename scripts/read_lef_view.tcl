# The abstract as OpenROAD reads it with the seven-layer technology LEF
#
#   VIEWS_TECH_LEF=tech.lef VIEWS_LEF=rp_tile.lef VIEWS_REPORT=out.txt openroad -exit -no_init scripts/read_lef_view.tcl
#
# The report has "units N" (database units a micron), "size W H", a line
# "pin NAME DIRECTION USE LAYER X0 Y0 X1 Y1" for each pin shape and
# "obs LAYER X0 Y0 X1 Y1" for each obstruction, in um.

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)

set db [ord::get_db]
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set master "NULL"
foreach lib [$db getLibs] {
  set found [$lib findMaster rp_tile]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq "NULL"} {
  puts "FAIL read_lef_view: no macro rp_tile in $::env(VIEWS_LEF)"
  exit 1
}

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / $::dbu}] }
}

set report [open $::env(VIEWS_REPORT).new w]
puts $report "units [expr {int($dbu)}]"
puts $report [format "size %.3f %.3f" [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      puts $report [join [concat pin [$term getName] [$term getIoType] [$term getSigType] \
        [[$box getTechLayer] getName] [microns $box]]]
    }
  }
}
foreach box [$master getObstructions] {
  puts $report [join [concat obs [[$box getTechLayer] getName] [microns $box]]]
}
close $report
file rename -force $::env(VIEWS_REPORT).new $::env(VIEWS_REPORT)
