# Pin placement by side: input stream west, output stream east, clocks, ring and scan north

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set side_layer M4
set top_layer M5

# Spreads pins evenly over a span of one edge, first pin at the start of the span.
proc place_pin_run {pins side layer from to} {
  set count [llength $pins]
  if {$count == 0} return
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_x1 [expr {double([$die xMax]) / $dbu}]
  set die_y1 [expr {double([$die yMax]) / $dbu}]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $side {
      west  { set location [list 0 $along] }
      east  { set location [list $die_x1 $along] }
      north { set location [list $along $die_y1] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Row bands on the stream edges follow the lane stripes: rows 0 and 1 beside the
# top bank row, rows 2 and 3 beside the bottom one, north to south. The
# handshake pins take the middle, where the channel between the bank rows ends.
set bank_height 0.0
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster fakeram_256x128]
  if {$master ne "NULL"} {
    set bank_height [expr {double([$master getHeight]) / $dbu}]
  }
}
if {$bank_height == 0.0} {
  utl::error FLW 940 "no fakeram_256x128 view to size the lane stripes"
}
set stripe [expr {$bank_height / 2.0}]
set top_y [expr {floor(($core_y1 - $bank_height) / 0.048 + 1e-6) * 0.048}]
set bands [list \
  [expr {$top_y + $stripe}] $core_y1 \
  $top_y [expr {$top_y + $stripe}] \
  [expr {$core_y0 + $stripe}] [expr {$core_y0 + $bank_height}] \
  $core_y0 [expr {$core_y0 + $stripe}]]

proc stream_band_pins {prefix row} {
  concat [bus_bits ${prefix}_tdata [expr {128 * $row}] [expr {128 * $row + 127}]] \
         [bus_bits ${prefix}_tkeep [expr {16 * $row}] [expr {16 * $row + 15}]]
}

foreach {prefix side} {s_axis west m_axis east} {
  for {set row 0} {$row < 4} {incr row} {
    lassign [lrange $bands [expr {2 * $row}] [expr {2 * $row + 1}]] bottom top
    place_pin_run [lreverse [stream_band_pins $prefix $row]] $side $side_layer $bottom $top
  }
}

set middle_bottom [expr {$core_y0 + $bank_height}]
place_pin_run {s_axis_tlast s_axis_tready s_axis_tvalid} west $side_layer $middle_bottom $top_y
place_pin_run [concat m_axis_tvalid m_axis_tready m_axis_tlast [bus_bits m_axis_tuser 0 9]] east $side_layer \
  $middle_bottom $top_y

# North edge
set core_width [expr {$core_x1 - $core_x0}]

# The ring enters and leaves over the lanes, whose splitters it writes.
set ring_pins [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 0 95] \
  ring_out_valid [bus_bits ring_out_data 0 95]]
place_pin_run $ring_pins north $top_layer [expr {$core_x0 + 0.01 * $core_width}] \
  [expr {$core_x0 + 0.19 * $core_width}]
set ring_chain [expr {$core_x0 + 0.20 * $core_width}]
place_pin_run {scan_in[16] scan_out[16]} north $top_layer $ring_chain [expr {$ring_chain + 1.0}]

# The core clock comes in west of the bank field, whose top row stands flush with
# the north edge, so its trunk runs down through rows to the channel between the
# bank rows.
set clock_x [expr {$core_x0 + 0.22 * $core_width}]
place_pin_run {rst_n clk scan_en} north $top_layer [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]

# Chain k of the core clock runs in the k-th sixteenth of the width, west to east.
set chain_width [expr {$core_width / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
  set from [expr {$core_x0 + ($chain + 0.25) * $chain_width}]
  place_pin_run [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north $top_layer $from [expr {$from + 1.0}]
}
