# Outline of rp_tile from the synthesized netlist's area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set target_utilization 0.63
set aspect_ratio 1.5

# A margin of 16 rows puts the core's corner on both the row and the 48 nm M4 track
# grid, so a macro flush with the core's bottom has its pins on tracks. An even row
# count keeps the die at exactly 1.5 to 1 in whole nanometres. The margin above and
# below the bank rows carries the wires that turn out of the group channels' ends
# (bank controls above, read data below); with 8 rows (2.16 um) those ends
# overflowed in global routing.
set margin_rows 16
set row_step 2

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core from the area, die exactly 1.5 by 1: from somewhat below the estimate, the
# fewest rows whose core holds the target
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set margin_y [expr {$margin_rows * $row_height}]
set margin_x [expr {ceil($margin_y / $site_width - 1e-9) * $site_width}]
set rows [expr {$row_step * int(0.9 * sqrt($core_target / $aspect_ratio) / $row_height / $row_step)}]
while 1 {
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set die_width [expr {$aspect_ratio * $die_height}]
  set sites [expr {int(floor(($die_width - 2 * $margin_x) / $site_width + 1e-9))}]
  set core_width [expr {$sites * $site_width}]
  if {$core_width * $core_height >= $core_target} break
  incr rows $row_step
}

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

# Outline log
set lines [list \
  [format "cell_area_um2        %.1f" $cell_area] \
  [format "macro_area_um2       %.1f" $macro_area] \
  [format "macro_count          %d" $macro_count] \
  [format "target_utilization   %.3f" $target_utilization] \
  [format "core_rows            %d" $rows] \
  [format "core_sites           %d" $sites] \
  [format "core_um              %.3f x %.3f" $core_width $core_height] \
  [format "die_um               %.3f x %.3f" $die_width $die_height] \
  [format "die_aspect           %.4f" [expr {$die_width / $die_height}]] \
  [format "utilization          %.4f" $utilization] \
  "die_area             $::env(DIE_AREA)" \
  "core_area            $::env(CORE_AREA)"]
set log [open $::env(REPORTS_DIR)/2_floorplan_outline.log w]
foreach line $lines {
  puts $log $line
  puts "outline: $line"
}
close $log
