# okenite-cg: functional ECO of release 1.1's layout, with spare-cell groups

set corners {slow fast}
source flow/setup.tcl
source flow/timing.tcl
source flow/eco_steps.tcl

set ::clock_tree_built 1
load_stage eco_library

set block [ord::get_db_block]
set db [ord::get_db]
set stage eco_function_patch
set work_dir $build_dir/eco_function

eco_scenes $work_dir/start
set before [eco_figures]
set released [eco_cells]
set net_pins_before [eco_net_pins]
set fillers [eco_remove_fillers]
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

# placement
# New gates start at the middle of the placed cells that they connect, and new registers
# at the middle of the cells on their data input and output, which by then are placed.
proc placed_centre {inst {pins {}}} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[llength $pins] && [[$iterm getMTerm] getName] ni $pins} continue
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
proc place_at_centre {insts {pins {}}} {
    foreach inst $insts {
        set centre [placed_centre $inst $pins]
        if {$centre ne ""} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
set new_registers [lmap pair $patch_registers {lindex $pair 0}]
set new_cells [concat $patch_cells $new_registers]
for {set round 0} {$round < 4} {incr round} {
    place_at_centre $patch_cells
}
place_at_centre $new_registers {D Q}
place_at_centre $patch_cells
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
# clock tree and reset whose clock, reset and scan enable nets can take one more load
# under the Liberty limit of eight, so that no tree is rebuilt.
set fanout_limit 8
proc tree_root {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list $net $inverted]
}
proc load_count {net} {
    llength [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set iterm
    }]
}
foreach pair $patch_registers {
    lassign $pair inst neighbour
    set clock_root [tree_root [[$neighbour findITerm CLK] getNet]]
    set reset_root [tree_root [[$neighbour findITerm RESET_B] getNet]]
    foreach pin {CLK RESET_B SCE} {
        [$inst findITerm $pin] disconnect
    }
    set best ""
    foreach other [$block getInsts] {
        if {![dict exists $released [$other getName]] || ![string match sg13g2_sdfrb* [[$other getMaster] getName]]} continue
        set gap [distance $inst $other]
        if {$best ne "" && $gap >= [lindex $best 0]} continue
        set nets [lmap pin {CLK RESET_B SCE} {[$other findITerm $pin] getNet}]
        if {"NULL" in $nets} continue
        if {[llength [lmap net $nets {if {[load_count $net] < $fanout_limit} continue; set net}]]} continue
        if {[tree_root [lindex $nets 0]] ne $clock_root || [tree_root [lindex $nets 1]] ne $reset_root} continue
        set best [list $gap $other]
    }
    if {$best eq ""} {
        error "clock: no released register with room on its leaf nets for [$inst getName]"
    }
    set source [lindex $best 1]
    foreach pin {CLK RESET_B SCE} {
        patch_connect $inst $pin [[$source findITerm $pin] getNet]
    }
    puts "clock: [$inst getName] hangs on [[[$source findITerm CLK] getNet] getName] beside [$source getName],\
        [expr {[lindex $best 0] / 1000.0}] um away"
}

# fanout
# A released net that the new logic reads can pass the Liberty limit of eight loads. A
# buffer beside the new cells then takes their loads off it.
set fanout_buffers {}
foreach net [lsort -unique [lmap iterm [concat {*}[lmap inst $patch_cells {$inst getITerms}]] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
}]] {
    if {![dict exists $net_pins_before [$net getName]]} continue
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set iterm
    }]
    if {[llength $loads] <= $fanout_limit} continue
    set new_loads [lmap iterm $loads {if {[$iterm getInst] ni $patch_cells} continue; set iterm}]
    set xs [lmap iterm $new_loads {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $new_loads {lindex [[$iterm getInst] getLocation] 1}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_1 \
        -load_pins [lmap iterm $new_loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
        -buffer_name eco_function_fanout -net_name eco_function_fanout_net \
        -location [list [expr {[mean $xs] / 1000.0}] [expr {[mean $ys] / 1000.0}]]]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend patch_cells $buffer
    lappend new_cells $buffer
    puts "fanout: [$net getName] had [llength $loads] loads, [llength $new_loads] of the patch now behind [$buffer getName]"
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
    set fields [split $header " "]
    lset fields 3 [llength $names]
    puts $file [join $fields " "]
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

eco_legalize_new $released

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
if {[llength $moved] || [llength $resized]} {
    error "released cells moved or resized: [lrange [concat $moved $resized] 0 9]"
}

set fill_removed [eco_fillers_back $fillers $released ECO_FUNCTION_FILLER_]
set rerouted [eco_route_changed $net_pins_before $stage]
report_design_area
save_stage $stage

# change record
# What the patch took out, added and rewired, and the released nets that new cells read,
# for the repair pass, which adds its own changes and writes the record in full.
set patch_names [lmap inst $new_cells {$inst getName}]
set tapped {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [dict exists $net_pins_before [$net getName]]} {
            lappend tapped [$net getName]
        }
    }
}
set file [open $work_dir/patch_record.tcl w]
puts $file [list set patch_record [dict create removed $removed added $patch_names rewired [lsort -unique $rewired] \
    tapped [lsort -unique $tapped] diodes_removed $diodes_removed fill_removed [llength $fill_removed] \
    fill_added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ECO_FUNCTION_FILLER_*]] \
    rerouted $rerouted]]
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
set after [eco_figures]
dict for {figure value} $before {
    puts [format "eco_function_patch %-24s %12s -> %s (new wires routed, not yet extracted)" "$figure:" $value [dict get $after $figure]]
}
puts "eco_function_patch changes: [llength $added] cells added, [llength $removed] removed ($diodes_removed of them antenna diodes),\
    [llength $fill_removed] fillers removed under new cells, $rerouted nets rerouted"
puts [format "eco_function spares: %d groups, %d cells, %.1f um2, farthest register %.1f um from a group (%s)" \
    [llength $spare_groups] $spare_count $spare_area [expr {$farthest / 1000.0}] $farthest_name]
puts "eco_function removed: $removed"
