# Seven-layer ASAP7 platform (M1 to M7), generated at build time from the installed kit.
#
#   tclsh tech/make_stack.tcl OUT_DIR
#
# OUT_DIR/asap7 can stand in for the kit's platform folder (PLATFORM_DIR). Every kit file is linked, not
# copied, except the four that name the upper layers: the technology LEF, the RC settings, the routing
# tracks and the KLayout technology.

proc fail {message} {
    puts stderr "make_stack: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

if {[llength $argv] != 1} {
    fail "usage: tclsh tech/make_stack.tcl OUT_DIR"
}
if {![info exists env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set kit [file normalize $env(FLOW_HOME)/platforms/asap7]
set out [file normalize [lindex $argv 0]/asap7]
if {![file isdirectory $kit]} {
    fail "no ASAP7 platform at $kit"
}

set top_layer M7
set tech_name asap7_tech_1x_201209.lef
set cell_lefs {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef}
set macro_lefs {fakeregfile_128x64.lef fakeram7_256x32.lef}

# technology LEF: blocks and the layers in stack order
set lines [split [read_text $kit/lef/$tech_name] \n]
set blocks {}
set order {}
set kind ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$kind eq "" && [regexp {^(LAYER|VIA|VIARULE|NONDEFAULTRULE)\s+(\S+)(.*)$} $line -> kind name rest]} {
        if {[string match "*;*" $rest]} {
            fail "$tech_name line [expr {$index + 1}]: cannot read '$line'"
        }
        set first $index
        continue
    }
    if {$kind ne "" && [regexp "^END\\s+[string map {. \\.} $name]\\s*$" $line]} {
        lappend blocks [list $kind $name $first $index]
        if {$kind eq "LAYER"} {
            lappend order $name
        }
        set kind ""
    }
}
if {$kind ne ""} {
    fail "$tech_name: $kind $name has no END"
}

# every layer above the top one goes (V7, M8, V8, M9, and V9 and Pad, which only stack on M9)
set top_index [lsearch -exact $order $top_layer]
if {$top_index < 0} {
    fail "$tech_name has no layer $top_layer"
}
set removed [lrange $order [expr {$top_index + 1}] end]
foreach layer {V7 M8 V8 M9} {
    if {$layer ni $removed} {
        fail "$tech_name: $layer is not above $top_layer"
    }
}

# a via, via rule or non-default rule goes with any layer that it names
set drop {}
foreach block $blocks {
    lassign $block kind name first last
    set body [lrange $lines $first $last]
    if {$kind eq "LAYER"} {
        set named [expr {$name in $removed}]
    } else {
        set named 0
        foreach line $body {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed} {
                set named 1
            }
        }
    }
    if {$named} {
        for {set index $first} {$index <= $last} {incr index} {
            dict set drop $index 1
        }
        continue
    }

    # A kept block that still names a removed layer would be a rule changed by the cut, so stop.
    foreach line $body {
        set code [lindex [split $line #] 0]
        foreach layer $removed {
            if {[regexp "\\m$layer\\M" $code]} {
                fail "$kind $name names $layer and would stay"
            }
        }
    }
}

set kept {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![dict exists $drop $index]} {
        lappend kept [lindex $lines $index]
    }
}

# platform folder: links to the kit
file delete -force $out
file mkdir $out
foreach path [glob -directory $kit *] {
    set name [file tail $path]
    if {$name ni {lef openRoad KLayout setRC.tcl}} {
        file link -symbolic $out/$name $path
    }
}
file mkdir $out/lef $out/openRoad $out/KLayout
foreach path [glob -directory $kit/lef *] {
    if {[file tail $path] ne $tech_name} {
        file link -symbolic $out/lef/[file tail $path] $path
    }
}
foreach path [glob -directory $kit/openRoad *] {
    if {[file tail $path] ne "make_tracks.tcl"} {
        file link -symbolic $out/openRoad/[file tail $path] $path
    }
}
file link -symbolic $out/KLayout/asap7.lyp $kit/KLayout/asap7.lyp

write_text $out/lef/$tech_name [join $kept \n]

# RC settings and tracks without the removed layers
foreach {file pattern} {setRC.tcl {-(layer|via)\s+(\S+)} openRoad/make_tracks.tcl {^make_tracks\s+(\S+)}} {
    set result {}
    foreach line [split [read_text $kit/$file] \n] {
        set layer ""
        if {[regexp -- $pattern $line -> first second]} {
            set layer [expr {$second ne "" ? $second : $first}]
        }
        if {$layer ni $removed} {
            lappend result $line
        }
    }
    write_text $out/$file [join $result \n]
}

# KLayout technology: LEFs by absolute path, which holds from any DEF's folder
set lyt [read_text $kit/KLayout/asap7.lyt]
set lefs [list $out/lef/$tech_name]
foreach name [concat $cell_lefs $macro_lefs] {
    if {![file exists $kit/lef/$name]} {
        fail "no $name in the kit"
    }
    lappend lefs $out/lef/$name
}
set entries [join [lmap path $lefs {string cat "<lef-files>" $path "</lef-files>"}] ""]
if {[regsub {<lef-files>[^<]*</lef-files>} $lyt $entries lyt] != 1} {
    fail "asap7.lyt: no single <lef-files> entry"
}
if {[regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$out/KLayout</base-path>" lyt] != 1} {
    fail "asap7.lyt: no <base-path>"
}
write_text $out/KLayout/asap7.lyt $lyt

puts "make_stack: $out, layers [lrange $order 0 $top_index] kept, [join $removed {, }] removed"
