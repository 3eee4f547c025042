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
    odb::dbObstruction_create $block $m5 [expr {$x0 - $m5_width / 2}] [expr {$y0 - $m5_width}] \
      [expr {$x1 + $reach}] [expr {$y1 + $m5_width}]
  } else {
    odb::dbObstruction_create $block $m5 [expr {$x0 - $reach}] [expr {$y0 - $m5_width}] \
      [expr {$x1 + $m5_width / 2}] [expr {$y1 + $m5_width}]
  }
  incr column_count
}
utl::info FLW 950 "M5 kept off the pin columns of $column_count macros"
