# Faults for the tie net check: each must show as a miss.
# CHECK_EDIT=tests/cases/tie_faults.tcl openroad -exit flow/check_ties.tcl

set block [ord::get_db_block]
set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi" && ![string match spare_* [$inst getName]]} {
        lappend ties $inst
    }
    if {[llength $ties] == 2} break
}
lassign $ties first second

# a buffer between the first tie and its loads
set tie_net [[$first findITerm L_HI] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] planted_tie_buffer]
set buffered [odb::dbNet_create $block planted_tie_net]
foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $buffered
    }
}
[$buffer findITerm A] connect $tie_net
[$buffer findITerm X] connect $buffered
$buffer setLocation {*}[$first getLocation]
$buffer setPlacementStatus PLACED

# the second tie moved 300 um from its loads
lassign [$second getLocation] x y
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set x [expr {$x + 300 * $dbu < [$core xMax] ? $x + 300 * $dbu : $x - 300 * $dbu}]
$second setLocation $x $y
