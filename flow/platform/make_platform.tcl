#!/usr/bin/env tclsh
# Seven-layer ASAP7 platform: the installed kit without M8, M9 and the layers that sit on them
#
#   tclsh flow/platform/make_platform.tcl [-kit DIR] [-out DIR]
#   tclsh flow/platform/make_platform.tcl -check DIR

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set kit [file join $::env(FLOW_HOME) platforms asap7]
set out [file join $root build platform asap7_m7]
set check_only ""
foreach {option value} $argv {
    switch -- $option {
        -kit { set kit [file normalize $value] }
        -out { set out [file normalize $value] }
        -check { set check_only [file normalize $value] }
        default { puts stderr "unknown option $option"; exit 2 }
    }
}

# V9 and Pad go too: V9 joins M9 to Pad, so without M9 it would land on M7.
set removed {V7 M8 V8 M9 V9 Pad}
set top_metal 7
set removed_pattern "\\m([join $removed |])\\M"

set tech_lef lef/asap7_tech_1x_201209.lef
set derived [list config.mk fastroute.tcl setRC.tcl rcx_patterns.rules \
    openRoad/make_tracks.tcl KLayout/asap7.lyt $tech_lef]

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc stamp {comment} {
    return "$comment Derived from the ASAP7 kit by flow/platform/make_platform.tcl: nothing above M$::top_metal\n"
}

# Technology LEF
proc strip_lef {text} {
    set kept {}
    set block {}
    set name ""
    foreach line [split $text \n] {
        if {$name eq ""} {
            if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind opening] && ![string match "*;*" $line]} {
                set name $opening
                set block [list $line]
                set drop [expr {$kind eq "LAYER" && $name in $::removed}]
                set is_via [expr {$kind ne "LAYER"}]
            } else {
                lappend kept $line
            }
            continue
        }
        lappend block $line
        if {$is_via && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $::removed} {
            set drop 1
        }
        if {[regexp {^\s*END\s+(\S+)\s*$} $line -> closing] && $closing eq $name} {
            if {!$drop} { lappend kept {*}$block }
            set name ""
        }
    }
    if {$name ne ""} { error "technology LEF: block $name has no END" }
    return [join $kept \n]
}

# Lines of Tcl settings that name a removed layer
proc strip_lines {text} {
    set kept {}
    foreach line [split $text \n] {
        if {![regexp $::removed_pattern $line]} { lappend kept $line }
    }
    return [join $kept \n]
}

# Extraction rules. The reader takes its table count from LayerCount, so each table
# that pairs a wire with a removed level goes, and the new top metal keeps only
# its RESOVER and OVER tables, as the kit's own top metal does.
proc strip_rules {text} {
    if {![regsub -line {^LayerCount\s+\d+\s*$} $text "LayerCount $::top_metal" text]} {
        error "extraction rules: no LayerCount line"
    }
    set kept {}
    set drop 0
    foreach line [split $text \n] {
        if {[string match "Metal *" $line]} {
            set levels [regexp -all -inline {\d+} $line]
            set drop 0
            foreach level [lrange $levels 1 end] {
                if {$level > $::top_metal} { set drop 1 }
            }
            set metal [lindex $levels 0]
            if {$metal > $::top_metal} { set drop 1 }
            if {$metal == $::top_metal && [regexp {^Metal\s+\d+\s+(UNDER|DIAGUNDER|OVERUNDER)\s*$} $line]} {
                set drop 1
            }
        } elseif {[string match "END DensityModel*" $line]} {
            set drop 0
        }
        if {!$drop} { lappend kept $line }
    }
    return [join $kept \n]
}

# KLayout technology
proc strip_lyt {text lef klayout_dir} {
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {<(connection|symbols)>} $line] && [regexp $::removed_pattern $line]} continue
        if {[regexp {^(\s*<layer-map>layer_map\()(.*)(\)</layer-map>.*)$} $line -> head entries tail] && $entries ne ""} {
            set entries [lmap entry [split $entries ";"] {
                if {[regexp $::removed_pattern $entry]} continue
                set entry
            }]
            set line "$head[join $entries ";"]$tail"
        }
        lappend lines $line
    }
    set text [join $lines \n]
    if {![regsub {<lef-files>[^<]*</lef-files>} $text "<lef-files>$lef</lef-files>" text]} {
        error "KLayout technology: no lef-files entry"
    }
    regsub {<base-path>[^<]*</base-path>} $text "<base-path>$klayout_dir</base-path>" text
    return $text
}

proc derive {kit out relative} {
    set text [read_text [file join $kit $relative]]
    switch -- $relative {
        config.mk {
            # Design settings must not raise the top layer, so it is no longer a default.
            if {![regsub -line {^export MAX_ROUTING_LAYER[ \t]*\?=[ \t]*\S+[ \t]*$} $text \
                    "export MAX_ROUTING_LAYER       = M$::top_metal" text]} {
                error "config.mk: no MAX_ROUTING_LAYER default to replace"
            }
            set text "[stamp #]$text"
        }
        rcx_patterns.rules { set text [strip_rules $text] }
        KLayout/asap7.lyt {
            set text [strip_lyt $text [file join $::out $::tech_lef] [file join $::out KLayout]]
        }
        default {
            if {[string match *.lef $relative]} {
                set text "[stamp #][strip_lef $text]"
            } else {
                set text "[stamp #][strip_lines $text]"
            }
        }
    }
    write_text [file join $out $relative] $text
}

# Derived files where they stand, links to the kit for all else
proc mirror {kit out relative} {
    foreach path [lsort [glob -nocomplain -directory [file join $kit $relative] -tails *]] {
        set item [expr {$relative eq "" ? $path : "$relative/$path"}]
        if {$item eq "openlane"} continue
        if {$item in $::derived} {
            derive $kit $out $item
        } elseif {[lsearch -glob $::derived "$item/*"] >= 0} {
            file mkdir [file join $out $item]
            mirror $kit $out $item
        } else {
            file link -symbolic [file join $out $item] [file join $kit $item]
        }
    }
}

# Checks
proc check_platform {directory} {
    set faults {}
    foreach relative $::derived {
        set path [file join $directory $relative]
        if {![file isfile $path]} {
            lappend faults "$relative: missing"
            continue
        }
        set number 0
        foreach line [split [read_text $path] \n] {
            incr number
            if {$relative eq "rcx_patterns.rules"} {
                if {[regexp {^LayerCount\s+(\d+)} $line -> count] && $count != $::top_metal} {
                    lappend faults "$relative:$number: $line"
                }
                if {[string match "Metal *" $line] && [tcl::mathfunc::max {*}[regexp -all -inline {\d+} $line]] > $::top_metal} {
                    lappend faults "$relative:$number: $line"
                }
            } elseif {[regexp $::removed_pattern $line]} {
                lappend faults "$relative:$number: [string trim $line]"
            }
        }
    }
    set config [read_text [file join $directory config.mk]]
    if {![regexp -line "^export MAX_ROUTING_LAYER\\s*=\\s*M$::top_metal\\s*$" $config]} {
        lappend faults "config.mk: MAX_ROUTING_LAYER is not fixed at M$::top_metal"
    }

    # Cell and macro views are linked, not derived: they must stay below the cut.
    set highest 0
    foreach path [glob -directory [file join $directory lef] *.lef] {
        if {[file tail $path] eq [file tail $::tech_lef]} continue
        foreach {match layer} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} [read_text $path]] {
            if {$layer in $::removed} {
                lappend faults "lef/[file tail $path]: shapes on $layer"
            } elseif {[regexp {^M(\d+)$} $layer -> level] && $level > $highest} {
                set highest $level
            }
        }
    }
    foreach fault [lrange $faults 0 19] { puts stderr "FAIL $fault" }
    if {[llength $faults] > 20} { puts stderr "FAIL ... [expr {[llength $faults] - 20}] more" }
    return [list [llength $faults] $highest]
}

if {$check_only ne ""} {
    lassign [check_platform $check_only] count highest
    if {$count} { puts stderr "$check_only: $count references above M$top_metal"; exit 1 }
    puts "$check_only: nothing above M$top_metal; cell and macro pins and obstructions reach M$highest"
    exit 0
}

set staging $out.new
file delete -force $staging
file mkdir $staging
mirror $kit $staging ""
lassign [check_platform $staging] count highest
if {$count} {
    puts stderr "$staging: $count references above M$top_metal, kept for inspection"
    exit 1
}
file delete -force $out
file rename $staging $out
puts "$out: seven-layer platform from $kit; cell and macro pins and obstructions reach M$highest"
