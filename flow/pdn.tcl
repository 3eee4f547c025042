# Power grid: M1 and M2 rails, straps on M5, M6 and M7, macro grids on M5.
# The landing footprints and supply pins follow in the grid stage's last hook.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(LANDING_PLAN)

# Strap sizes: layer, width, spacing between the VDD and VSS strap, pitch, offset
set straps [list \
  M5 0.120 1.230  2.700 0.300 \
  M6 0.544 2.156  5.400 0.513 \
  M7 $landing::strap_width $landing::strap_spacing $landing::strap_pitch $landing::strap_offset]

set core [[ord::get_db_block] getCoreArea]
if {abs([$core xMin] - round($landing::core_x0 * [[ord::get_db_block] getDbUnitsPerMicron])) > 0} {
  utl::error FLW 922 "the core's west edge differs from the landing plan's"
}

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.058 0.066}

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
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.555 -pitch 1.350 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch {0.058 0.066}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
