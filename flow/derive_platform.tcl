#!/usr/bin/env tclsh
# Seven-layer ASAP7 platform, derived from the installed kit at build time
#
# usage: tclsh flow/derive_platform.tcl KIT_DIR OUT_DIR

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh derive_platform.tcl KIT_DIR OUT_DIR"
    exit 2
}
lassign $argv kit out
set kit [file normalize $kit]
set out [file normalize $out]

# Everything above M7 goes. V9 and Pad sit on M9, so they cannot stay either.
set removed_layers {V7 M8 V8 M9 V9 Pad}
set top_metal 7

proc fail {message} {
    puts stderr "derive_platform: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc names_any {line names} {
    foreach name $names {
        if {[regexp "\\m$name\\M" $line]} { return 1 }
    }
    return 0
}

# Build beside the target and move it in whole, so that a failed run
# leaves no half platform behind.
set work $out.partial
file delete -force $work
file mkdir $work

# Technology LEF
set tech_name asap7_tech_1x_201209.lef
set lines [split [read_text $kit/lef/$tech_name] \n]
set kept {}
set dropped {}
set block {}
set block_name ""
set opaque ""
foreach line $lines {
    if {$opaque ne ""} {
        lappend kept $line
        if {[regexp "^\\s*END\\s+$opaque" $line]} { set opaque "" }
        continue
    }
    if {$block_name eq ""} {
        if {[regexp {^\s*(PROPERTYDEFINITIONS|UNITS)\s*$} $line -> opaque]} {
            lappend kept $line
            continue
        }
        if {[regexp {^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE)\s+(\S+)} $line -> kind name]} {
            set block_name $name
            set block_kind $kind
            set block [list $line]
            continue
        }
        lappend kept $line
        continue
    }
    lappend block $line
    if {[regexp "^\\s*END\\s+[string map {. \\.} $block_name]\\s*\$" $line]} {
        set drop 0
        if {$block_kind eq "LAYER"} {
            if {$block_name in $removed_layers} {
                set drop 1
            } elseif {[names_any [join [lrange $block 1 end] \n] $removed_layers]} {
                fail "layer $block_name refers to a removed layer; it needs a hand edit"
            }
        } else {
            foreach body [lrange $block 1 end] {
                if {[regexp {^\s*LAYER\s+(\S+)} $body -> layer] && $layer in $removed_layers} {
                    set drop 1
                }
            }
        }
        if {$drop} {
            lappend dropped $block_name
        } else {
            lappend kept {*}$block
        }
        set block_name ""
    }
}
if {$block_name ne ""} { fail "$tech_name ends inside $block_name" }
foreach layer $removed_layers {
    if {$layer ni $dropped} { fail "layer $layer was not found in $tech_name" }
}
set removed_names $dropped
write_text $work/lef/$tech_name [join $kept \n]

# Extraction rules
# Layers 8 to 10 (M8, M9, Pad) go, and M7 takes the form that the kit gives
# its top layer. LayerCount must match the stack, because the extractor
# indexes its over-under tables by it: the kit's rules on the seven-layer LEF
# read the wrong tables for wires on M3 and above.
set lines [split [read_text $kit/rcx_patterns.rules] \n]
set kept {}
set skip 0
set layer_count 0
foreach line $lines {
    if {[regexp {^LayerCount\s+(\d+)} $line -> layer_count]} {
        lappend kept "LayerCount $top_metal"
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+(\S.*)$} $line -> metal rest]} {
        set indexes [regexp -all -inline {\d+} $rest]
        set skip [expr {$metal > $top_metal}]
        foreach index $indexes {
            if {$index > $top_metal} { set skip 1 }
        }
        if {$metal == $top_metal && $rest eq "OVERUNDER"} { set skip 1 }
        if {!$skip && $metal == $top_metal && $rest in {UNDER DIAGUNDER}} {
            lappend kept $line "WIDTH Table 0 entries: " ""
            set skip 1
            continue
        }
    } elseif {[regexp {^END DensityModel} $line]} {
        set skip 0
    }
    if {!$skip} { lappend kept $line }
}
if {$layer_count != 10} {
    fail "rcx_patterns.rules counts $layer_count layers, not the kit's ten"
}
write_text $work/rcx_patterns.rules [join $kept \n]

# Wire and via resistance for the estimates
set kept {}
foreach line [split [read_text $kit/setRC.tcl] \n] {
    if {[regexp {set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind layer] && $layer in $removed_layers} continue
    lappend kept $line
}
write_text $work/setRC.tcl [join $kept \n]

# Tracks
set kept {}
foreach line [split [read_text $kit/openRoad/make_tracks.tcl] \n] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed_layers} continue
    lappend kept $line
}
write_text $work/openRoad/make_tracks.tcl [join $kept \n]

# Routing layers
# M7 is the top for signals and clocks alike, whatever a design asks for.
set text [read_text $kit/config.mk]
set count [regsub -line {^export MAX_ROUTING_LAYER\s*\?=.*$} $text "export MAX_ROUTING_LAYER       = M$top_metal" text]
if {$count != 1} { fail "config.mk has no MAX_ROUTING_LAYER default to replace" }
write_text $work/config.mk $text

file copy $kit/fastroute.tcl $work/fastroute.tcl

# KLayout technology: layer map, connectivity and layer properties
set text [read_text $kit/KLayout/asap7.lyt]
regexp {<layer-map>(layer_map\([^<]*\))</layer-map>\s*<dbu>} $text -> lef_map
set entries {}
foreach entry [regexp -all -inline {'[^']*'} $lef_map] {
    if {![names_any [lindex [split [string trim $entry '] :] 0] $removed_layers]} {
        lappend entries $entry
    }
}
set text [string map [list $lef_map "layer_map([join $entries {;}])"] $text]
set kept {}
foreach line [split $text \n] {
    if {[regexp {<(connection|symbols)>} $line] && [names_any $line $removed_layers]} continue
    lappend kept $line
}
set text [join $kept \n]
# An empty base path resolves from the technology file's own folder, so the
# platform holds no path of the build folder.
regsub {<base-path>[^<]*</base-path>} $text "<base-path></base-path>" text
write_text $work/KLayout/asap7.lyt $text

set text [read_text $kit/KLayout/asap7.lyp]
set blocks [regexp -all -inline -indices {\n <properties>.*?</properties>} $text]
foreach range [lreverse $blocks] {
    lassign $range first last
    set block [string range $text $first $last]
    if {[regexp {<name>([^<]*)</name>} $block -> name] && [names_any $name $removed_layers]} {
        set text [string replace $text $first $last]
    }
}
write_text $work/KLayout/asap7.lyp $text

# Unchanged kit files are linked, not copied
foreach name {lib gds verilog yoSys drc liberty_suppressions.tcl openRoad/pdn openRoad/tapcell.tcl} {
    file mkdir [file dirname $work/$name]
    file link -symbolic $work/$name $kit/$name
}
foreach lef [glob -directory $kit/lef *.lef] {
    if {[file tail $lef] ne $tech_name} {
        file link -symbolic $work/lef/[file tail $lef] $lef
    }
}

# No removed name may survive in any file that the flow or sign-off reads
# for layers. Liberty and GDS carry no layer names of the router.
set checked {}
foreach path [glob -nocomplain -directory $work -types f *] { lappend checked $path }
foreach folder {lef KLayout openRoad openRoad/pdn} {
    foreach path [glob -nocomplain -directory $work/$folder *] {
        if {[file isfile $path]} { lappend checked $path }
    }
}
set survivors {}
foreach path $checked {
    set number 0
    foreach line [split [read_text $path] \n] {
        incr number
        if {[regexp {^\s*#} $line]} continue
        if {[names_any $line $removed_names]} {
            lappend survivors "[string range $path [string length $work/] end]:$number: $line"
        }
    }
}
set rules [read_text $work/rcx_patterns.rules]
foreach line [regexp -all -inline -line {^Metal.*$} $rules] {
    foreach index [regexp -all -inline {\d+} $line] {
        if {$index > $top_metal} { lappend survivors "rcx_patterns.rules: $line" }
    }
}
if {[llength $survivors]} {
    puts stderr "derive_platform: names above M$top_metal survive:"
    foreach survivor [lrange $survivors 0 19] { puts stderr "  $survivor" }
    exit 1
}

file delete -force $out
file rename $work $out
puts "derive_platform: $out has M1 to M$top_metal; removed [join $removed_names {, }]"
