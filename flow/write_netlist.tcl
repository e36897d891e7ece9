# okenite-cg: Verilog netlist of the placed design, for the equivalence check
#
# NETLIST_FILE names the output (build/flow/placed.v by default). NETLIST_EDIT names a
# script that changes the design before it is written, as the fault cases do.

source flow/setup.tcl
read_def $build_dir/placed.def

set netlist $build_dir/placed.v
if {[info exists ::env(NETLIST_FILE)]} {
    set netlist $::env(NETLIST_FILE)
}
if {[info exists ::env(NETLIST_EDIT)]} {
    source $::env(NETLIST_EDIT)
}

# Bond pads, pad fillers and corners have no Liberty view and no logic. They are left
# out, because the check can't read a cell without a view.
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[get_lib_cells -quiet */$master] eq ""} {
        lappend physical_only $master
    }
}
puts "left out: $physical_only"

write_verilog -remove_cells $physical_only $netlist
