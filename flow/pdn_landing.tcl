# Landing footprints on M7 after the grid: inside each footprint every strap
# position carries the site's net, the other net's straps stop short of it, and
# the footprints' straps are the tile's supply pins.

source $::env(LANDING_PLAN)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]

# The flow sources this hook inside a procedure, so the procedures below
# look up what they need themselves.
proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# M7 strap boxes and M6 to M7 vias of a net
proc landing_shapes {net} {
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq "M7"} {
          lappend vias [list $box $swire $via]
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend straps [list $box $swire]
      }
    }
  }
  return [list $straps $vias]
}

# Grid shapes of both nets
set nets [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 930 "no supply net $net_name"
  }
  dict set nets $net_name $net
}

set gap [to_dbu $landing::cut_gap]
set half_width [to_dbu [expr {$landing::strap_width / 2.0}]]
set site_count 0
set pin_boxes [dict create VDD {} VSS {}]

foreach site [landing::sites] {
  lassign $site name net_name
  set other_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set net [dict get $nets $net_name]
  set other [dict get $nets $other_name]

  # The footprint's straps by centre
  set planned [dict create]
  foreach strap [landing::footprint_straps $site] {
    lassign $strap centre strap_x0 strap_y0 strap_x1 strap_y1
    dict set planned [to_dbu $centre] [list [to_dbu $strap_y0] [to_dbu $strap_y1]]
  }
  set placed [dict create]

  # The other net's straps across the footprint stop short of it, with the
  # vias that fall in the cut.
  lassign [landing_shapes $other] other_straps other_vias
  set cuts {}
  foreach item $other_straps {
    lassign $item box swire
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![dict exists $planned $centre]} continue
    lassign [dict get $planned $centre] y0 y1
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set strap_x0 [$box xMin]
    set strap_x1 [$box xMax]
    set strap_y0 [$box yMin]
    set strap_y1 [$box yMax]
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    if {$strap_y0 < $y0 - $gap} {
      odb::dbSBox_create $swire $m7 $strap_x0 $strap_y0 $strap_x1 [expr {$y0 - $gap}] $type
    }
    if {$strap_y1 > $y1 + $gap} {
      odb::dbSBox_create $swire $m7 $strap_x0 [expr {$y1 + $gap}] $strap_x1 $strap_y1 $type
    }
    lappend cuts [list $strap_x0 $y0 $strap_x1 $y1]
  }
  foreach item $other_vias {
    lassign $item box swire via
    foreach cut $cuts {
      lassign $cut strap_x0 y0 strap_x1 y1
      if {[$box xMin] >= $strap_x0 && [$box xMax] <= $strap_x1 && \
          [$box yMax] > $y0 - $gap && [$box yMin] < $y1 + $gap} {
        odb::dbSBox_destroy $box
        break
      }
    }
  }

  # The site's net on those positions, with a via wherever one of its M6
  # straps crosses. Each via copies the one that the grid put on a strap of
  # the site's net nearby at the same height.
  lassign [landing_shapes $net] own_straps own_vias
  set swire [lindex [lindex $own_straps 0] 1]
  if {$swire eq ""} {
    utl::error FLW 932 "$net_name has no M7 strap"
  }
  set reach [expr {[to_dbu $landing::pad] + 20 * $half_width}]
  foreach cut $cuts {
    lassign $cut strap_x0 y0 strap_x1 y1
    odb::dbSBox_create $swire $m7 $strap_x0 $y0 $strap_x1 $y1 STRIPE
    set centre [expr {($strap_x0 + $strap_x1) / 2}]
    set copied [dict create]
    foreach item $own_vias {
      lassign $item box via_swire via
      if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
      if {abs(([$box xMin] + [$box xMax]) / 2 - $centre) > $reach} continue
      set via_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[dict exists $copied $via_y]} continue
      dict set copied $via_y 1
      odb::dbSBox_create $via_swire $via $centre $via_y STRIPE
    }
    if {![dict size $copied]} {
      utl::error FLW 933 "footprint $name: no $net_name via to copy at x [expr {double($centre) / $dbu}]"
    }
    dict set placed $centre 1
  }

  # Pins: the site's net's M7 inside the footprint, each strap over its chord
  lassign [landing_shapes $net] own_straps own_vias
  foreach item $own_straps {
    lassign $item box swire
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![dict exists $planned $centre]} continue
    lassign [dict get $planned $centre] y0 y1
    if {[$box yMin] > $y0 || [$box yMax] < $y1} continue
    dict lappend pin_boxes $net_name [list [$box xMin] $y0 [$box xMax] $y1 $name]
    dict set placed $centre 1
  }
  if {[dict size $placed] != [dict size $planned]} {
    utl::error FLW 937 "footprint $name: [expr {[dict size $planned] - [dict size $placed]}] of its [dict size $planned] straps meet no M7 strap of the grid"
  }
  incr site_count
}

# Supply pins: the footprints alone
foreach net_name {VDD VSS} {
  set net [dict get $nets $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set boxes [dict get $pin_boxes $net_name]
  if {![llength $boxes]} {
    utl::error FLW 934 "$net_name has no landing footprint"
  }
  foreach box $boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m7 $box_x0 $box_y0 $box_x1 $box_y1
    $bpin setPlacementStatus FIRM
  }
  utl::info FLW 935 "$net_name: [llength $boxes] M7 pin straps in its landing footprints"
}
utl::info FLW 936 "$site_count landing footprints of $landing::pad um at a pitch of $landing::pitch um"

# Track share of the drawn grid over the rows
source $::env(TRACK_SHARE_TCL)
