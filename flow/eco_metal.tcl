# okenite-cg: metal-only ECO of release 1.2's layout, on its spare cells

set corners {slow fast}
source flow/setup.tcl
source flow/timing.tcl
source flow/eco_steps.tcl

set ::clock_tree_built 1
load_stage eco_function

set block [ord::get_db_block]
set stage eco_metal
set work_dir $build_dir/eco_metal

eco_scenes $build_dir/eco_function/after
set before [eco_figures]
set released [eco_cells]
set net_pins_before [eco_net_pins]
global_route -start_incremental

proc odb_name {name} {
    string map {[ \\[ ] \\]} $name
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet [odb_name $name]]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet $name]
    }
    if {$net eq "NULL"} {
        error "patch: no net $name"
    }
    return $net
}
proc find_pin {entry} {
    set slash [string last / $entry]
    set name [string range $entry 0 [expr {$slash - 1}]]
    set inst [[ord::get_db_block] findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        error "patch: no instance $name"
    }
    set iterm [$inst findITerm [string range $entry [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "patch: no pin $entry"
    }
    return $iterm
}
set rewired {}
proc move_pin {iterm net} {
    global rewired
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    lappend rewired [$inst getName]/[[$iterm getMTerm] getName]
}

# patch ports on release 1.2's nets
# Inputs name the released net that each port reads. Each output takes over the listed
# loads, which read the released signal that the port replaces. Two inputs are gate
# outputs of release 1.2's netlist: _003539_ is the line reader's read issue (the enable of
# its address clock gate), and _002897_ the blitter's inverted handover, which every use of
# the handover reads. The storage entries of the pixel FIFO read the line-0 flag directly,
# but for one that reads it through an inverter shared with group_line0's own hold path.
set patch_inputs {
    show_valid        u_core.u_blitter.show_valid
    slot_free         _003539_
    first_pending     u_core.u_output_stage.u_reader.first_pending
    group_valid       u_core.u_output_stage.u_reader.group_valid
    group_first       u_core.u_output_stage.u_reader.group_first
    group_line0       u_core.u_output_stage.u_reader.group_line0
    line_is_0         u_core.u_output_stage.u_reader.line_is_0
    started           u_core.u_blitter.started
    auto_show         u_core.u_blitter.auto_show
    line_end_pulse    u_core.u_output_stage.u_line_end.pulse
    field_start_pulse u_core.u_output_stage.u_field_start.pulse
    not_handover      _002897_
}
set patch_outputs {
    issue {
        _070798_/B1 _072972_/A2 _073005_/A1 u_core.u_output_stage.u_reader.stage_valid[0]$_DFF_PN0_/D
        u_core.u_output_stage.u_reader.u_address_gate.u_cell/GATE
    }
    write_valid {_067175_/B}
    push_first {fanout2453/A}
    push_line0 {_068716_/B1 _069258_/B1 _069531_/B1 _070072_/B1 _070343_/B1 _069804_/B1 _070610_/B1}
    push_line0_n {_068987_/A2}
    not_handover_again {_038810_/B _050428_/A _051004_/C _072752_/A2 rebuffer8893/A}
}
# the released register whose clock and reset trees each patch register joins
set patch_clock_like {
    cut_first  {u_core.u_output_stage.u_reader.first_pending$_DFFE_PN0P_}
    cut_line0  {u_core.u_output_stage.u_reader.first_pending$_DFFE_PN0P_}
    show_again {u_core.u_blitter.show_valid$_DFF_PN0_}
}

# patch netlist
# Cells of the synthesized patch, each with its pins and nets. The plain flop stands for the
# spare groups' scan flop.
set file [open $work_dir/patch.v]
set text [read $file]
close $file
set patch_cells {}
foreach {match master name body} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
        dict set pins $pin [string trim $net]
    }
    lappend patch_cells [list $name $master $pins]
}
if {![llength $patch_cells]} {
    error "patch: no cells in $work_dir/patch.v"
}
set spare_kinds {
    sg13g2_nand2_1 {nand2} sg13g2_nor2_1 {nor2} sg13g2_inv_1 {inv0 inv1} sg13g2_buf_1 {buf}
    sg13g2_mux2_1 {mux2} sg13g2_a21o_1 {a21o} sg13g2_dfrbpq_1 {flop0 flop1}
}
foreach cell $patch_cells {
    if {![dict exists $spare_kinds [lindex $cell 1]]} {
        error "patch: [lindex $cell 0] is a [lindex $cell 1], which no spare group holds"
    }
}

# spares
# A spare is free while every input sits on its group's tie nets and no output drives.
set spare_groups [lsort -dictionary [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_\d+)_flop0$} $name -> group]} continue
    set group
}]]
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match spare_*_low_* [$net getName]] && ![string match spare_*_high [$net getName]]} {
            return 0
        }
    }
    return 1
}
set free {}
foreach group $spare_groups {
    foreach kinds [dict values $spare_kinds] {
        foreach kind $kinds {
            set inst [$block findInst ${group}_$kind]
            if {$inst ne "NULL" && [spare_free $inst]} {
                dict lappend free $kind $inst
            }
        }
    }
}
puts "eco_metal spares before the patch: [llength $spare_groups] groups, free:\
    [join [lmap kind [dict keys $free] {string cat $kind " " [llength [dict get $free $kind]]}] {, }]"

# placement of the patch's cells onto spares
# A cell that drives an output port stands at the loads that it takes over. Every other
# cell moves, over some rounds, to the middle of the patch cells on its nets and of the
# nearest pin of each released net that it reads, so that a far driver with a local copy
# of its net does not pull the patch away. Each cell then takes the nearest free spare of
# its type, those that drive output ports first.
set port_nets {}
dict for {port name} $patch_inputs {
    dict set port_nets $port [find_net $name]
}
set output_loads {}
dict for {port loads} $patch_outputs {
    dict set output_loads $port [lmap entry $loads {find_pin $entry}]
}
proc centre {points} {
    list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]
}
proc nearest_pin {net point} {
    lassign $point x y
    set best ""
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set gap [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap [list $px $py]]
        }
    }
    lindex $best 1
}
set points {}
set outputs {}
foreach cell $patch_cells {
    lassign $cell name master pins
    foreach net [dict values $pins] {
        if {[dict exists $output_loads $net]} {
            dict set outputs $name $net
            dict set points $name [centre [lmap iterm [dict get $output_loads $net] {[$iterm getInst] getLocation}]]
        }
    }
}
set anchors [dict values $points]
foreach cell $patch_cells {
    set name [lindex $cell 0]
    if {![dict exists $points $name]} {
        dict set points $name [centre $anchors]
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach cell $patch_cells {
        lassign $cell name master pins
        if {[dict exists $outputs $name]} continue
        set near {}
        dict for {pin net} $pins {
            if {$master eq "sg13g2_dfrbpq_1" && $pin in {CLK RESET_B}} continue
            if {[dict exists $port_nets $net]} {
                lappend near [nearest_pin [dict get $port_nets $net] [dict get $points $name]]
                continue
            }
            foreach other $patch_cells {
                lassign $other other_name other_master other_pins
                if {$other_name ne $name && $net in [dict values $other_pins]} {
                    lappend near [dict get $points $other_name]
                }
            }
        }
        if {[llength $near]} {
            dict set points $name [centre $near]
        }
    }
}
set order [concat [lmap cell $patch_cells {
    if {![dict exists $outputs [lindex $cell 0]]} continue
    set cell
}] [lmap cell $patch_cells {
    if {[dict exists $outputs [lindex $cell 0]]} continue
    set cell
}]]
set taken {}
foreach cell $order {
    lassign $cell name master pins
    lassign [dict get $points $name] x y
    set best ""
    foreach kind [dict get $spare_kinds $master] {
        if {![dict exists $free $kind]} continue
        foreach inst [dict get $free $kind] {
            lassign [$inst getLocation] sx sy
            set gap [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $inst $kind]
            }
        }
    }
    if {$best eq ""} {
        error "patch: no free spare for $name ($master)"
    }
    lassign $best gap inst kind
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
    dict set taken $name $inst
}

# wiring
# Patch nets get new nets named after the patch. Inputs leave their tie nets for the
# ports' released nets, and each output port's new net takes over its listed loads.
set new_nets {}
proc patch_net {net} {
    global port_nets new_nets block
    if {[dict exists $port_nets $net]} {
        return [dict get $port_nets $net]
    }
    if {![dict exists $new_nets $net]} {
        dict set new_nets $net [odb::dbNet_create $block eco_metal_[string map {$ _ . _} [string trim $net _]]]
    }
    return [dict get $new_nets $net]
}
set patch_flops {}
foreach cell $patch_cells {
    lassign $cell name master pins
    set inst [dict get $taken $name]
    dict for {pin net} $pins {
        if {$master eq "sg13g2_dfrbpq_1" && $pin in {CLK RESET_B}} continue
        move_pin [$inst findITerm $pin] [patch_net $net]
    }
    if {$master eq "sg13g2_dfrbpq_1"} {
        regexp {^[^$]+} $name register
        lappend patch_flops [list $inst [dict get $patch_clock_like $register]]
    }
}
dict for {port iterms} $output_loads {
    if {![dict exists $new_nets $port]} {
        error "patch: output $port is driven by no cell"
    }
    foreach iterm $iterms {
        move_pin $iterm [dict get $new_nets $port]
    }
}

# clock, reset and scan enable of the patch's flops
# Each takes the nets of the nearest released register on the clock and reset trees of the
# reference register whose three nets can take one more load under the Liberty limit of
# eight, so that no tree changes.
set fanout_limit 8
proc tree_root {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}
proc load_count {net} {
    llength [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set iterm
    }]
}
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
foreach pair $patch_flops {
    lassign $pair inst like_name
    set like [$block findInst [odb_name $like_name]]
    set clock_root [tree_root [[$like findITerm CLK] getNet]]
    set reset_root [tree_root [[$like findITerm RESET_B] getNet]]
    set best ""
    foreach other [$block getInsts] {
        if {[string match spare_* [$other getName]] || ![string match sg13g2_sdfrb* [[$other getMaster] getName]]} continue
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
        move_pin [$inst findITerm $pin] [[$source findITerm $pin] getNet]
    }
    puts "clock: [$inst getName] hangs on [[[$source findITerm CLK] getNet] getName] beside [$source getName],\
        [expr {[lindex $best 0] / 1000.0}] um away"
}

# scan
# A patch flop joins the chain of the nearest chained register on its clock net, right after
# it, by rewiring the scan inputs, but never right after a synchronizer stage. The chain
# list is written again with it.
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
set chains [read_chains $build_dir/eco_function/scan_chains.txt]
foreach pair $patch_flops {
    set inst [lindex $pair 0]
    set clock_net [[$inst findITerm CLK] getNet]
    set best ""
    dict for {chain entry} $chains {
        set names [dict get $entry names]
        for {set at 0} {$at < [llength $names] - 1} {incr at} {
            set other [$block findInst [lindex $names $at]]
            if {$other eq "NULL" || [[$other findITerm CLK] getNet] ne $clock_net} continue
            if {[string match *_sync.* [$other getName]]} continue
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
    move_pin [$inst findITerm SCD] [[$next findITerm SCD] getNet]
    move_pin [$next findITerm SCD] [[$inst findITerm Q] getNet]
    dict set chains $chain names [linsert $names $at+1 [$inst getName]]
    puts "scan: [$inst getName] joins chain $chain after [$previous getName], [expr {$gap / 1000.0}] um away"
}
set file [open $work_dir/scan_chains.txt w]
dict for {chain entry} $chains {
    set fields [split [dict get $entry header] " "]
    lset fields 3 [llength [dict get $entry names]]
    puts $file [join $fields " "]
    foreach name [dict get $entry names] {
        puts $file "  $name"
    }
}
close $file

# nothing placed changes
# No cell is added, removed, moved or resized. Released gates that lost every load would
# be listed here, and tie nets stay within the fanout limit.
set cells_after [eco_cells]
if {$cells_after ne $released} {
    set changed [lmap name [dict keys $cells_after] {
        if {[dict exists $released $name] && [dict get $released $name] eq [dict get $cells_after $name]} continue
        set name
    }]
    error "cells changed: [lrange [concat $changed [lmap name [dict keys $released] {
        if {[dict exists $cells_after $name]} continue
        set name
    }]] 0 9]"
}
set dead {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net isSpecial] || [load_count $net] > 0 || [llength [$net getBTerms]]} continue
        set name [$net getName]
        if {[dict exists $net_pins_before $name]
            && [dict get $net_pins_before $name] ne [lsort [lmap other [$net getITerms] {$other getName}]]} {
            lappend dead [$inst getName]
        }
    }
}
if {[llength $dead]} {
    error "released gates left without loads: $dead"
}
foreach net [$block getNets] {
    if {[string match spare_*_low_* [$net getName]] || [string match spare_*_high [$net getName]]} {
        if {[load_count $net] > $fanout_limit} {
            error "tie net [$net getName] has [load_count $net] loads"
        }
    }
}

# routing of the changed nets on the signal layers
set rerouted [eco_route_changed $net_pins_before $stage]
set cells_after [eco_cells]
if {$cells_after ne $released} {
    error "routing changed the placed cells"
}
save_stage $stage
eco_write_netlist $stage

# change record
set file [open $work_dir/changes.json w]
puts $file "\{"
puts $file "  \"removed\": \[\],"
puts $file "  \"added\": \[\],"
puts $file "  \"resized\": \[\],"
puts $file "  \"rewired\": [json_list [lsort -unique $rewired]],"
puts $file "  \"tapped\": \[\],"
puts $file "  \"spares\": \"eco_metal_spare_*\""
puts $file "\}"
close $file

# spares used, by type and group, and their reach
# The reach of a used spare is its longest connection: over its signal pins, the distance
# to the nearest other pin on the same net.
proc reach {inst} {
    set longest 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK RESET_B SCE}} continue
        set nearest ""
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set gap [distance $inst [$other getInst]]
            if {$nearest eq "" || $gap < $nearest} {
                set nearest $gap
            }
        }
        if {$nearest ne "" && $nearest > $longest} {
            set longest $nearest
        }
    }
    expr {$longest / 1000.0}
}
set file [open $work_dir/spares.rst w]
puts $file "Spares used"
puts $file "==========="
puts $file ""
puts $file "Each cell of the synthesized patch, the spare that it took, and its reach: over its"
puts $file "signal pins, the Manhattan distance in um to the nearest other pin on the same net."
puts $file ""
puts $file "======================  ===============  ====================  ======"
puts $file "Patch cell              Type             Spare                 Reach"
puts $file "======================  ===============  ====================  ======"
set farthest 0.0
foreach cell $patch_cells {
    lassign $cell name master pins
    set inst [dict get $taken $name]
    set gap [reach $inst]
    set farthest [expr {max($farthest, $gap)}]
    puts $file [format "%-22s  %-15s  %-20s  %6.1f" $name $master [$inst getName] $gap]
}
puts $file "======================  ===============  ====================  ======"
puts $file ""
set by_group {}
dict for {name inst} $taken {
    regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> group kind
    dict lappend by_group $group $kind
}
foreach group [lsort -dictionary [dict keys $by_group]] {
    puts $file "- $group: [join [lsort [dict get $by_group $group]] {, }]"
}

# The groups left whole, and the farthest register from one of them
set whole {}
foreach group $spare_groups {
    if {![dict exists $by_group $group]} {
        lappend whole [[$block findInst ${group}_flop0] getLocation]
    }
}
set far_register 0.0
set far_name ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match sg13g2_sdfrb* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set nearest ""
    foreach place $whole {
        lassign $place px py
        set gap [expr {hypot($x - $px, $y - $py)}]
        if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
        }
    }
    if {$nearest > $far_register} {
        set far_register $nearest
        set far_name [$inst getName]
    }
}
set far_register [expr {$far_register / 1000.0}]
puts $file ""
puts $file [format "%d of %d groups are left whole. The farthest register is %.1f um from one (%s)." \
    [llength $whole] [llength $spare_groups] $far_register $far_name]
close $file

# summary
set after [eco_figures]
dict for {figure value} $before {
    puts [format "eco_metal %-24s %12s -> %s (new wires routed, not yet extracted)" "$figure:" $value [dict get $after $figure]]
}
puts "eco_metal changes: 0 cells added, 0 removed, 0 resized, 0 moved, [llength [lsort -unique $rewired]] pins rewired,\
    [dict size $taken] spares used in [dict size $by_group] groups with a reach up to [format %.1f $farthest] um,\
    $rerouted nets rerouted"
puts [format "eco_metal spares: %d of %d groups left whole, farthest register %.1f um from one (%s)" \
    [llength $whole] [llength $spare_groups] $far_register $far_name]
