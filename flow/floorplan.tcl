# Outline of rp_tile, fixed at RTL freeze

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The frozen RTL's synthesized cells and the 28 macros at 63%, on a 1.5 to 1 die
# with a margin of 16 rows. The margin puts the core's corner on both the row and
# the 48 nm M4 track grid, so a macro flush with the core's bottom has its pins on
# tracks. The margin above and below the bank rows carries the wires that turn out
# of the group channels' ends (bank controls above, read data below); with 8 rows
# (2.16 um) those ends overflowed in global routing.
set rows 752
set sites 5720
set margin_rows 16

set margin_y [expr {$margin_rows * $row_height}]
set margin_x [expr {ceil($margin_y / $site_width - 1e-9) * $site_width}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {1.5 * $die_height}]
if {$die_width < $core_width + 2 * $margin_x - 1e-6} {
  error "outline: $sites sites and the margins don't fit a die 1.5 times as wide as it is high"
}

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

# Cell and macro area of this netlist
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
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Outline log
set lines [list \
  [format "cell_area_um2        %.1f" $cell_area] \
  [format "macro_area_um2       %.1f" $macro_area] \
  [format "macro_count          %d" $macro_count] \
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
