# Grid track share over the standard-cell rows, in windows one landing pitch wide

source $::env(LANDING_PLAN)

namespace eval track_share {}

# Union of intervals {lo hi}
proc track_share::merge {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval lo hi
    if {[llength $merged] && $lo <= [lindex $merged end 1]} {
      if {$hi > [lindex $merged end 1]} {
        lset merged end 1 $hi
      }
    } else {
      lappend merged $interval
    }
  }
  return $merged
}

# Common part of two unions
proc track_share::overlap {first second} {
  set common {}
  set i 0
  set j 0
  while {$i < [llength $first] && $j < [llength $second]} {
    lassign [lindex $first $i] first_lo first_hi
    lassign [lindex $second $j] second_lo second_hi
    set lo [expr {max($first_lo, $second_lo)}]
    set hi [expr {min($first_hi, $second_hi)}]
    if {$lo < $hi} {
      lappend common [list $lo $hi]
    }
    if {$first_hi < $second_hi} {
      incr i
    } else {
      incr j
    }
  }
  return $common
}

# Cell edges and windows along one side of the core. Windows step by the
# pitch divided into whole steps of at most 1 um, and one more window is set
# flush with the far edge, so every point of the core lies in some window.
proc track_share::edges {lo hi pitch dbu} {
  if {$hi - $lo <= $pitch} {
    return [list [list $lo $hi] [list [list $lo $hi]]]
  }
  set steps [expr {int(ceil(double($pitch) / $dbu - 1e-9))}]
  set bounds [list [expr {$hi - $pitch}] $hi]
  for {set k 0} {1} {incr k} {
    set edge [expr {$lo + round(double($k) * $pitch / $steps)}]
    if {$edge >= $hi} break
    lappend bounds $edge
  }
  set bounds [lsort -integer -unique $bounds]
  set windows {}
  foreach edge $bounds {
    if {$edge + $pitch <= $hi} {
      lappend windows [list $edge [expr {$edge + $pitch}]]
    }
  }
  return [list $bounds $windows]
}

# Add weight times the length of lo to hi to the cells of one cross bin. Whole
# cells go into the difference list full, which finish_cells adds up.
proc track_share::spread {cells_name full_name base bounds lo hi weight} {
  upvar 1 $cells_name cells $full_name full
  set lo [expr {max($lo, [lindex $bounds 0])}]
  set hi [expr {min($hi, [lindex $bounds end])}]
  if {$lo >= $hi} return
  set first [lsearch -bisect -integer $bounds $lo]
  set last [lsearch -bisect -integer $bounds [expr {$hi - 1}]]
  if {$first == $last} {
    set index [expr {$base + $first}]
    lset cells $index [expr {[lindex $cells $index] + ($hi - $lo) * $weight}]
    return
  }
  set index [expr {$base + $first}]
  lset cells $index [expr {[lindex $cells $index] + ([lindex $bounds $first+1] - $lo) * $weight}]
  set index [expr {$base + $last}]
  lset cells $index [expr {[lindex $cells $index] + ($hi - [lindex $bounds $last]) * $weight}]
  if {$last > $first + 1} {
    set index [expr {$base + $first + 1}]
    lset full $index [expr {[lindex $full $index] + $weight}]
    set index [expr {$base + $last}]
    lset full $index [expr {[lindex $full $index] - $weight}]
  }
}

proc track_share::finish_cells {cells_name full bounds cross_count} {
  upvar 1 $cells_name cells
  set along_count [expr {[llength $bounds] - 1}]
  for {set j 0} {$j < $cross_count} {incr j} {
    set running 0
    set base [expr {$j * $along_count}]
    for {set k 0} {$k < $along_count} {incr k} {
      set index [expr {$base + $k}]
      incr running [lindex $full $index]
      if {$running} {
        set width [expr {[lindex $bounds $k+1] - [lindex $bounds $k]}]
        lset cells $index [expr {[lindex $cells $index] + $running * $width}]
      }
    }
  }
}

# Sums over rectangles of cells, one entry more on each side
proc track_share::prefix {cells cross_count along_count} {
  set stride [expr {$along_count + 1}]
  set sums [lrepeat [expr {($cross_count + 1) * $stride}] 0]
  for {set j 0} {$j < $cross_count} {incr j} {
    set column 0
    for {set k 0} {$k < $along_count} {incr k} {
      incr column [lindex $cells [expr {$j * $along_count + $k}]]
      set index [expr {($j + 1) * $stride + $k + 1}]
      lset sums $index [expr {[lindex $sums [expr {$index - $stride}]] + $column}]
    }
  }
  return $sums
}

# Track share of one layer. Boxes are {x0 y0 x1 y1} in database units.
proc track_share::count {layer tracks rows shapes x_edges y_edges} {
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    lassign $x_edges cross_bounds cross_windows
    lassign $y_edges along_bounds along_windows
  } else {
    lassign $y_edges cross_bounds cross_windows
    lassign $x_edges along_bounds along_windows
    set rows [lmap box $rows {lassign $box x0 y0 x1 y1; list $y0 $x0 $y1 $x1}]
    set shapes [lmap box $shapes {lassign $box x0 y0 x1 y1; list $y0 $x0 $y1 $x1}]
  }
  set cross_count [expr {[llength $cross_bounds] - 1}]
  set along_count [expr {[llength $along_bounds] - 1}]

  # Union of the rows over each stretch between row ends
  set breaks {}
  foreach box $rows {
    lappend breaks [lindex $box 0] [lindex $box 2]
  }
  set breaks [lsort -integer -unique $breaks]
  set pieces [lrepeat [expr {[llength $breaks] - 1}] {}]
  foreach box $rows {
    lassign $box cross_lo along_lo cross_hi along_hi
    set last [lsearch -sorted -integer $breaks $cross_hi]
    for {set i [lsearch -sorted -integer $breaks $cross_lo]} {$i < $last} {incr i} {
      lset pieces $i end+1 [list $along_lo $along_hi]
    }
  }
  set pieces [lmap piece $pieces {merge $piece}]

  # Track length over rows
  set row_cells [lrepeat [expr {$cross_count * $along_count}] 0]
  set row_full $row_cells
  for {set i 0} {$i < [llength $pieces]} {incr i} {
    set piece [lindex $pieces $i]
    if {![llength $piece]} continue
    set lo [expr {max([lindex $breaks $i], [lindex $cross_bounds 0])}]
    set hi [expr {min([lindex $breaks $i+1], [lindex $cross_bounds end])}]
    if {$lo >= $hi} continue
    set last [lsearch -bisect -integer $cross_bounds [expr {$hi - 1}]]
    for {set j [lsearch -bisect -integer $cross_bounds $lo]} {$j <= $last} {incr j} {
      set bin_lo [expr {max($lo, [lindex $cross_bounds $j])}]
      set bin_hi [expr {min($hi, [lindex $cross_bounds $j+1])}]
      set count [expr {[lsearch -bisect -integer $tracks [expr {$bin_hi - 1}]] - \
        [lsearch -bisect -integer $tracks [expr {$bin_lo - 1}]]}]
      if {!$count} continue
      foreach stretch $piece {
        spread row_cells row_full [expr {$j * $along_count}] $along_bounds {*}$stretch $count
      }
    }
  }
  finish_cells row_cells $row_full $along_bounds $cross_count

  # Blocked stretches of each track
  # A wire of the least width centred on a track must keep the spacing that
  # the table gives for the wider of the two. Beside a 0.544 um M7 strap that
  # is 0.072 um, so a track is blocked when its centre lies within 0.272 +
  # 0.072 + 0.016 = 0.360 um of the strap's centre. The band is 11.25 tracks
  # wide, so the strap blocks 11 tracks, or 12 when its centre falls halfway
  # between two. The old strap table took the layer's least spacing of 0.032
  # um and counted 10.
  set least_width [$layer getWidth]
  set spacings [dict create]
  array set blocked {}
  foreach box $shapes {
    lassign $box cross_lo along_lo cross_hi along_hi
    set width [expr {min($cross_hi - $cross_lo, $along_hi - $along_lo)}]
    set run [expr {$along_hi - $along_lo}]
    set key [list [expr {max($width, $least_width)}] $run]
    if {![dict exists $spacings $key]} {
      dict set spacings $key [$layer getSpacing {*}$key]
    }
    set spacing [dict get $spacings $key]
    set band_lo [expr {int(floor($cross_lo - $spacing - $least_width / 2.0))}]
    set band_hi [expr {int(ceil($cross_hi + $spacing + $least_width / 2.0)) - 1}]
    set last [lsearch -bisect -integer $tracks $band_hi]
    set stretch [list [expr {$along_lo - $spacing}] [expr {$along_hi + $spacing}]]
    for {set t [expr {[lsearch -bisect -integer $tracks $band_lo] + 1}]} {$t <= $last} {incr t} {
      lappend blocked($t) $stretch
    }
  }

  # Blocked length over rows
  set blocked_cells [lrepeat [expr {$cross_count * $along_count}] 0]
  set blocked_full $blocked_cells
  foreach t [array names blocked] {
    set position [lindex $tracks $t]
    set i [lsearch -bisect -integer $breaks $position]
    set j [lsearch -bisect -integer $cross_bounds $position]
    if {$i < 0 || $i >= [llength $pieces] || $j < 0 || $j >= $cross_count} continue
    foreach stretch [overlap [merge $blocked($t)] [lindex $pieces $i]] {
      spread blocked_cells blocked_full [expr {$j * $along_count}] $along_bounds {*}$stretch 1
    }
  }
  finish_cells blocked_cells $blocked_full $along_bounds $cross_count

  # Windows
  # A window less than half over rows is left out, because a sliver of row
  # beside a macro would read nearly 100% under a single strap.
  set row_sums [prefix $row_cells $cross_count $along_count]
  set blocked_sums [prefix $blocked_cells $cross_count $along_count]
  set stride [expr {$along_count + 1}]
  set row_total [lindex $row_sums end]
  set blocked_total [lindex $blocked_sums end]
  set worst -1.0
  set worst_corner {}
  set counted 0
  set left_out 0
  foreach cross_window $cross_windows {
    lassign $cross_window cross_lo cross_hi
    set j0 [lsearch -sorted -integer $cross_bounds $cross_lo]
    set j1 [lsearch -sorted -integer $cross_bounds $cross_hi]
    set window_tracks [expr {[lsearch -bisect -integer $tracks [expr {$cross_hi - 1}]] - \
      [lsearch -bisect -integer $tracks [expr {$cross_lo - 1}]]}]
    foreach along_window $along_windows {
      lassign $along_window along_lo along_hi
      set k0 [lsearch -sorted -integer $along_bounds $along_lo]
      set k1 [lsearch -sorted -integer $along_bounds $along_hi]
      set corners [list [expr {$j1 * $stride + $k1}] [expr {$j0 * $stride + $k1}] \
        [expr {$j1 * $stride + $k0}] [expr {$j0 * $stride + $k0}]]
      set over_rows [expr {[lindex $row_sums [lindex $corners 0]] - [lindex $row_sums [lindex $corners 1]] \
        - [lindex $row_sums [lindex $corners 2]] + [lindex $row_sums [lindex $corners 3]]}]
      if {2 * $over_rows < $window_tracks * ($along_hi - $along_lo) || !$over_rows} {
        incr left_out
        continue
      }
      set taken [expr {[lindex $blocked_sums [lindex $corners 0]] - [lindex $blocked_sums [lindex $corners 1]] \
        - [lindex $blocked_sums [lindex $corners 2]] + [lindex $blocked_sums [lindex $corners 3]]}]
      incr counted
      set share [expr {double($taken) / $over_rows}]
      if {$share > $worst} {
        set worst $share
        set worst_corner [expr {$vertical ? [list $cross_lo $along_lo] : [list $along_lo $cross_lo]}]
      }
    }
  }
  set average [expr {$row_total ? double($blocked_total) / $row_total : 0.0}]
  return [dict create worst $worst corner $worst_corner average $average \
    counted $counted left_out $left_out]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set share_layers {M5 M6 M7}

# Standard-cell rows
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $row_boxes]} {
  utl::error FLW 923 "track share: the block has no rows"
}

# Supply shapes, via metal included
set supply_shapes [dict create]
foreach layer_name $share_layers {
  dict set supply_shapes $layer_name {}
}
set via_shapes [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 926 "track share: no supply net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer_name [[$box getTechLayer] getName]
        if {[dict exists $supply_shapes $layer_name]} {
          dict lappend supply_shapes $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {![dict exists $via_shapes $via]} {
        set metal {}
        foreach via_box [$via getBoxes] {
          set layer_name [[$via_box getTechLayer] getName]
          if {$layer_name in $share_layers} {
            lappend metal [list $layer_name [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
          }
        }
        dict set via_shapes $via $metal
      }
      lassign [$box getViaXY] via_x via_y
      foreach item [dict get $via_shapes $via] {
        lassign $item layer_name x0 y0 x1 y1
        dict lappend supply_shapes $layer_name \
          [list [expr {$via_x + $x0}] [expr {$via_y + $y0}] [expr {$via_x + $x1}] [expr {$via_y + $y1}]]
      }
    }
  }
}

# Windows of one landing pitch over the core
set core [$block getCoreArea]
set window_pitch [expr {round($landing::pitch * $dbu)}]
set x_edges [track_share::edges [$core xMin] [$core xMax] $window_pitch $dbu]
set y_edges [track_share::edges [$core yMin] [$core yMax] $window_pitch $dbu]
set window_total [expr {[llength [lindex $x_edges 1]] * [llength [lindex $y_edges 1]]}]

# Tracks and spacing table of each layer
set share_tracks [dict create]
foreach layer_name $share_layers {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 924 "track share: no layer $layer_name"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 924 "track share: $layer_name has no track grid"
  }
  set direction [$layer getDirection]
  set tracks [lsort -integer -unique [expr {$direction eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]]
  if {![llength $tracks]} {
    utl::error FLW 924 "track share: $layer_name has no [string tolower $direction] tracks"
  }
  dict set share_tracks $layer_name $tracks
  if {![$layer hasV55SpacingRules] || [$layer getWidth] <= 0 || [$layer getSpacing [$layer getWidth] 0] <= 0} {
    utl::error FLW 925 "track share: no spacing table on $layer_name"
  }
  if {![llength [dict get $supply_shapes $layer_name]]} {
    utl::error FLW 926 "track share: no supply shape on $layer_name"
  }
}

# Count each layer
set share_lines {}
set share_results [dict create]
foreach layer_name $share_layers {
  set result [track_share::count [$tech findLayer $layer_name] [dict get $share_tracks $layer_name] \
    $row_boxes [dict get $supply_shapes $layer_name] $x_edges $y_edges]
  if {![dict get $result counted]} {
    utl::error FLW 927 "track share: no $layer_name window lies half over rows"
  }
  dict set share_results $layer_name $result
  lassign [dict get $result corner] corner_x corner_y
  set line [format "%s  worst window %.1f%% at (%.3f, %.3f)  average over the rows %.1f%%  windows %d" \
    $layer_name [expr {100 * [dict get $result worst]}] [expr {double($corner_x) / $dbu}] \
    [expr {double($corner_y) / $dbu}] [expr {100 * [dict get $result average]}] [dict get $result counted]]
  if {$layer_name eq "M5"} {
    append line "  (information only)"
  }
  lappend share_lines $line
}

# Report
set window_line [format "windows of %.1f um, %d over the core, those less than half over rows left out (%s)" \
  $landing::pitch $window_total \
  [join [lmap layer_name $share_layers {format "%s %d" $layer_name [dict get $share_results $layer_name left_out]}] ", "]]
set share_log [open $::env(REPORTS_DIR)/2_pdn_track_share.log w]
puts $share_log $window_line
utl::info FLW 928 $window_line
foreach line $share_lines {
  puts $share_log $line
  utl::info FLW 920 $line
}
close $share_log

# The specification's limit on M6 and M7
set share_limit 0.30
foreach layer_name {M6 M7} {
  set worst [dict get $share_results $layer_name worst]
  if {$worst > $share_limit} {
    lassign [dict get $share_results $layer_name corner] corner_x corner_y
    utl::error FLW 921 [format "%s: the grid takes %.1f%% of the tracks over the rows in the window at (%.3f, %.3f), above %.0f%%" \
      $layer_name [expr {100 * $worst}] [expr {double($corner_x) / $dbu}] [expr {double($corner_y) / $dbu}] \
      [expr {100 * $share_limit}]]
  }
}
