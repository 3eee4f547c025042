# Synthesis of one changed module of release 1.2 alone, for the ECO's patch
#
#   gatesyn tools/synth_eco.tcl -platform DIR -top MODULE -sdc FILE -out NETLIST RTL..
#
# The libraries, don't-use list and register rules are those of tools/synth.tcl,
# so that the cells and register names agree with the tile's synthesis.

set options [dict create]
set sources {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {[string match -* $word]} {
        dict set options $word [lindex $argv [incr index]]
    } else {
        lappend sources $word
    }
}
foreach name {-platform -top -sdc -out} {
    if {![dict exists $options $name]} { error "synth_eco.tcl: $name is missing" }
}
set platform [dict get $options -platform]

# Libraries at SS, LVT first for the units
set lib_dir [file join $platform lib NLDM]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
flow_source [file join $platform setRC.tcl]

set dont_use {DFFHQx4_ASAP7_75t_*}
set config [open [file join $platform config.mk]]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> cells]} {
        lappend dont_use {*}$cells
    }
}
close $config
set_dont_use $dont_use

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 1

read_rtl -top [dict get $options -top] {*}$sources
read_sdc [dict get $options -sdc]
set_clock_latency 0 [all_clocks]
synthesize

write_netlist -flat [dict get $options -out]
report_checks -path_count 5 > [file rootname [dict get $options -out]].paths.txt
