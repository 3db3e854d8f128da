# Seven-layer platform views against the installed kit
#
#   tclsh tests/check_stack_views.tcl [PLATFORM_DIR]      (default build/tech/asap7)

set failures 0

proc verdict {ok what} {
    global failures
    if {$ok} {
        puts "PASS: $what"
    } else {
        puts "FAIL: $what"
        incr failures
    }
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# {kind name} -> lines of the block, and the lines outside blocks
proc lef_blocks {path} {
    set blocks [dict create]
    set outside {}
    set kind ""
    foreach line [split [read_text $path] \n] {
        if {$kind eq "" && [regexp {^(LAYER|VIA|VIARULE|NONDEFAULTRULE)\s+(\S+)([^;]*)$} $line -> kind name]} {
            set body [list $line]
            continue
        }
        if {$kind ne ""} {
            lappend body $line
            if {[regexp {^END\s+(\S+)\s*$} $line -> end] && $end eq $name} {
                dict set blocks [list $kind $name] $body
                set kind ""
            }
            continue
        }
        lappend outside $line
    }
    if {$kind ne ""} {
        error "$path: $kind $name has no END"
    }
    return [list $blocks $outside]
}

# statements of one layer by keyword, comments dropped
proc layer_rules {body} {
    set rules [dict create]
    set words {}
    set text [regsub -all {#[^\n]*} [join [lrange $body 1 end-1] \n] ""]
    foreach token [regexp -all -inline {"[^"]*"|;|[^\s;"]+} $text] {
        if {$token ne ";"} {
            lappend words [regsub -all {\s+} $token " "]
        } elseif {[llength $words]} {
            dict lappend rules [lindex $words 0] [lrange $words 1 end]
            set words {}
        }
    }
    return $rules
}

if {![info exists env(FLOW_HOME)]} {
    puts "FAIL: FLOW_HOME is not set, so the kit cannot be read"
    exit 1
}
set kit $env(FLOW_HOME)/platforms/asap7
set stack [expr {[llength $argv] ? [lindex $argv 0] : "build/tech/asap7"}]
set tech lef/asap7_tech_1x_201209.lef
puts "views: $stack, kit: $kit"

foreach path [list $kit/$tech $stack/$tech $stack/setRC.tcl $stack/openRoad/make_tracks.tcl $stack/KLayout/asap7.lyt] {
    if {![file readable $path]} {
        puts "FAIL: $path is missing"
        exit 1
    }
}

lassign [lef_blocks $kit/$tech] kit_blocks kit_outside
lassign [lef_blocks $stack/$tech] own_blocks own_outside
set kit_layers [lmap key [dict keys $kit_blocks] {expr {[lindex $key 0] eq "LAYER" ? [lindex $key 1] : [continue]}}]
set own_layers [lmap key [dict keys $own_blocks] {expr {[lindex $key 0] eq "LAYER" ? [lindex $key 1] : [continue]}}]
set top [lsearch -exact $kit_layers M7]
set above [lrange $kit_layers [expr {$top + 1}] end]

# layers
set wanted {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
set missing [lmap layer $wanted {expr {$layer in $own_layers ? [continue] : $layer}}]
verdict [expr {![llength $missing]}] "layers M1 to M7 and V1 to V6 present[expr {[llength $missing] ? " (missing: $missing)" : ""}]"
set extra [lmap layer $own_layers {expr {$layer in $above || $layer ni $kit_layers ? $layer : [continue]}}]
verdict [expr {![llength $extra]}] "no layer above M7 ([join $above {, }])[expr {[llength $extra] ? ", found: $extra" : ""}]"
verdict [expr {$own_layers eq [lrange $kit_layers 0 $top]}] "kept layers in the kit's order"

# kept layers: the rules that the router and the decks read
foreach layer [lrange $kit_layers 0 $top] {
    if {![dict exists $own_blocks [list LAYER $layer]]} {
        continue
    }
    set kit_rules [layer_rules [dict get $kit_blocks [list LAYER $layer]]]
    set own_rules [layer_rules [dict get $own_blocks [list LAYER $layer]]]
    set differ {}
    foreach keyword {TYPE DIRECTION PITCH WIDTH SPACING SPACINGTABLE OFFSET AREA MINIMUMCUT PROPERTY ENCLOSURE} {
        set before [expr {[dict exists $kit_rules $keyword] ? [dict get $kit_rules $keyword] : {}}]
        set after [expr {[dict exists $own_rules $keyword] ? [dict get $own_rules $keyword] : {}}]
        if {$before ne $after} {
            lappend differ $keyword
        }
    }
    if {[dict get $kit_blocks [list LAYER $layer]] ne [dict get $own_blocks [list LAYER $layer]]} {
        lappend differ text
    }
    if {[llength $differ] || [string match {[MV][0-9]} $layer]} {
        verdict [expr {![llength $differ]}] "$layer as in the kit[expr {[llength $differ] ? " (differs: [join $differ {, }])" : ""}]"
    }
}

# vias and via rules
set dropped {}
set changed {}
dict for {key body} $kit_blocks {
    if {[lindex $key 0] eq "LAYER"} {
        continue
    }
    set names [lmap line $body {expr {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] ? $layer : [continue]}}]
    set upper [lmap layer $names {expr {$layer in $above ? $layer : [continue]}}]
    if {[llength $upper]} {
        if {[dict exists $own_blocks $key]} {
            lappend changed "[lindex $key 1] kept with $upper"
        }
    } elseif {![dict exists $own_blocks $key]} {
        lappend dropped [lindex $key 1]
    } elseif {[dict get $own_blocks $key] ne $body} {
        lappend changed "[lindex $key 1] edited"
    }
}
dict for {key body} $own_blocks {
    if {[lindex $key 0] ne "LAYER" && ![dict exists $kit_blocks $key]} {
        lappend changed "[lindex $key 1] added"
    }
}
verdict [expr {![llength $dropped]}] "every via and via rule below M8 kept[expr {[llength $dropped] ? " (lost: $dropped)" : ""}]"
verdict [expr {![llength $changed]}] "vias and via rules unchanged, none above M7[expr {[llength $changed] ? " ($changed)" : ""}]"
verdict [expr {$kit_outside eq $own_outside}] "text outside the layer and via blocks unchanged"

# RC settings and tracks: the kit's lines for kept layers, none above
foreach {file pattern} {setRC.tcl {-(?:layer|via)\s+(\S+)} openRoad/make_tracks.tcl {^make_tracks\s+(\S+)}} {
    set expected {}
    foreach line [split [read_text $kit/$file] \n] {
        if {![regexp -- $pattern $line -> layer] || $layer ni $above} {
            lappend expected $line
        }
    }
    set found [split [read_text $stack/$file] \n]
    set upper [lmap line $found {expr {[regexp -- $pattern $line -> layer] && $layer in $above ? $layer : [continue]}}]
    verdict [expr {![llength $upper]}] "$file names no layer above M7[expr {[llength $upper] ? " (found: $upper)" : ""}]"
    verdict [expr {$found eq $expected}] "$file as in the kit for the kept layers"
}

# KLayout technology
set lyt [read_text $stack/KLayout/asap7.lyt]
set lefs [regexp -all -inline {<lef-files>([^<]*)</lef-files>} $lyt]
set lefs [lmap {whole path} $lefs {set path}]
set unreadable [lmap path $lefs {expr {[file pathtype $path] eq "absolute" && [file readable $path] ? [continue] : $path}}]
verdict [expr {[llength $lefs] && ![llength $unreadable]}] "KLayout LEFs given by absolute path and readable[expr {[llength $unreadable] ? " (not: $unreadable)" : ""}]"
verdict [expr {[llength $lefs] && [file normalize [lindex $lefs 0]] eq [file normalize $stack/$tech]}] "KLayout reads the seven-layer technology LEF first"
set plain [regsub -all {<lef-files>[^<]*</lef-files>|<base-path>[^<]*</base-path>} $lyt ""]
set kit_plain [regsub -all {<lef-files>[^<]*</lef-files>|<base-path>[^<]*</base-path>} [read_text $kit/KLayout/asap7.lyt] ""]
verdict [expr {$plain eq $kit_plain}] "KLayout layer map and connectivity as in the kit"

if {$failures} {
    puts "FAIL ($failures)"
    exit 1
}
puts PASS
