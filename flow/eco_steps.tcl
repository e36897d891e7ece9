# okenite-cg: steps that both passes of the functional ECO share

# Both modes at both corners, each with the parasitics that sign-off gives its corner, and
# the output ports read as sign-off reads them: port budgets that follow the built tree,
# on-chip variation, and propagated clocks for the real clocks alone. Set
# ::clock_tree_built before the stage is loaded, since loading reads the constraints.
proc eco_scenes {spef_prefix} {
    global corner_libraries platform func_sdc
    foreach {corner rc} {slow rc_max fast rc_min} {
        read_spef -corner $corner ${spef_prefix}_$corner.spef
        read_spef -name $rc ${spef_prefix}_$corner.spef
    }
    read_sdc -mode func $func_sdc
    read_sdc -mode shift constraints/shift.sdc
    foreach {corner rc} {slow rc_max fast rc_min} {
        set libraries [lmap library [dict get $corner_libraries $corner] {string cat $platform/lib/$library.lib}]
        define_scene $corner -mode func -liberty $libraries -spef $rc
        define_scene shift_$corner -mode shift -liberty $libraries -spef $rc
    }
    foreach mode {shift func} {
        set_mode $mode
        foreach clock [all_clocks] {
            if {![$clock is_virtual]} {
                set_propagated_clock $clock
            }
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
}

proc eco_figures {} {
    set figures {}
    foreach scene {slow fast shift_slow shift_fast} {
        dict set figures "setup WNS $scene" [format "%.4f ns" [worst_slack -max -scene $scene]]
        dict set figures "hold WNS $scene" [format "%.4f ns" [worst_slack -min -scene $scene]]
    }
    return $figures
}

# Name, master and place of every cell, and the pins of every net.
proc eco_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    return $cells
}
proc eco_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
    return $pins
}

# The fillers come out while the new cells find their sites. Each one that no new or
# resized cell covers goes back afterwards with its name and place.
proc eco_remove_fillers {} {
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    return $fillers
}
proc eco_overlaps {box boxes} {
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            return 1
        }
    }
    return 0
}
proc eco_fillers_back {fillers cells prefix} {
    set block [ord::get_db_block]
    set covered {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [[$inst getMaster] getName] ne [lindex [dict get $cells $name] 0]} {
            lappend covered [$inst getBBox]
        }
    }
    set removed {}
    foreach filler $fillers {
        lassign $filler name master origin orient
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setOrient $orient
        $inst setOrigin {*}$origin
        $inst setPlacementStatus PLACED
        if {[eco_overlaps [$inst getBBox] $covered]} {
            odb::dbInst_destroy $inst
            lappend removed $name
        }
    }
    filler_placement -prefix $prefix {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    return $removed
}

# Legalize the cells that the dictionary of cells does not hold, with the others locked.
proc eco_legalize_new {cells} {
    set status {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $cells [$inst getName]]} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name placement} $status {
        [[ord::get_db_block] findInst $name] setPlacementStatus $placement
    }
}

# Supplies of the new cells, and routing of every net whose pins changed. Returns the
# number of nets routed again.
proc eco_route_changed {net_pins stage} {
    global build_dir signal_layers
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
        set name [$net getName]
        if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} {
            incr changed
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
        -output_drc $build_dir/${stage}_drc.rpt -verbose 1
    check_antennas -report_file $build_dir/${stage}_antenna.rpt
    return $changed
}

proc eco_write_netlist {stage} {
    global build_dir
    set physical_only {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
        if {[get_lib_cells -quiet */$master] eq "" || [string match sg13g2_fill_* $master]} {
            lappend physical_only $master
        }
    }
    write_verilog -remove_cells $physical_only $build_dir/$stage.v
}

# Netlist names of database names, whose bit brackets inside a hierarchical name are escaped.
proc netlist_name {name} {
    string map {\\[ [ \\] ]} $name
}
proc json_list {items} {
    set quoted [lmap item $items {string cat \" [string map {\" \\\"} [netlist_name $item]] \"}]
    return "\[[join $quoted {, }]\]"
}
