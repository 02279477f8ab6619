# Copies a flat netlist with some output ports turned into plain wires, for the equivalence reference.
lassign $argv source target
set ports [lrange $argv 2 end]
if {$source eq "" || $target eq "" || ![llength $ports]} {
    puts stderr "usage: tclsh drop_ports.tcl SOURCE TARGET PORT..."
    exit 1
}

set channel [open $source r]
set text [read $channel]
close $channel

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text header list]} {
    puts stderr "drop_ports: no module header in $source"
    exit 1
}
set names [lmap name [split [string range $text {*}$list] ","] { string trim $name }]
set body [string range $text [expr {[lindex $header 1] + 1}] end]
foreach port $ports {
    set index [lsearch -exact $names $port]
    if {$index < 0} {
        puts stderr "drop_ports: $source has no port $port"
        exit 1
    }
    set names [lreplace $names $index $index]
    set pattern "(^|\n)(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;"
    if {![regsub $pattern $body "\\1\\2wire\\3$port;" body]} {
        puts stderr "drop_ports: $source declares no output $port"
        exit 1
    }
}

set head [string range $text 0 [expr {[lindex $list 0] - 1}]]
set channel [open $target w]
puts -nonewline $channel "$head[join $names {, }]);$body"
close $channel
