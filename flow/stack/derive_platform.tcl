#!/usr/bin/env tclsh

proc usage {} {
    puts stderr "usage: derive_platform.tcl SOURCE_PLATFORM TARGET_PLATFORM \[TOP_LAYER\]"
    exit 2
}

proc fail {message} {
    puts stderr "derive_platform: $message"
    exit 1
}

proc read_text {path} {
    if {![file isfile $path]} { fail "missing file $path" }
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    file delete $path
    set channel [open $path w]
    fconfigure $channel -translation binary
    puts -nonewline $channel $text
    close $channel
}

proc words_of {line} {
    regexp -all -inline {[^\s;]+} $line
}

if {[llength $argv] < 2 || [llength $argv] > 3} usage
lassign $argv source target top_layer
if {$top_layer eq ""} { set top_layer M7 }
set source [file normalize $source]
set target [file normalize $target]
if {![file isdirectory $source]} { fail "no platform at $source" }
if {$source eq $target} { fail "the target must differ from the source" }

# technology stack
set tech_name [file tail [lindex [glob -nocomplain -directory $source/lef *_tech_*.lef] 0]]
if {$tech_name eq ""} { fail "no technology LEF under $source/lef" }
set tech_text [read_text $source/lef/$tech_name]

set layers {}
set routing {}
set name ""
foreach line [split $tech_text \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        lappend layers $name
    } elseif {$name ne "" && [regexp {^\s+TYPE\s+ROUTING\M} $line]} {
        lappend routing $name
    } elseif {[regexp {^END\s} $line]} {
        set name ""
    }
}
set top [lsearch -exact $layers $top_layer]
if {$top < 0 || $top_layer ni $routing} { fail "$top_layer is no routing layer of $tech_name" }
set removed [lrange $layers [expr {$top + 1}] end]
if {![llength $removed]} { fail "$tech_name has no layer above $top_layer" }
set kept_routing [lrange $routing 0 [lsearch -exact $routing $top_layer]]
puts "derive_platform: removing [join $removed {, }] above $top_layer"

proc names_removed {words} {
    foreach word $words {
        if {$word in $::removed} { return 1 }
    }
    return 0
}

# platform copy
# Liberty and GDS stay the kit's own, linked, and the DRC deck is copied as
# it stands, since the kit's rules still apply. The openlane and ram folders
# serve other flows and designs and are left out.
file delete -force $target
file mkdir $target
foreach entry [lsort [glob -directory $source -tails *]] {
    switch -- $entry {
        lib - gds { file link -symbolic $target/$entry $source/$entry }
        openlane - ram {}
        default { file copy $source/$entry $target/$entry }
    }
}

# technology LEF
set dropped {}
set out {}
set block {}
set skip_blank 0
foreach line [split $tech_text \n] {
    if {![llength $block] && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
        set block [list $line]
        set referenced {}
        continue
    }
    if {[llength $block]} {
        lappend block $line
        if {[regexp {^\s+LAYER\s+(\S+)} $line -> layer]} { lappend referenced $layer }
        if {[regexp "^END\\s+$name\\s*\$" $line]} {
            if {$name in $removed || [names_removed $referenced]} {
                lappend dropped "$kind $name"
                set skip_blank 1
            } else {
                lappend out {*}$block
            }
            set block {}
        }
        continue
    }
    if {$skip_blank && [string trim $line] eq ""} continue
    set skip_blank 0
    lappend out $line
}
if {[llength $block]} { fail "$tech_name ends inside [lindex $block 0]" }
write_text $target/lef/$tech_name [join $out \n]
puts "derive_platform: $tech_name without [join $dropped {, }]"

# routing tracks
set out {}
foreach line [split [read_text $source/openRoad/make_tracks.tcl] \n] {
    set words [words_of $line]
    if {[lindex $words 0] eq "make_tracks" && [lindex $words 1] in $removed} continue
    lappend out $line
}
write_text $target/openRoad/make_tracks.tcl [join $out \n]

# layer and via resistance
set out {}
foreach line [split [read_text $source/setRC.tcl] \n] {
    set words [words_of $line]
    if {[lindex $words 0] eq "set_layer_rc"} {
        set index [lsearch -regexp $words {^-(layer|via)$}]
        if {$index >= 0 && [lindex $words $index+1] in $removed} continue
    }
    lappend out $line
}
write_text $target/setRC.tcl [join $out \n]

# flow settings
# The stock settings already stop at M7, so they are only held to it here.
set config [read_text $source/config.mk]
if {![regexp -line {^export\s+MAX_ROUTING_LAYER\s+\??=\s*(\S+)} $config -> max_layer] || $max_layer ne $top_layer} {
    fail "config.mk does not set MAX_ROUTING_LAYER to $top_layer"
}
foreach script [concat [glob $target/openRoad/pdn/*] $target/openRoad/tapcell.tcl $target/fastroute.tcl] {
    foreach line [split [read_text $script] \n] {
        if {[regexp {^\s*#} $line]} continue
        if {[names_removed [regexp -all -inline {[A-Za-z][A-Za-z0-9]*} $line]]} {
            fail "[file tail $script] uses a removed layer: $line"
        }
    }
}

# KLayout technology and layer map
set lyt [read_text $source/KLayout/asap7.lyt]
set numbers {}
if {![regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} $lyt -> map]} {
    fail "asap7.lyt has no LEF/DEF layer map"
}
set entries {}
foreach {all entry} [regexp -all -inline {'([^']*)'} $map] {
    if {![regexp {^\s*([^ .:]+)(\.\S+)?\s*:\s*(\d+)/(\d+)\s*$} $entry -> layer suffix number datatype]} {
        fail "unread layer map entry '$entry'"
    }
    if {$layer in $removed} {
        lappend numbers $number
        continue
    }
    lappend entries '$entry'
}
set numbers [lsort -unique -integer $numbers]
if {![llength $numbers]} { fail "the layer map gives no GDS layer for [join $removed {, }]" }
puts "derive_platform: GDS layers [join $numbers {, }] removed from the layer map"
set lyt [string map [list "layer_map($map)" "layer_map([join $entries {;}])"] $lyt]

set out {}
foreach line [split $lyt \n] {
    if {[regexp {<connection>([^<]*)</connection>} $line -> connection]
        && [names_removed [split $connection ,]]} continue
    if {[regexp {<symbols>([^=]*)=} $line -> symbol] && [string trim $symbol] in $removed} continue
    lappend out $line
}
set lyt [join $out \n]
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$target/KLayout/</base-path>" lyt
regsub {<lef-files>[^<]*</lef-files>} $lyt "<lef-files>$target/lef/$tech_name</lef-files>" lyt
write_text $target/KLayout/asap7.lyt $lyt

# KLayout layer properties
set out {}
set inside 0
foreach line [split [read_text $source/KLayout/asap7.lyp] \n] {
    if {[regexp {^ <properties>} $line]} {
        set inside 1
        set block {}
    }
    if {!$inside} {
        lappend out $line
        continue
    }
    lappend block $line
    if {[regexp {^ </properties>} $line]} {
        set inside 0
        if {!([regexp {<source>(\d+)/\d+} [join $block] -> number] && $number in $numbers)} {
            lappend out {*}$block
        }
    }
}
write_text $target/KLayout/asap7.lyp [join $out \n]

# RC extraction rules
# The rules number the routing layers from M1 upwards. Every table of a layer
# above the kept ones, or with such a layer beside it, is dropped, and so are
# the top layer's sections for layers above it, as the rules of a stack that
# ends there would have them.
set levels [llength $kept_routing]
set out {}
set keep 1
foreach line [split [read_text $source/rcx_patterns.rules] \n] {
    if {[regexp {^LayerCount\s+\d+} $line]} {
        lappend out "LayerCount $levels"
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+(\S+)(.*)$} $line -> metal kind context]} {
        set keep [expr {$metal < $levels || ($metal == $levels && $kind in {RESOVER OVER})}]
        foreach {all level} [regexp -all -inline {(?:OVER|UNDER|DIAGUNDER|RESOVER)\s+(\d+)} "$kind$context"] {
            if {$level > $levels} { set keep 0 }
        }
    } elseif {[regexp {^END DensityModel} $line]} {
        set keep 1
    }
    if {$keep} { lappend out $line }
}
write_text $target/rcx_patterns.rules [join $out \n]

puts "derive_platform: wrote $target"
