# okenite-cg: functional ECO of release 1.1's layout, with spare-cell groups

set corners {slow fast}
source flow/setup.tcl
source flow/timing.tcl
source tools/eco_library_options.tcl

# The output ports are read as sign-off reads them: port budgets that follow the built
# tree, on-chip variation, and propagated clocks for the real clocks alone.
set ::clock_tree_built 1
load_stage eco_library

set block [ord::get_db_block]
set db [ord::get_db]
set stage eco_function
set work_dir $build_dir/$stage

# scenes
foreach {corner rc} {slow rc_max fast rc_min} {
    read_spef -corner $corner $work_dir/start_$corner.spef
    read_spef -name $rc $work_dir/start_$corner.spef
}
read_sdc -mode func constraints/func.sdc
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

proc scene_figures {} {
    set figures {}
    foreach scene {slow fast shift_slow shift_fast} {
        dict set figures "setup WNS $scene" [format "%.4f ns" [worst_slack -max -scene $scene]]
        dict set figures "hold WNS $scene" [format "%.4f ns" [worst_slack -min -scene $scene]]
    }
    return $figures
}
set before [scene_figures]

# released cells and nets
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}
set net_pins_before {}
foreach net [$block getNets] {
    dict set net_pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# fillers
set fillers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

global_route -start_incremental

# patch
# Names in the patch are the netlist's. The database escapes the brackets of bit names
# inside a hierarchical name, but not those of port bits.
proc odb_name {name} {
    string map {[ \\[ ] \\]} $name
}
proc patch_net {name} {
    set net [[ord::get_db_block] findNet [odb_name $name]]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet $name]
    }
    if {$net eq "NULL"} {
        error "patch: no net $name"
    }
    return $net
}
proc patch_inst {name} {
    set inst [[ord::get_db_block] findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        error "patch: no instance $name"
    }
    return $inst
}
proc patch_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

set patch_cells {}
set patch_registers {}
set rewired {}
set sweep {}
proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}
proc eco_cell {name master pins source} {
    global patch_cells
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $pins {
        patch_connect $inst $pin [patch_net $net]
    }
    lappend patch_cells $inst
}
proc eco_register {name master pins neighbour} {
    global patch_registers
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [odb_name $name]]
    foreach {pin net} $pins {
        patch_connect $inst $pin [patch_net $net]
    }
    set next_to [patch_inst $neighbour]
    foreach pin {CLK RESET_B SCE} {
        patch_connect $inst $pin [[$next_to findITerm $pin] getNet]
    }
    patch_connect $inst SCD [[$inst findITerm Q] getNet]
    lappend patch_registers [list $inst $next_to]
}
proc eco_reconnect {name pin net} {
    global rewired
    set inst [patch_inst $name]
    # a clock gate keeps its mark, which bars the change otherwise
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    patch_connect $inst $pin [patch_net $net]
    $inst setDoNotTouch $kept
    lappend rewired [$inst getName]/$pin
}
proc eco_sweep {name} {
    global sweep
    lappend sweep [odb_name $name]
}
source $work_dir/patch.tcl

# Cells of the released logic that nothing reads any more go, with the antenna diodes on
# their outputs.
proc only_diodes {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            return 0
        }
    }
    return [expr {[llength [$net getBTerms]] == 0}]
}
set removed {}
set diodes_removed 0
set swept 1
while {$swept} {
    set swept 0
    foreach name $sweep {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set outputs [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            $iterm getNet
        }]
        if {![llength $outputs]} continue
        if {[llength [lmap net $outputs {if {[only_diodes $net]} continue; set net}]]} continue
        foreach net $outputs {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    lappend removed [[$iterm getInst] getName]
                    odb::dbInst_destroy [$iterm getInst]
                    incr diodes_removed
                }
            }
        }
        lappend removed $name
        odb::dbInst_destroy $inst
        foreach net $outputs {
            odb::dbNet_destroy $net
        }
        set swept 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# new cells start at the middle of the released pins that they connect
proc released_centre {inst} {
    global released
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}
# A new register starts beside the released register whose clock and reset it shares.
foreach pair $patch_registers {
    lassign $pair inst neighbour
    $inst setLocation {*}[$neighbour getLocation]
    $inst setPlacementStatus PLACED
}
set new_cells [concat $patch_cells [lmap pair $patch_registers {lindex $pair 0}]]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $patch_cells {
        set centre [released_centre $inst]
        if {$centre ne ""} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "patch: [$inst getName] connects to no placed cell"
    }
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# clock, reset and scan enable
# A new register hangs on the leaf nets of the nearest released register of the same
# clock tree and reset, so that no tree is rebuilt.
proc tree_root {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}
foreach pair $patch_registers {
    lassign $pair inst neighbour
    set clock_root [tree_root [[$neighbour findITerm CLK] getNet]]
    set reset_root [tree_root [[$neighbour findITerm RESET_B] getNet]]
    set best ""
    foreach other [$block getInsts] {
        if {![dict exists $released [$other getName]] || ![string match sg13g2_sdfrb* [[$other getMaster] getName]]} continue
        set clock [[$other findITerm CLK] getNet]
        set reset [[$other findITerm RESET_B] getNet]
        if {$clock eq "NULL" || $reset eq "NULL"} continue
        set gap [distance $inst $other]
        if {$best ne "" && $gap >= [lindex $best 0]} continue
        if {[tree_root $clock] ne $clock_root || [tree_root $reset] ne $reset_root} continue
        set best [list $gap $other]
    }
    set source [lindex $best 1]
    foreach pin {CLK RESET_B SCE} {
        patch_connect $inst $pin [[$source findITerm $pin] getNet]
    }
    puts "clock: [$inst getName] hangs on [[[$source findITerm CLK] getNet] getName] beside [$source getName],\
        [expr {[lindex $best 0] / 1000.0}] um away"
}

# scan
# A new register joins the chain of the nearest released register on its clock net, right
# after it. The chain list of the stitch stage is written again with it.
proc read_chains {path} {
    set chains {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "chain *" $line]} {
            set chain [lindex $line 1]
            dict set chains $chain header $line
            dict set chains $chain names {}
        } else {
            dict with chains $chain {
                lappend names [string trim $line]
            }
        }
    }
    close $file
    return $chains
}
set chains [read_chains $build_dir/scan_chains.txt]
foreach pair $patch_registers {
    lassign $pair inst neighbour
    set clock_net [[$inst findITerm CLK] getNet]
    set best ""
    dict for {chain entry} $chains {
        set names [dict get $entry names]
        for {set at 0} {$at < [llength $names] - 1} {incr at} {
            set other [$block findInst [lindex $names $at]]
            if {$other eq "NULL" || [[$other findITerm CLK] getNet] ne $clock_net} continue
            set gap [distance $inst $other]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $chain $at]
            }
        }
    }
    if {$best eq ""} {
        error "scan: no chained register on the clock net of [$inst getName]"
    }
    lassign $best gap chain at
    set names [dict get $chains $chain names]
    set previous [$block findInst [lindex $names $at]]
    set next [$block findInst [lindex $names $at+1]]
    patch_connect $inst SCD [[$next findITerm SCD] getNet]
    patch_connect $next SCD [[$inst findITerm Q] getNet]
    if {[dict exists $released [$next getName]]} {
        lappend rewired [$next getName]/SCD
    }
    dict set chains $chain names [linsert $names $at+1 [$inst getName]]
    puts "scan: [$inst getName] joins chain $chain after [$previous getName], [expr {$gap / 1000.0}] um away"
}
set file [open $work_dir/scan_chains.txt w]
dict for {chain entry} $chains {
    set header [dict get $entry header]
    set names [dict get $entry names]
    puts $file [lreplace $header 3 3 [llength $names]]
    foreach name $names {
        puts $file "  $name"
    }
}
close $file

# spares
# A group every 200 um in both directions over the standard-cell rows, none over an SRAM or
# its halo, and one more beside each register that is still over 140 um from a group, so
# that after legalization every register has a group within about 150 um. Each group holds
# logic gates and two scan flops, all inputs tied by the group's own tie cells (none drives
# more than eight pins), outputs open and clocks held low.
set spare_pitch 200
set spare_reach 140
set spare_cells {
    nand2 sg13g2_nand2_1 low_a {A B}
    nor2 sg13g2_nor2_1 low_a {A B}
    inv0 sg13g2_inv_1 low_a {A}
    inv1 sg13g2_inv_1 low_a {A}
    buf sg13g2_buf_1 low_a {A}
    mux2 sg13g2_mux2_1 low_b {A0 A1 S}
    a21o sg13g2_a21o_1 low_b {A1 A2 B1}
    flop0 sg13g2_sdfrbpq_1 low_c {D SCD SCE CLK}
    flop1 sg13g2_sdfrbpq_1 low_c {D SCD SCE CLK}
}
proc spare_group {group x y} {
    global spare_cells
    set block [ord::get_db_block]
    set db [ord::get_db]
    set ties {}
    foreach {tie master pin} {low_a sg13g2_tielo L_LO low_b sg13g2_tielo L_LO low_c sg13g2_tielo L_LO high sg13g2_tiehi L_HI} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_tie_$tie]
        set net [odb::dbNet_create $block ${group}_$tie]
        patch_connect $inst $pin $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set ties $tie $net
    }
    foreach {cell master tie pins} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$cell]
        foreach pin $pins {
            patch_connect $inst $pin [dict get $ties $tie]
        }
        if {$master eq "sg13g2_sdfrbpq_1"} {
            patch_connect $inst RESET_B [dict get $ties high]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - 30000}] [expr {[$box yMin] - 30000}] \
            [expr {[$box xMax] + 30000}] [expr {[$box yMax] + 30000}]]
    }
}
set core [$block getCoreArea]
set step [expr {$spare_pitch * 1000}]
set spare_places {}
set columns [expr {int(([$core xMax] - [$core xMin]) / $step)}]
set rows [expr {int(([$core yMax] - [$core yMin]) / $step)}]
set x_start [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $step) / 2}]
set y_start [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($rows - 1) * $step) / 2}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_start + $column * $step}]
        set y [expr {$y_start + $row * $step}]
        set blocked 0
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set blocked 1
            }
        }
        if {!$blocked} {
            lappend spare_places [list $x $y]
        }
    }
}
proc nearest_place {x y places} {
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
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] || ![string match sg13g2_sdfrb* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {[nearest_place $x $y $spare_places] > $spare_reach * 1000} {
        lappend spare_places [list $x $y]
    }
}
set spare_groups {}
foreach place $spare_places {
    set group spare_[llength $spare_groups]
    spare_group $group {*}$place
    lappend spare_groups $group
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# legalize the new cells only
proc legalize_new {} {
    global released
    set status {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $released [$inst getName]]} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name placement} $status {
        [[ord::get_db_block] findInst $name] setPlacementStatus $placement
    }
}
legalize_new

# repair
# Setup and hold at both corners in both modes, with the margin of release 1.1. New nets
# are timed from placement until they are routed.
set hold_margin 0.02
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin {*}$eco_library_hold_options
legalize_new

# changes
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
        if {![string match spare_* $name]} {
            lappend added $inst
        }
        continue
    }
    lassign [dict get $released $name] master origin orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {$origin ne [$inst getOrigin] || $orient ne [$inst getOrient]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "released cells moved: [lrange $moved 0 9]"
}

# fillers back
set covered {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] || [[$inst getMaster] getName] ne [lindex [dict get $released [$inst getName]] 0]} {
        lappend covered [$inst getBBox]
    }
}
proc overlaps {box boxes} {
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set fill_removed {}
foreach filler $fillers {
    lassign $filler name master origin orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setOrigin {*}$origin
    $inst setPlacementStatus PLACED
    if {[overlaps [$inst getBBox] $covered]} {
        odb::dbInst_destroy $inst
        lappend fill_removed $name
    }
}
filler_placement -prefix ECO_FUNCTION_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# route the nets whose pins changed
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    set name [$net getName]
    if {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne $pins} {
        lappend changed_nets $net
    }
}
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build_dir/${stage}_drc.rpt -verbose 1
check_antennas -report_file $build_dir/${stage}_antenna.rpt

report_design_area
save_stage $stage

# netlist
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[get_lib_cells -quiet */$master] eq "" || [string match sg13g2_fill_* $master]} {
        lappend physical_only $master
    }
}
write_verilog -remove_cells $physical_only $build_dir/$stage.v

# change record
# What the stage took out, added, resized and rewired, for the comparison of the unchanged
# netlist with release 1.1's.
proc json_list {items} {
    set quoted [lmap item $items {string cat \" [string map {\\[ [ \\] ] \" \\\"} $item] \"}]
    return "\[[join $quoted {, }]\]"
}
set patch_names [lmap inst $new_cells {$inst getName}]
set repair_names [lmap inst $added {set name [$inst getName]; if {$name in $patch_names} continue; set name}]

# Released pins that repair buffers now drive are rewired too, and the released nets
# that new cells read are tapped.
set tapped {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[dict exists $net_pins_before [$net getName]]} {
            lappend tapped [$net getName]
        }
        if {[$inst getName] in $repair_names && [$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[dict exists $released [[$load getInst] getName]]} {
                    lappend rewired [[$load getInst] getName]/[[$load getMTerm] getName]
                }
            }
        }
    }
}
set tapped [lsort -unique $tapped]
set rewired [lsort -unique $rewired]
set file [open $work_dir/changes.json w]
puts $file "\{"
puts $file "  \"removed\": [json_list $removed],"
puts $file "  \"added\": [json_list [concat $patch_names $repair_names]],"
puts $file "  \"resized\": [json_list $resized],"
puts $file "  \"rewired\": [json_list $rewired],"
puts $file "  \"tapped\": [json_list $tapped],"
puts $file "  \"spares\": \"spare_*\""
puts $file "\}"
close $file

# spare reach: the farthest register from its nearest group
set centres {}
foreach group $spare_groups {
    lassign [[$block findInst ${group}_flop0] getLocation] x y
    lappend centres [list $x $y]
}
set farthest 0
set farthest_name ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrb* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set nearest ""
    foreach centre $centres {
        lassign $centre cx cy
        set gap [expr {hypot($x - $cx, $y - $cy)}]
        if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
    }
}
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}

# summary
set after [scene_figures]
dict for {figure value} $before {
    puts [format "eco_function %-24s %12s -> %s (new wires before routing)" "$figure:" $value [dict get $after $figure]]
}
set fill_added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ECO_FUNCTION_FILLER_*]]
puts "eco_function changes: [llength $added] cells added ([llength $new_cells] of the patch,\
    [llength $repair_names] by repair), [llength $removed] removed, [llength $resized] resized,\
    [llength $moved] moved, $diodes_removed antenna diodes removed, [llength $fill_removed] fillers removed\
    under new cells and $fill_added placed in the gaps, [llength $changed_nets] nets rerouted"
puts [format "eco_function spares: %d groups, %d cells, %.1f um2, farthest register %.1f um from a group (%s)" \
    [llength $spare_groups] $spare_count $spare_area [expr {$farthest / 1000.0}] $farthest_name]
puts "eco_function resized: $resized"
puts "eco_function removed: $removed"
