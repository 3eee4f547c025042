# Timing view of the routed rp_tile at one corner, the clock arrival there, and its abstract where asked

set corner $::env(VIEWS_CORNER)
set started [clock seconds]

# Libraries of this corner alone
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}

# Routed database
read_db $::env(VIEWS_DB)

# Constraints of the built tree, without drivers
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

# Mean clock arrival at the registers, with the port drivers of the constraints
# back in place, as the port budgets count from it
read_sdc $::env(VIEWS_DRIVERS)
set arrivals [open $::env(VIEWS_ARRIVALS).new w]
foreach clock [all_clocks] {
  puts $arrivals [format "%s %s %.1f" $corner [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $arrivals
file rename -force $::env(VIEWS_ARRIVALS).new $::env(VIEWS_ARRIVALS)

puts "views: $corner written in [expr {[clock seconds] - $started}] s"
