# Timing of an ECO round at one corner, on wires extracted as sign-off extracts them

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
if {![file isfile $def_file]} {
    puts "FAIL  $def_file does not exist"
    exit 1
}
set corner_libs [dict create slow $slow_lib typical $typical_lib fast $fast_lib]
if {![dict exists $corner_libs $corner]} {
    puts "FAIL  corner '$corner' is none of [dict keys $corner_libs]"
    exit 1
}

# one corner per session, as sign-off times it
read_lef $tech_lef
read_lef $routing_cell_lef
foreach lef $antenna_macro_lefs { read_lef $lef }
read_liberty [dict get $corner_libs $corner]
foreach lib $macro_libs { read_liberty $lib }
read_def $def_file

# extraction
# The kit's rules with its via resistances, which the rules lack. The router's own extraction reads
# setup about 0.2 ns worse than sign-off on the unchanged base, so the round is judged on this one.
set tech [ord::get_db_tech]
foreach {layer ohms} $eco_cut_resistances {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
set spef_file $out/${design_top}_$corner.spef
write_spef $spef_file
read_spef $spef_file

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
puts "layout $def_file, corner $corner ([file tail [dict get $corner_libs $corner]]), wires extracted with [file tail [dict get $corner_rc_rules $corner]]"

# slack
set channel [open $out/slack_$corner.tsv w]
puts $channel "corner\tsetup_wns_ns\tsetup_tns_ns\thold_wns_ns\thold_tns_ns\tsetup_ends_under_margin\thold_ends_under_margin"
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_under [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$eco_setup_margin - 1e-6}]]]
set hold_under [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$eco_hold_margin - 1e-6}]]]
set line [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%d" $corner $setup_wns [total_negative_slack -max] \
    $hold_wns [total_negative_slack -min] $setup_under $hold_under]
puts $channel $line
close $channel
puts "slack: $line"

report_checks -path_delay max -group_path_count 5 -digits 3 > $out/setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits_$corner.rpt

set failures {}
if {$setup_wns < 0} { lappend failures [format "setup %.3f ns" $setup_wns] }
if {$hold_wns < 0} { lappend failures [format "hold %.3f ns" $hold_wns] }
if {[file size $out/limits_$corner.rpt] > 0} { lappend failures "limit violations in limits_$corner.rpt" }
if {[llength $failures]} {
    puts "FAIL  $corner: [join $failures {, }]"
    exit 1
}
puts "pass  $corner"
