# okenite-cg: the layout's netlist for the scan shift simulation

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

# A net that bears the name of an instance, as the clock tree's taps may leave, is legal in
# Verilog but not in the simulator's C++. Such nets take a suffix.
set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
}
foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
        $net rename "[$net getName]_net"
    }
}

# Bond pads, pad fillers, corners and fill cells have no timing view and no logic.
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[get_lib_cells -quiet */$master] eq "" || [string match sg13g2_fill_* $master]} {
        lappend physical_only $master
    }
}
write_verilog -remove_cells $physical_only $::env(CHECK_OUTPUT)
puts "written"
