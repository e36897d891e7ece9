# okenite-cg buffering and detailed placement

source flow/setup.tcl
load_stage [stage_input placed scan_stitch]

# ties
# The SRAMs' test and mask pins, unreset flops and the spare video mux inputs are tied.
# Each tied pin gets a tie cell of its own, the hand-placed muxes too.
repair_tie_fanout -dont_touch_loads

# scan enable at its pad
# The scan enable runs from its pad to every chain and to the video pad muxes across the
# chip, and the input pad's output is limited to 1.2 ns of slew. A strong buffer at the
# core edge next to the pad takes the whole net, so that the pad drives one short wire.
# The pad and the video pad muxes are under dont_touch, which the resizer's buffer
# insertion respects, so the buffer is connected in the database with the mark lifted
# from each mux while its select moves.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set pad_box [[$block findInst u_pad_scan_en] getBBox]
set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]
set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2.0 / $dbu}]
set inset 5.0
set buffer_x [expr {min(max($pad_x, [$core xMin] / double($dbu) + $inset), [$core xMax] / double($dbu) - $inset)}]
set buffer_y [expr {min(max($pad_y, [$core yMin] / double($dbu) + $inset), [$core yMax] / double($dbu) - $inset)}]

set scan_enable_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] scan_en_pad_buffer]
set buffered_net [odb::dbNet_create $block scan_en_core]
foreach iterm [$scan_enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $buffered_net
        $load setDoNotTouch $kept
    }
}
[$buffer findITerm A] connect $scan_enable_net
[$buffer findITerm X] connect $buffered_net
$buffer setLocation [expr {round($buffer_x * $dbu)}] [expr {round($buffer_y * $dbu)}]
$buffer setPlacementStatus PLACED

# video pad mux selects
# The resizer buffers no net toward a dont_touch load, so the select of each video pad mux
# would hang on whatever scan enable net synthesis gave it, across the chip. Each group of
# muxes on one net, within 400 um of the group's first, gets a buffer of its own at the
# group's centre. The nets that feed these buffers have no dont_touch load, so the repair
# below buffers them like any other.
set groups {}
foreach load [$block getInsts] {
    # the video pad muxes stand at the top, outside u_core
    if {[[$load getMaster] getName] ne "sg13g2_mux2_2" || ![string match *u_cell [$load getName]]
        || [string match u_core.* [$load getName]]} continue
    set iterm [$load findITerm S]
    set net [$iterm getNet]
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] group_net first_x first_y members
        if {$group_net eq $net && hypot($x - $first_x, $y - $first_y) <= 400.0} {
            lset groups $index [list $net $first_x $first_y [linsert $members end [list $iterm $x $y]]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend groups [list $net $x $y [list [list $iterm $x $y]]]
    }
}
set group_index 0
foreach group $groups {
    lassign $group feed_net first_x first_y members
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set group_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] scan_en_mux_buffer_$group_index]
    set group_net [odb::dbNet_create $block scan_en_mux_$group_index]
    foreach member $members {
        set iterm [lindex $member 0]
        set load [$iterm getInst]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $group_net
        $load setDoNotTouch 1
    }
    [$group_buffer findITerm A] connect $feed_net
    [$group_buffer findITerm X] connect $group_net
    $group_buffer setLocation [expr {round($sum_x / [llength $members] * $dbu)}] [expr {round($sum_y / [llength $members] * $dbu)}]
    $group_buffer setPlacementStatus PLACED
    puts "scan enable: [llength $members] video pad muxes on [$feed_net getName] behind scan_en_mux_buffer_$group_index"
    incr group_index
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# buffering
# Both modes hold scan_en constant, and repairs leave a constant net alone. Lift the case
# analysis while buffering, so that the scan enable gets a tree within the fanout limit
# of 8 like any other net, then put it back.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup
# A first setup repair on placed wires, ahead of the clock tree. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_group_slacks
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout}

save_stage placed
