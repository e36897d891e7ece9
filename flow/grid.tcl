# okenite-cg power grid, fed only from the core supply pads

source flow/setup.tcl
load_stage scan_swap

# supply nets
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

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and mesh
# The ring lines are 10 um wide, so on TopMetal2 they keep 5 um to each other and to
# every parallel line (TM2.bR). Mesh straps stay at 3 um, below the width where that
# rule applies, and the outermost TopMetal2 strap lies 10 um or more inside the ring.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
    -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -spacing 6.0 -pitch 60.0 -offset 20.0 \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 3.0 -spacing 6.0 -pitch 60.0 -offset 20.0 \
    -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM straps
# The SRAMs take their supplies on Metal4 pins that run across the strip: VDD! at the
# periphery, VDDARRAY! over the array and VSS! throughout. Metal5 straps every 24 um cross
# all of them and rise to the TopMetal1 mesh. They leave most of Metal5 over the strips
# to the signals that cross there.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 4.0 -pitch 24.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# TopMetal2 spacing
# Wide lines on TopMetal2 need 5 um to any line that runs beside them for over 50 um
# (TM2.bR). The grid's own lines are measured here, since the router's checker does not
# know the rule.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lines {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set wide [expr {5.0 * $dbu}]
set run [expr {50.0 * $dbu}]
set faults 0
foreach a $lines {
    lassign $a ax0 ay0 ax1 ay1
    if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide} continue
    foreach b $lines {
        if {$a eq $b} continue
        lassign $b bx0 by0 bx1 by1
        set beside_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set beside_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        if {($beside_x > $run && $gap_y >= 0 && $gap_y < $wide) || ($beside_y > $run && $gap_x >= 0 && $gap_x < $wide)} {
            puts "TopMetal2 lines $a and $b stand closer than 5 um over more than 50 um"
            incr faults
        }
    }
}
if {$faults} {
    error "$faults TopMetal2 spacing faults (TM2.bR)"
}
puts "TopMetal2: [llength $lines] lines, none closer than 5 um to a wide one"

save_stage grid
