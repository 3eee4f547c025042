# Global route: the layers' capacities, and the macros' pin columns kept clear

source $::env(FASTROUTE_TCL)

# The macros' supply stripes on M4 end 24 nm behind their pins. A pin reached
# from M5 gets an M4 patch for its minimum area, which the router laid into that
# gap and onto the stripe. M5 is kept off each pin column, so that every pin is
# reached on M4 from the channel in front of it.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set m5_width [$m5 getWidth]
set column_count 0

# Supply straps on M5
global straps strap_gap
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5} { lappend straps $box }
    }
  }
}

# An obstruction that ends beside a strap breaks the spacing rule against it.
# The straps are wide metal, which needs three times the minimum spacing on M5,
# so each side is cut back to four times the minimum from any strap it reaches.
set strap_gap [expr {4 * [$m5 getSpacing]}]
proc keep_clear_of_straps {x0 y0 x1 y1} {
  global straps strap_gap
  foreach strap $straps {
    if {[$strap yMax] <= $y0 || [$strap yMin] >= $y1} continue
    if {[$strap xMax] + $strap_gap <= $x0 || [$strap xMin] - $strap_gap >= $x1} continue
    if {[$strap xMin] + [$strap xMax] < $x0 + $x1} {
      set x0 [expr {max($x0, [$strap xMax] + $strap_gap)}]
    } else {
      set x1 [expr {min($x1, [$strap xMin] - $strap_gap)}]
    }
  }
  return [list $x0 $y0 $x1 $y1]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} { lappend pins [$iterm getBBox] }
  }
  if {![llength $pins]} continue
  set x0 [tcl::mathfunc::min {*}[lmap box $pins { $box xMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $pins { $box xMax }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $pins { $box yMin }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $pins { $box yMax }]]

  # From half a wire outside the pins to the macro's own M4 obstruction
  set macro [$inst getBBox]
  set reach [expr {[$m5 getSpacing] + 2 * $m5_width}]
  if {$x0 == [$macro xMin]} {
    set column [list [expr {$x0 - $m5_width / 2}] [expr {$y0 - $m5_width}] \
      [expr {$x1 + $reach}] [expr {$y1 + $m5_width}]]
  } else {
    set column [list [expr {$x0 - $reach}] [expr {$y0 - $m5_width}] \
      [expr {$x1 + $m5_width / 2}] [expr {$y1 + $m5_width}]]
  }
  lassign [keep_clear_of_straps {*}$column] x0 y0 x1 y1
  if {$x1 <= $x0} continue
  odb::dbObstruction_create $block $m5 $x0 $y0 $x1 $y1
  incr column_count
}
utl::info FLW 950 "M5 kept off the pin columns of $column_count macros"
