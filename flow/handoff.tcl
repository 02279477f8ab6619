# Hand-off views of a finished revision, one corner or one mode per session

source flow/settings.tcl
source flow/common.tcl

set def_file $::env(HANDOFF_DEF)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]
set corner_libs [dict create slow $slow_lib typical $typical_lib fast $fast_lib]
if {![dict exists $corner_libs $corner]} {
    error "corner '$corner' is none of [dict keys $corner_libs]"
}
file mkdir $out

# One corner per session, because with several corners loaded the fast view takes the slow
# clock-to-output times and would hide hold misses at the next level.
read_lef $tech_lef
read_lef $routing_cell_lef
foreach lef $antenna_macro_lefs { read_lef $lef }
read_liberty [dict get $corner_libs $corner]
foreach lib $macro_libs { read_liberty $lib }
read_def $def_file

# mode constraints, flat
if {$mode ne ""} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    write_sdc $out/${design_top}_$mode.sdc
    exit
}

# extraction with the corner's rules
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
write_spef $out/${design_top}_$corner.spef
read_spef $out/${design_top}_$corner.spef

# functional constraints on the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# timing view
write_timing_model -library_name ${design_top}_$corner $out/${design_top}_$corner.lib

# abstract, once
if {$corner eq "slow"} {
    write_abstract_lef $out/$design_top.lef
}
