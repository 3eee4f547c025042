# Synthesis of rp_tile with gatesyn at the slow corner
#
#   gatesyn tools/synth.tcl -platform DIR -sdc FILE -lanes N -out DIR [-threads N] [-slvt_limit PCT] RTL..
#
# Writes DIR/rp_tile_lanesN.v with its reports, stages and register record beside it.

set options [dict create -threads 4 -slvt_limit 28]
set sources {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {[string match -* $word]} {
        dict set options $word [lindex $argv [incr index]]
    } else {
        lappend sources $word
    }
}
foreach name {-platform -sdc -lanes -out} {
    if {![dict exists $options $name]} { error "synth.tcl: $name is missing" }
}
set platform [dict get $options -platform]
set lanes [dict get $options -lanes]
set out [dict get $options -out]
set base [file join $out rp_tile_lanes$lanes]
file mkdir $out

# Libraries at SS
# The first library gives the units, so LVT leads. Macros come last, since their
# views are in ns and pF.
set lib_dir [file join $platform lib NLDM]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty [file join $lib_dir $macro.lib]
}
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
flow_source [file join $platform setRC.tcl]

# Cells
# The platform's list, plus DFFHQx4: it has no scan twin, and every flop must map
# to DFFHQN so that it can be swapped for an SDFH scan flop after the floorplan.
set dont_use {DFFHQx4_ASAP7_75t_*}
set config [open [file join $platform config.mk]]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> cells]} {
        lappend dont_use {*}$cells
    }
}
close $config
set_dont_use $dont_use

# Design rules
# Registers keep their names, values and polarity, so that the scan swap, the
# equivalence check and sign-off's register checks find each one in the netlist.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n ring_rst_n}
set_thread_count [dict get $options -threads]

# Units keep their boundaries, so that cells can be counted by unit, but each is
# built in place with the timing of the whole tile. rp_config stays flat because
# the constraints name its synchronizers by flat names.
set declared {}
foreach source $sources {
    set channel [open $source]
    lappend declared {*}[regexp -all -inline -line {^\s*module\s+(\w+)} [read $channel]]
    close $channel
}
set units {}
foreach unit {rp_in_stage rp_lane rp_bucket_engine rp_slot_assign rp_lane_queue rp_bank_arbiter
              rp_bank rp_flush_reader rp_out_stage} {
    if {$unit in $declared} { lappend units $unit }
}
set_keep_hierarchy -in_place $units

read_rtl -top rp_tile -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Port budgets count from the mean clock arrival at the registers, so the clocks are
# taken to reach registers and ports at once. Without this an output path would lose
# the whole depth of the estimated clock tree.
set_clock_latency 0 [all_clocks]

synthesize -stages $base.stages

# Results
write_netlist -flat -paths $base.v
write_register_record -flat $base.registers.tsv
report_results > $base.results.txt
report_estimate -path_count 4 > $base.estimate.txt
report_checks -path_count 10 > $base.paths.txt
report_cell_usage -flat > $base.cells.txt

# Cells by unit and threshold
# A cell belongs to the deepest kept instance whose path begins its name; the rest
# is rp_config, the reset synchronizers and the port cells.
proc tally {counts key} {
    if {[dict exists $counts $key]} { return [dict get $counts $key] }
    return 0
}

set channel [open $base.v]
set instances {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> type name]} {
        lappend instances $type $name
    }
}
close $channel
set kept_paths {}
foreach {type name} $instances {
    if {[regexp {^(.+)\._\d+_$} $name -> path]} { dict set kept_paths $path 1 }
}
set kept_paths [lsort -decreasing [dict keys $kept_paths]]
set area_of {}
set by_unit {}
set vt_counts [dict create L 0 R 0 SL 0]
set total 0
foreach {type name} $instances {
    if {![dict exists $area_of $type]} {
        dict set area_of $type [get_property [lindex [get_lib_cells */$type] 0] area]
    }
    set unit "rp_config, reset synchronizers, ports"
    foreach path $kept_paths {
        if {[string first "$path." $name] == 0} { set unit $path; break }
    }
    set kind logic
    if {[string match {DFF*} $type] || [string match {SDF*} $type]} { set kind flops }
    if {[string match {ICG*} $type]} { set kind gates }
    if {[string match {fake*} $type]} { set kind macros }
    dict incr by_unit "$unit cells"
    dict incr by_unit "$unit $kind"
    dict set by_unit "$unit area" [expr {[tally $by_unit "$unit area"] + [dict get $area_of $type]}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $type -> vt]} { dict incr vt_counts $vt }
    incr total
}
set report [open $base.units.txt w]
puts $report [format "%-40s %8s %8s %6s %6s %10s" unit cells flops gates macros "area um2"]
foreach unit [lsort [concat [lreverse $kept_paths] [list "rp_config, reset synchronizers, ports"]]] {
    if {![dict exists $by_unit "$unit cells"]} continue
    puts $report [format "%-40s %8d %8d %6d %6d %10.1f" $unit [dict get $by_unit "$unit cells"] \
        [tally $by_unit "$unit flops"] [tally $by_unit "$unit gates"] \
        [tally $by_unit "$unit macros"] [dict get $by_unit "$unit area"]]
}
set slvt_share [expr {100.0 * [dict get $vt_counts SL] / max($total, 1)}]
puts $report [format "%-40s %8d" total $total]
puts $report [format "LVT %d  RVT %d  SLVT %d  (SLVT %.1f%% of the cells, limit %s%%)" \
    [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts SL] $slvt_share [dict get $options -slvt_limit]]
close $report

# A netlist over the limit is removed, so that make does not take it as built.
if {$slvt_share > [dict get $options -slvt_limit]} {
    puts stderr [format "SLVT is %.1f%% of the cells, over the limit of %s%%" $slvt_share [dict get $options -slvt_limit]]
    file delete $base.v
    exit 1
}
