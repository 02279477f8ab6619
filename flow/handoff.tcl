# Hand-off views of the finished block at one corner

source flow/settings.tcl
source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set corner_libs [dict create slow $slow_lib typical $typical_lib fast $fast_lib]
if {![dict exists $corner_libs $corner]} {
    error "corner '$corner' is none of [dict keys $corner_libs]"
}
set out build/handoff
file mkdir $out

# One corner per session, because with several corners loaded the fast view takes the slow
# clock-to-output times and would hide hold misses at the next level.
read_lef $tech_lef
read_lef $routing_cell_lef
foreach lef $antenna_macro_lefs { read_lef $lef }
read_liberty [dict get $corner_libs $corner]
foreach lib $macro_libs { read_liberty $lib }
read_def build/final/$design_top.def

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

# corner-free views, once
if {$corner eq "slow"} {
    write_abstract_lef $out/$design_top.lef
    write_sdc $out/$design_top.sdc
}
