# Faults for the floorplan and scan check: each must show as a miss.
# CHECK_EDIT=tests/cases/floorplan_faults.tcl openroad -exit flow/check_floorplan.tcl

set block [ord::get_db_block]

# bank 3 turned so that its pins face away from channel B
foreach inst [$block getInsts] {
    if {[string match {*g_bank?\[3?\]*u_macro} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
    }
}

# two host data pads swapped
set first [$block findInst u_pad_host_data_3]
set second [$block findInst u_pad_host_data_4]
set place [$first getLocation]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
$second setLocation {*}$place

# a core register shifting from a pixel register
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists pixel] && [string match *u_output_stage.u_pixel.* $name] && [$inst findITerm SCD] ne "NULL"} {
        set pixel $inst
    }
    if {![info exists core] && [string match *u_blitter.* $name] && [$inst findITerm SCD] ne "NULL"} {
        set core $inst
    }
}
set scan_data [$core findITerm SCD]
$scan_data disconnect
$scan_data connect [[$pixel findITerm Q] getNet]
