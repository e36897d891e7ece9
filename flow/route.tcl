# okenite-cg global and detailed routing

set corners {slow fast}
source flow/setup.tcl
source flow/timing.tcl
source tools/repair_options.tcl
load_stage cts
time_both_modes

# global route
# Capacity held back on each layer for the detailed router. Metal1 is mostly cell pins
# and rails, Metal2 takes every via down to them, and Metal4 and Metal5 keep most of
# theirs. The global router stops with an error where a gcell edge needs more tracks
# than it has.
set_global_routing_layer_adjustment Metal1 0.6
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_report_file $build_dir/congestion.rpt -verbose

# timing on global routes
estimate_parasitics -global_routing
foreach scene {slow fast shift_slow shift_fast} {
    report_corner_slacks $scene
}

global_route -start_incremental
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin $early_hold_margin

# far tie loads
# Ties that detailed placement shared among neighbours can end up far from a load once
# the clock tree and the repairs have moved cells. Such a load gets a tie of its own.
# The spare groups' own ties are left as they stand, but a design tie that placement
# named after a spare cell is treated as any other, and its new ties drop the spare
# prefix so that no check counts them as spares.
proc tie_output {tie} {
    set master [[$tie getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
        return ""
    }
    $tie findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
}

proc far_tie_loads {} {
    global tie_reach
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set far {}
    foreach tie [$block getInsts] {
        set output [tie_output $tie]
        if {$output eq "" || [string match spare_*_tie_* [$tie getName]]} continue
        lassign [$output getAvgXY] found tie_x tie_y
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found load_x load_y
            if {abs($load_x - $tie_x) + abs($load_y - $tie_y) > $tie_reach * $dbu} {
                lappend far [list $tie $iterm]
            }
        }
    }
    return $far
}

proc move_tie_load {iterm net} {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $load setDoNotTouch $kept
}

if {$whole_tie_nets} {
    set block [ord::get_db_block]
    set retied 0
    foreach far [far_tie_loads] {
        lassign $far tie iterm
        set output [tie_output $tie]
        set base [$tie getName]
        if {[string match spare_* $base]} {
            set base tie_$base
        }
        set own [odb::dbInst_create $block [$tie getMaster] ${base}_far_$retied]
        set net [odb::dbNet_create $block ${base}_far_net_$retied]
        move_tie_load $iterm $net
        [$own findITerm [[$output getMTerm] getName]] connect $net
        lassign [$iterm getAvgXY] found load_x load_y
        $own setLocation [expr {round($load_x)}] [expr {round($load_y)}]
        $own setPlacementStatus PLACED
        incr retied
    }
    puts "ties: $retied far loads given ties of their own"
    global_connect
}
detailed_placement

# Legalizing the new ties beside an SRAM's tied pins, where the rows are full, moved some
# of them out of reach again. Such a load takes the nearest tie of the same kind below
# Liberty's fanout limit of 8, which moves no cell. Beside the banks' 64 tied mask pins
# the nearest such tie can stand over 60 um away, so it may reach up to 75 um, 5 um
# inside the final stage's bound.
set tie_share_reach 75.0
if {$whole_tie_nets} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set shared 0
    foreach far [far_tie_loads] {
        lassign $far tie iterm
        lassign [$iterm getAvgXY] found load_x load_y
        set best ""
        foreach other [$block getInsts] {
            if {[$other getMaster] ne [$tie getMaster] || [string match spare_*_tie_* [$other getName]]} continue
            set output [tie_output $other]
            set loads [llength [lmap pin [[$output getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]
            if {$loads >= 8} continue
            lassign [$output getAvgXY] found tie_x tie_y
            set distance [expr {abs($load_x - $tie_x) + abs($load_y - $tie_y)}]
            if {$distance <= $tie_share_reach * $dbu && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance [$output getNet]]
            }
        }
        if {$best eq ""} {
            error "ties: no tie within $tie_share_reach um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set old_net [$iterm getNet]
        move_tie_load $iterm [lindex $best 1]
        incr shared

        # a tie left with no load goes
        if {![llength [lmap pin [$old_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
        }
    }
    puts "ties: $shared far loads moved to a nearer tie"
}
check_placement -verbose
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
foreach scene {slow fast shift_slow shift_fast} {
    report_corner_slacks $scene
}

# detailed route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build_dir/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/antenna.rpt

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage routed

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extraction_options
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_taps slow
report_clock_taps fast
foreach scene {slow fast shift_slow shift_fast} {
    report_corner_slacks $scene
}
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
