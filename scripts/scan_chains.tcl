#!/usr/bin/env tclsh
# Chain description for the scan shift testbench, from the layout's chain files
#
#   tclsh scripts/scan_chains.tcl CHAIN_FOLDER OUTPUT.svh [CHAINS]

lassign $argv folder output chains
if {$output eq ""} {
  puts stderr "usage: scan_chains.tcl CHAIN_FOLDER OUTPUT.svh \[CHAINS\]"
  exit 2
}
if {$chains eq ""} {
  set chains 17
}

# Chain files
set lengths {}
set names {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set path [file join $folder scan_chain_$chain.txt]
  if {![file readable $path]} {
    puts stderr "scan_chains: no chain file $path"
    exit 1
  }
  set file [open $path]
  set flops {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend flops [string map {\\ ""} $line]
    }
  }
  close $file
  if {[llength $flops] == 0} {
    puts stderr "scan_chains: chain $chain is empty in $path"
    exit 1
  }
  lappend lengths [llength $flops]
  lappend names {*}$flops
}
if {[file exists [file join $folder scan_chain_$chains.txt]]} {
  puts stderr "scan_chains: $folder holds more than $chains chains"
  exit 1
}

# Parameters
set bases {}
set base 0
foreach length $lengths {
  lappend bases $base
  incr base $length
}
set longest [tcl::mathfunc::max {*}$lengths]

set out [open $output w]
puts $out "// Written by scripts/scan_chains.tcl from $folder"
puts $out "localparam int CHAINS = $chains;"
puts $out "localparam int FLOPS = $base;"
puts $out "localparam int LONGEST = $longest;"
puts $out "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam int CHAIN_BASE \[CHAINS\] = '{[join $bases {, }]};"
puts $out ""

# Flop outputs in chain order, from scan_in to scan_out
puts $out "wire \[FLOPS-1:0\] flop_qn;"
set index 0
foreach name $names {
  puts $out "assign flop_qn\[$index\] = dut.\\$name .QN;"
  incr index
}
close $out
puts "scan_chains: $chains chains, $base flops, longest $longest, in $output"
