# Timing of each SRAM at one corner: its clock arrival and the worst slack of its paths
#
# Reads a layout and the parasitics that scripts/eco_timing.tcl extracted from it for the same corner
# (from ECO_SPEF_DIR, by default ECO_OUT), and writes macro_CORNER.tsv into ECO_OUT. For each macro: the latest rising arrival of core_clk at
# clk0, the worst setup slack of the read data (paths from clk0), and the worst setup and hold slack at
# its other inputs. Inputs tied to a constant have no path and are left out. The SRAMs have only a
# typical view, so their own figures are estimates at every corner.

source flow/settings.tcl
source flow/common.tcl
source flow/eco85/settings.tcl
foreach name {ECO_TIMING_DEF ECO_TIMING_CORNER ECO_OUT FLOW_SDC} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set def_file $::env(ECO_TIMING_DEF)
set corner $::env(ECO_TIMING_CORNER)
set out $::env(ECO_OUT)
set corner_libs [dict create slow $slow_lib typical $typical_lib fast $fast_lib]
if {![dict exists $corner_libs $corner]} {
    puts "FAIL  corner '$corner' is none of [dict keys $corner_libs]"
    exit 1
}
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : $out}]
set spef_file $spef_dir/${design_top}_$corner.spef
foreach path [list $def_file $spef_file] {
    if {![file isfile $path]} {
        puts "FAIL  $path does not exist"
        exit 1
    }
}

read_lef $tech_lef
read_lef $routing_cell_lef
foreach lef $antenna_macro_lefs { read_lef $lef }
read_liberty [dict get $corner_libs $corner]
foreach lib $macro_libs { read_liberty $lib }
read_def $def_file
read_spef $spef_file
file mkdir $out
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# A slack of no path reads as a huge number.
proc worst {values} {
    set known {}
    foreach value $values {
        if {$value ne "" && abs($value) < 1e6} { lappend known $value }
    }
    if {![llength $known]} { return "" }
    return [tcl::mathfunc::min {*}$known]
}

set rows {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_macro $inst]} continue
    set name [$inst getName]
    set clock [get_pins $name/clk0]
    set arrival [get_property $clock arrival_max_rise]
    set read_setup [get_property $clock slack_max]
    set setups {}
    set holds {}
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set pin_name [[$term getMTerm] getName]
        if {[string match clk* $pin_name]} continue
        set pin [get_pins "$name/$pin_name"]
        lappend setups [get_property $pin slack_max]
        lappend holds [get_property $pin slack_min]
    }
    set input_setup [worst $setups]
    set input_hold [worst $holds]
    foreach value [list $arrival $read_setup $input_setup $input_hold] {
        if {$value eq "" || abs($value) >= 1e6} {
            puts "FAIL  $name at $corner: a figure has no path (arrival '$arrival', read '$read_setup', inputs '$input_setup' '$input_hold')"
            exit 1
        }
    }
    lappend rows [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $corner $name $arrival $read_setup $input_setup $input_hold]
}
if {[llength $rows] != 6} {
    puts "FAIL  [llength $rows] macros found, 6 expected"
    exit 1
}
set channel [open $out/macro_$corner.tsv w]
puts $channel "corner\tmacro\tclk0_arrival_ns\tread_setup_ns\tinput_setup_ns\tinput_hold_ns"
foreach row [lsort $rows] { puts $channel $row }
close $channel
foreach row [lsort $rows] { puts "macro\t$row" }
puts "pass  $corner"
