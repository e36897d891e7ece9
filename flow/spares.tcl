# okenite-cg spare-cell groups, placed with the logic

source flow/setup.tcl
load_stage scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# group make-up
# The metal-only ECOs of releases 1.2 and 1.3 took NAND2, NOR2, inverters, a MUX2, an
# AND-OR and scan flops, and release 1.3's patch had to spread over eight groups for its
# seven NAND2 and five NOR2. Each group holds two of each gate that it used most. Every
# input is tied low by the group's own tie cells, eight pins at most on each, the flops'
# resets high, and no output is connected.
set spare_cells {
    nand2_0 sg13g2_nand2_1 low_a {A B}
    nand2_1 sg13g2_nand2_1 low_a {A B}
    nor2_0 sg13g2_nor2_1 low_a {A B}
    nor2_1 sg13g2_nor2_1 low_a {A B}
    inv0 sg13g2_inv_1 low_b {A}
    inv1 sg13g2_inv_1 low_b {A}
    buf sg13g2_buf_1 low_b {A}
    mux2 sg13g2_mux2_1 low_b {A0 A1 S}
    a21o sg13g2_a21o_1 low_c {A1 A2 B1}
    flop0 sg13g2_sdfrbpq_1 low_c {D SCD SCE CLK}
    flop1 sg13g2_sdfrbpq_1 low_d {D SCD SCE CLK}
}

proc spare_group {group x y} {
    global block db spare_cells
    set ties {}
    foreach {tie master pin} {low_a sg13g2_tielo L_LO low_b sg13g2_tielo L_LO low_c sg13g2_tielo L_LO
                              low_d sg13g2_tielo L_LO high sg13g2_tiehi L_HI} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_tie_$tie]
        set net [odb::dbNet_create $block ${group}_$tie]
        [$inst findITerm $pin] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        dict set ties $tie $net
    }
    foreach {cell master tie pins} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$cell]
        foreach pin $pins {
            [$inst findITerm $pin] connect [dict get $ties $tie]
        }
        if {$master eq "sg13g2_sdfrbpq_1"} {
            [$inst findITerm RESET_B] connect [dict get $ties high]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }
    dict for {tie net} $ties {
        $net setDoNotTouch 1
    }
}

# sites
# A group on every point of a 180 um grid over the core that is not over an SRAM or
# within 30 um of one, then one beside each register still more than 125 um from every
# group. Legalization moves a group by a few microns, so every register ends up within
# 150 um of a whole group.
set spare_pitch 180.0
set spare_reach 125.0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set keep_out [expr {round(30.0 * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
            [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
    }
}
proc over_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

set step [expr {round($spare_pitch * $dbu)}]
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int($width / $step) + 1}]
set rows [expr {int($height / $step) + 1}]
set x_start [expr {[$core xMin] + ($width - ($columns - 1) * $step) / 2}]
set y_start [expr {[$core yMin] + ($height - ($rows - 1) * $step) / 2}]
set spare_places {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_start + $column * $step}]
        set y [expr {$y_start + $row * $step}]
        if {![over_macro $x $y]} {
            lappend spare_places [list $x $y]
        }
    }
}
set lattice_groups [llength $spare_places]

proc nearest_gap {x y places} {
    set nearest ""
    foreach place $places {
        lassign $place px py
        set gap [expr {hypot($x - $px, $y - $py)}]
        if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
        }
    }
    return $nearest
}
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend registers $inst
    }
}
set reach [expr {$spare_reach * $dbu}]
foreach inst $registers {
    lassign [$inst getLocation] x y
    if {[nearest_gap $x $y $spare_places] > $reach} {
        lappend spare_places [list $x $y]
    }
}

set group_index 0
foreach place $spare_places {
    spare_group spare_$group_index {*}$place
    incr group_index
}

# summary
set farthest 0.0
foreach inst $registers {
    lassign [$inst getLocation] x y
    set farthest [expr {max($farthest, [nearest_gap $x $y $spare_places])}]
}
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "spares: %d groups (%d on the grid), %d cells, %.1f um2, farthest register %.1f um from a group before legalization" \
    $group_index $lattice_groups $spare_count $spare_area [expr {$farthest / $dbu}]]

save_stage spares
