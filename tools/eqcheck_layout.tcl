#!/usr/bin/env tclsh
# Equivalence of the layout's last netlist with the synthesized one (eqcheck)
#
#   tclsh tools/eqcheck_layout.tcl -golden SYNTH.v -netlist FINAL.v -platform DIR -work DIR [-threads N] [-wall S]
#
# tools/eqcheck.tcl proves the synthesized netlist equal to the RTL. The layout
# keeps its register names, so this second proof pairs the registers one to one
# and, with the first, carries the RTL to the routed netlist. Exits with
# eqcheck's code: only 0 is a pass.

set options [dict create -threads 4 -wall 1200]
foreach {name value} $argv { dict set options $name $value }
foreach name {-golden -netlist -platform -work} {
    if {![dict exists $options $name]} { puts stderr "eqcheck_layout.tcl: $name is missing"; exit 4 }
}
set platform [file normalize [dict get $options -platform]]
set golden_file [file normalize [dict get $options -golden]]
set netlist_file [file normalize [dict get $options -netlist]]

# eqcheck refuses a path through a link and inputs in its own folder
set work [dict get $options -work]
file delete -force $work
file mkdir [file join $work in]
set work [exec realpath $work]
cd $work

set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[glob [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    lappend libraries [file join $platform lib NLDM $macro.lib]
}

# Copies with scan_out as an inner wire: the chains drive it in the layout,
# and synthesis ties it low
proc copy_without_scan_out {source target} {
    set channel [open $source]
    set netlist [read $channel]
    close $channel
    set header_end [string first ";" $netlist [string first "module rp_tile" $netlist]]
    set header [string range $netlist 0 $header_end]
    if {![regsub {,\s*scan_out\M} $header "" header] && ![regsub {\mscan_out\s*,\s*} $header "" header]} {
        puts stderr "eqcheck_layout.tcl: no port scan_out in $source"
        exit 4
    }
    set body [string range $netlist [expr {$header_end + 1}] end]
    if {![regsub -line {^(\s*)output(\s+\[16:0\]\s+scan_out\s*;)} $body {\1wire\2} body]} {
        puts stderr "eqcheck_layout.tcl: no declaration of scan_out in $source"
        exit 4
    }
    set channel [open $target w]
    puts -nonewline $channel "$header$body"
    close $channel
}
copy_without_scan_out $golden_file in/golden.v
copy_without_scan_out $netlist_file in/layout.v

# The tree builder copies clock gates, so a gate is read as its registers'
# enable, and its copies are taken to power up alike.
set quoted [lmap library $libraries { format '%s' $library }]
set channel [open job.yaml w]
puts $channel "input_paths:
  - \['in/golden.v'\]
  - \['in/layout.v'\]
verilog_design1_top: 'rp_tile'
verilog_design2_top: 'rp_tile'
liberty_files: \[[join $quoted {, }]\]
registers: paired
cloned_gates: allow
clock_gates: as_enables
clock: \['clk', 'ring_clk'\]
control_rule: off
constants: {scan_en: 0}
threads: [dict get $options -threads]
budget_wall_s: [dict get $options -wall]
report_json: 'report.json'
log_file: 'eqcheck.log'"
close $channel

set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} result options_out]
if {$status} {
    set code [lindex [dict get $options_out -errorcode] end]
    if {![string is integer -strict $code]} { set code 5 }
    puts stderr "eqcheck exited with $code"
    exit $code
}
puts "eqcheck: layout netlist equals the synthesized netlist ($work)"
