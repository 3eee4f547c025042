#!/usr/bin/env tclsh
# Equivalence of a synthesized rp_tile netlist with its RTL (gatesyn ref, then eqcheck)
#
#   tclsh tools/eqcheck.tcl -netlist NET.v -lanes N -platform DIR -work DIR [-stages DIR] [-threads N] [-wall S] RTL..
#
# Exits with eqcheck's code: only 0 is a pass.

set options [dict create -threads 4 -wall 3600 -stages ""]
set sources {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {[string match -* $word]} {
        dict set options $word [lindex $argv [incr index]]
    } else {
        lappend sources [file normalize $word]
    }
}
foreach name {-netlist -lanes -platform -work} {
    if {![dict exists $options $name]} { puts stderr "eqcheck.tcl: $name is missing"; exit 4 }
}
set platform [file normalize [dict get $options -platform]]
set netlist_file [file normalize [dict get $options -netlist]]
set stages [dict get $options -stages]
if {$stages ne ""} { set stages [file normalize $stages] }

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in
# the real work folder with its inputs one level below.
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
set macro_libraries {}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    lappend macro_libraries [file join $platform lib NLDM $macro.lib]
}

# Reference without the scan outputs, which the chains drive and the RTL ties low
set lib_words {}
foreach library [concat $libraries $macro_libraries] { lappend lib_words --lib $library }
exec gatesyn ref --top rp_tile -G LANES=[dict get $options -lanes] {*}$lib_words \
    --remove-port scan_out --findings in/ref.findings -o in/ref.v {*}$sources >@stdout 2>@stderr

# Netlist copy with scan_out as an inner wire
set channel [open $netlist_file]
set netlist [read $channel]
close $channel
set header_end [string first ";" $netlist [string first "module rp_tile" $netlist]]
set header [string range $netlist 0 $header_end]
if {![regsub {,\s*scan_out\M} $header "" header] && ![regsub {\mscan_out\s*,\s*} $header "" header]} {
    puts stderr "eqcheck.tcl: no port scan_out in $netlist_file"
    exit 4
}
set body [string range $netlist [expr {$header_end + 1}] end]
if {![regsub -line {^(\s*)output(\s+\[16:0\]\s+scan_out\s*;)} $body {\1wire\2} body]} {
    puts stderr "eqcheck.tcl: no declaration of scan_out in $netlist_file"
    exit 4
}
set channel [open in/rp_tile.v w]
puts -nonewline $channel "$header$body"
close $channel

# An x of the RTL may take any value only where the findings say the RTL leaves one open.
set golden_x free
set channel [open in/ref.findings]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $channel

set hints {}
if {$stages ne ""} {
    file copy $stages in/stages
    set hints "\nhints: \['in/stages'\]"
}
set quoted [lmap library [concat $libraries $macro_libraries] { format '%s' $library }]
set channel [open job.yaml w]
puts $channel "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/rp_tile.v', 'in/ref.v.boxes'\]
verilog_design1_top: 'rp_tile'
verilog_design2_top: 'rp_tile'
liberty_files: \[[join $quoted {, }]\]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: \['clk', 'ring_clk'\]
control_rule: off
constants: {scan_en: 0}$hints
threads: [dict get $options -threads]
budget_wall_s: [dict get $options -wall]
report_json: 'report.json'
log_file: 'eqcheck.log'"
close $channel

# Two clocks with control_rule off: glitches and crossings are left to sign-off's own checks.
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} result options_out]
if {$status} {
    set code [lindex [dict get $options_out -errorcode] end]
    if {![string is integer -strict $code]} { set code 5 }
    puts stderr "eqcheck exited with $code"
    exit $code
}
puts "eqcheck: netlist equals the RTL ($work)"
