source flow/settings.tcl
source flow/common.tcl

read_lef $tech_lef
read_lef $routing_cell_lef
foreach lef $antenna_macro_lefs { read_lef $lef }
read_liberty $slow_lib
foreach lib $macro_libs { read_liberty $lib }
read_def build/route/$design_top.def
file mkdir build/finish build/final

# fill
filler_placement $fill_masters
connect_supplies
check_placement -verbose
report_design_area > build/finish/area.rpt

# final views
write_def build/final/$design_top.def
write_verilog build/final/$design_top.v

# GDS merge inputs
# The merge runs in KLayout, which takes the same views from this list.
set channel [open build/finish/gds_inputs.txt w]
puts $channel "tech $layer_tech"
foreach lef [concat [list $tech_lef $routing_cell_lef] $antenna_macro_lefs] {
    puts $channel "lef [file normalize $lef]"
}
foreach gds [concat [list $cell_gds] $macro_gds] {
    puts $channel "gds $gds"
}
close $channel
