# Landing sites of the chip's supply bumps on the tile's M7, and the M7 straps
# of the grid. The power grid stage draws the footprints from this plan, and the
# sign-off sources, the IR estimate and the views readback read it too.
#
#   tclsh flow/landing.tcl      prints the plan, a line a site and a strap

namespace eval landing {
  # Microbumps of a die on a silicon interposer
  variable pitch 40.0
  variable pad 25.0

  # Site lattice, centred on the die. VDD where column + row is even.
  variable die {0.0 0.0 317.520 211.680}
  variable columns 8
  variable rows 5

  # M7 straps of the grid, both nets: width, pitch of one net's straps, the
  # first VSS strap's centre from the core's west edge, and the gap from each
  # VSS strap to the VDD strap east of it. The core's west edge is fixed with
  # the outline.
  variable core_x0 4.320
  variable strap_width 0.544
  variable strap_pitch 5.4
  variable strap_offset 2.000
  variable strap_spacing 2.156

  # Inside a footprint, every strap position of the grid belongs to the site's
  # net. The other net's straps stop this far short of the footprint. A strap
  # of the footprint is at least as long as one M6 pitch of a net and a strap
  # width, so that it crosses an M6 strap of the site's net.
  variable cut_gap 0.288
  variable min_strap 6.0

  # M7 track grid
  variable track_pitch 0.064
  variable track_offset 0.016
}

proc landing::snap_track {x} {
  variable track_pitch
  variable track_offset
  expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}
}

# Sites: name, net, centre x and y, footprint box, in um
proc landing::sites {} {
  variable pitch
  variable pad
  variable die
  variable columns
  variable rows
  lassign $die die_x0 die_y0 die_x1 die_y1
  set x_first [expr {($die_x0 + $die_x1 - ($columns - 1) * $pitch) / 2.0}]
  set y_first [expr {($die_y0 + $die_y1 - ($rows - 1) * $pitch) / 2.0}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x_first + $column * $pitch}]
      set y [expr {$y_first + $row * $pitch}]
      set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      set half [expr {$pad / 2.0}]
      lappend sites [list [format "site_%d_%d" $column $row] $net $x $y \
        [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
  }
  return $sites
}

# Centre x of every grid strap of a net, within x0 to x1
proc landing::strap_centres {net x0 x1} {
  variable core_x0
  variable strap_width
  variable strap_pitch
  variable strap_offset
  variable strap_spacing
  set first [expr {$core_x0 + $strap_offset}]
  if {$net eq "VDD"} {
    set first [expr {$first + $strap_width + $strap_spacing}]
  }
  set centres {}
  set index [expr {int(ceil(($x0 - $first) / $strap_pitch - 1e-9))}]
  for {} {1} {incr index} {
    set x [expr {$first + $index * $strap_pitch}]
    if {$x > $x1 + 1e-9} break
    if {$x >= $x0 - 1e-9} {
      lappend centres $x
    }
  }
  return $centres
}

# M7 straps of a site's footprint. The pad is round, so each strap position
# of either net whose centre lies inside the circle runs over the circle's
# chord there, rounded out to the manufacturing grid. A strap shorter than
# min_strap is left out, because the site's net reaches it through no M6
# strap of its own.
proc landing::footprint_straps {site} {
  variable strap_width
  variable min_strap
  lassign $site name net x y x0 y0 x1 y1
  set half [expr {$strap_width / 2.0}]
  set radius [expr {($x1 - $x0) / 2.0}]
  set straps {}
  foreach strap_net {VSS VDD} {
    foreach centre [strap_centres $strap_net $x0 $x1] {
      set offset [expr {abs($centre - $x)}]
      set chord [expr {sqrt(max(0.0, $radius * $radius - $offset * $offset))}]
      set chord [expr {ceil($chord * 1000.0 - 1e-6) / 1000.0}]
      if {2.0 * $chord < $min_strap} continue
      lappend straps [list $centre [expr {$centre - $half}] [expr {$y - $chord}] \
        [expr {$centre + $half}] [expr {$y + $chord}]]
    }
  }
  return [lsort -real -index 0 $straps]
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  foreach site [landing::sites] {
    lassign $site name net x y x0 y0 x1 y1
    puts [format "site %s %s %.3f %.3f %.3f %.3f %.3f %.3f" $name $net $x $y $x0 $y0 $x1 $y1]
    foreach strap [landing::footprint_straps $site] {
      lassign $strap centre sx0 sy0 sx1 sy1
      puts [format "strap %s %s %.3f %.3f %.3f %.3f %.3f" $name $net $centre $sx0 $sy0 $sx1 $sy1]
    }
  }
}
