# Timing view of the routed rp_tile at one corner, and its abstract where asked

set corner $::env(VIEWS_CORNER)
set started [clock seconds]

# Libraries of this corner alone
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}

# Routed database
read_db $::env(VIEWS_DB)

# Constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Extracted wires
read_spef $::env(VIEWS_SPEF)

# Timing view
write_timing_model -library_name rp_tile_$corner -cell_name rp_tile $::env(VIEWS_LIB)

# Abstract
if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}

puts "views: $corner written in [expr {[clock seconds] - $started}] s"
