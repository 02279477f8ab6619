# Reads design.json for the synthesis and reference runs: Tcl settings, the input files, or source words
package require json

lassign $argv path form
if {$form eq ""} { set form tcl }
set channel [open $path r]
set design [json::json2dict [read $channel]]
close $channel

foreach key {top files} {
    if {![dict exists $design $key] || [dict get $design $key] in {{} null}} {
        puts stderr "design_json: $path has no '$key'"
        exit 1
    }
}
foreach file [dict get $design files] {
    if {![file isfile $file]} {
        puts stderr "design_json: $path names $file, which is missing"
        exit 1
    }
}

set includes {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} { set includes [dict get $design inc] }
set defines {}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} { set defines [dict get $design defines] }
set clocks {}
foreach clock [dict get $design clocks] { lappend clocks [dict get $clock port] }
set resets {}
foreach key {reset more_resets} {
    if {![dict exists $design $key] || [dict get $design $key] eq "null"} continue
    set value [dict get $design $key]
    if {$key eq "reset"} { set value [list $value] }
    foreach reset $value { lappend resets [dict get $reset port] }
}

switch -- $form {
    tcl {
        puts [list set design_top [dict get $design top]]
        puts [list set design_files [dict get $design files]]
        puts [list set design_includes $includes]
        puts [list set design_defines $defines]
        puts [list set design_clocks $clocks]
        puts [list set design_resets $resets]
    }
    list {
        set inputs [dict get $design files]
        foreach folder $includes { lappend inputs {*}[lsort [glob -nocomplain -type f -directory $folder *]] }
        puts [join $inputs \n]
    }
    top {
        puts [dict get $design top]
    }
    sources {
        set words {}
        foreach folder $includes { lappend words -I $folder }
        foreach define $defines { lappend words -D $define }
        puts [join [concat $words [dict get $design files]]]
    }
    default {
        puts stderr "design_json: unknown form $form, one of tcl, list, top, sources"
        exit 1
    }
}
