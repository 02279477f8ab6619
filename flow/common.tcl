# Shared steps of the layout stages

set_thread_count $thread_count

proc load_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs { read_lef $lef }
    read_liberty $::slow_lib
    foreach lib $::macro_libs { read_liberty $lib }
}

proc read_checkpoint {stage} {
    load_libraries
    read_def build/$stage/$::design_top.def
}

proc write_checkpoint {stage} {
    file mkdir build/$stage
    write_def build/$stage/$::design_top.def
}

# strict constraints
# Every object query in the SDC must match something. OpenSTA only warns about an empty match and then
# drops the constraint, so the queries are wrapped while the file is read. Only queries by name are held
# to it. Queries with -quiet or -of_objects alone are left free, because the timer's own commands and
# the SDC's helpers probe with them.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command args} {
    set result [uplevel 1 [list ::loose_$command {*}$args]]
    if {"-quiet" in $args} { return $result }
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {[llength $patterns] == 0} { return $result }
    if {[llength $result] == 0} {
        error "constraints: '$command $args' matches nothing"
    }
    if {[llength $patterns] > 1} {
        foreach pattern $patterns {
            if {[llength [uplevel 1 [list ::loose_$command {*}$options $pattern]]] == 0} {
                error "constraints: '$pattern' of '$command $args' matches nothing"
            }
        }
    }
    return $result
}

proc read_constraints {} {
    set sdc $::env(FLOW_SDC)
    foreach command $::strict_queries {
        rename ::$command ::loose_$command
        proc ::$command {args} "strict_query $command {*}\$args"
    }
    set failed [catch {read_sdc $sdc} message]
    foreach command $::strict_queries {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} { error "reading $sdc failed: $message" }
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

# Only unconstrained endpoints stop the flow. The other gaps that check_setup finds (an asynchronous
# reset bounded by set_max_delay, the SRAMs' unused port-1 clocks) are reported and left to sign-off.
proc check_constraints {folder} {
    check_setup -verbose > $folder/check_setup.rpt
    check_setup -verbose -unconstrained_endpoints > $folder/unconstrained.rpt
    set channel [open $folder/unconstrained.rpt r]
    set text [read $channel]
    close $channel
    if {[regexp -line {^Warning:.*$} $text problem]} {
        puts $text
        error "$problem (see $folder/unconstrained.rpt)"
    }
}

proc check_supply_pins {} {
    set open_pins {}
    set pin_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            incr pin_count
            if {[$iterm getNet] eq "NULL"} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    puts "supply pins: $pin_count, unconnected: [llength $open_pins]"
    if {[llength $open_pins]} {
        error "unconnected supply pins: [lrange $open_pins 0 19]"
    }
}

proc is_macro {inst} {
    return [[$inst getMaster] isBlock]
}

proc is_register {inst} {
    return [regexp {__s?df} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc connect_supplies {} {
    add_global_connection -net $::power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net $::ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
    check_supply_pins
}

# SRAM output cells
# A cell that repair puts on a dout0 net must stay next to the pin, which allows only 27.6 fF. The
# port-0 strip is an exclusive region, so the legalizer would push a new cell out of it, over 300 um
# away. New cells on those nets join the wrapper's strip before each legalization, and a fixed one is
# freed so that it can be moved into it.
proc join_sram_output_cells {} {
    set block [ord::get_db_block]
    set joined 0
    foreach macro [$block getInsts] {
        if {![is_macro $macro]} continue
        regsub {[./]u_macro$} [$macro getName] {} wrapper
        set group [$block findGroup [string map {. _} $wrapper]]
        if {$group eq "NULL"} { error "no port-0 strip for [$macro getName]" }
        foreach pin [$macro getITerms] {
            if {![string match dout0* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
            foreach load [[$pin getNet] getITerms] {
                set cell [$load getInst]
                if {$cell eq $macro || [$cell getGroup] ne "NULL"} continue
                $group addInst $cell
                if {[$cell getPlacementStatus] eq "FIXED"} { $cell setPlacementStatus PLACED }
                incr joined
            }
        }
    }
    return $joined
}

# Tie cells
# A tie cell that abuts some cells breaks the kit's npc.2 rule, so it gets a site of room on each side.
# Padding lives only in the session, so every stage that legalizes sets it again.
proc pad_tie_cells {} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::tie_cell_padding -right $::tie_cell_padding
}
