# Power grid: M1 and M2 rails, straps on M5, M6 and M7, macro grids on M5,
# fed over its M7 straps as block pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes: layer, width, spacing between the VDD and VSS strap, pitch, offset
set straps {
  M5 0.120 0.072  5.400 0.300
  M6 0.288 0.096  5.400 0.513
  M7 0.544 0.544 10.800 2.000
}

# Share of tracks taken over the rows. A strap blocks every track whose wire of
# the least width would come closer to it than the layer's spacing.
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set share_log [open $::env(REPORTS_DIR)/2_pdn_track_share.log w]
foreach {layer width spacing pitch offset} $straps {
  set tech_layer [$tech findLayer $layer]
  set track [expr {double([$tech_layer getPitch]) / $dbu}]
  set wire [expr {double([$tech_layer getWidth]) / $dbu}]
  set gap [expr {double([$tech_layer getSpacing]) / $dbu}]
  set blocked [expr {int(ceil(($width + 2 * $gap + $wire) / $track - 1e-6))}]
  set share [expr {2.0 * $blocked / ($pitch / $track)}]
  set line [format "%s  strap %.3f um every %.3f um  blocks %d of %.1f tracks per net  share %.1f%%" \
    $layer $width $pitch $blocked [expr {$pitch / $track}] [expr {100 * $share}]]
  puts $share_log $line
  utl::info FLW 920 $line
  if {$layer in {M6 M7} && $share > 0.30} {
    utl::error FLW 921 "$layer straps take [format %.1f [expr {100 * $share}]]% of the tracks over the rows"
  }
}
close $share_log

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default V6 arrays stand 34 nm apart where its rules ask 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macro grids: M5 straps over each macro join its M4 supply pins to the M6 straps.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $macro_masters} {
    lappend macro_masters $master
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo {0 0 0 0} -orient {R0 MY MX R180}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.600
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
