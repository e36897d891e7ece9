# okenite-cg fillers, final DEF and netlist

source flow/setup.tcl
load_stage eco

# fillers
# Only the kit's plain fill cells. Its decap cells break rule M1.b beside some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# supplies
# Every cell that the tree, the repairs and the fillers added joins the core supplies.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

report_design_area
save_stage final

# netlist
# Bond pads, pad fillers, corners and fill cells have no timing view and no logic.
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[get_lib_cells -quiet */$master] eq "" || [string match sg13g2_fill_* $master]} {
        lappend physical_only $master
    }
}
puts "left out of the netlist: $physical_only"
write_verilog -remove_cells $physical_only $build_dir/final.v
