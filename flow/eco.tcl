# okenite-cg post-route repair of slew, load, setup and hold

set corners {slow fast}
source flow/setup.tcl
source flow/timing.tcl
source flow/eco_steps.tcl
source tools/repair_options.tcl

# A grade that names eco_parasitics times the routed layout on sign-off's parasitics,
# which the flow extracts and scales ahead of this stage, and reads it as sign-off does.
# Otherwise the stage extracts nominal wires itself.
if {$eco_parasitics eq ""} {
    load_stage routed
    time_both_modes
} else {
    set ::clock_tree_built 1
    load_stage routed
    eco_scenes $eco_parasitics
}

set block [ord::get_db_block]
set stage eco
if {[info exists ::env(ECO_STAGE)]} {
    set stage $::env(ECO_STAGE)
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]
}

proc net_pins {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $nets
}

# Pins of pads, bond pads and SRAMs are left out of the counts. The board load lies beyond
# the output pads' own limits, and the SRAM's Liberty gives A_DOUT a capacitance limit of
# 6.4e-14 in a library counted in pF, which every load breaks. No repair may change them.
set fixed_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover] || [$master isBlock]} {
        dict set fixed_cells [string map {\\ ""} [$inst getName]] 1
    }
}

proc limit_violations {limit} {
    global fixed_cells
    sta::redirect_string_begin
    report_check_types -max_$limit -violators
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)/[^/\s]+\s.*\(VIOLATED\)$} $line -> cell] && ![dict exists $fixed_cells $cell]} {
            incr count
        }
    }
    return $count
}

proc eco_figures {} {
    set figures {}
    foreach scene {slow fast shift_slow shift_fast} {
        dict set figures "setup WNS $scene" [format "%.3f ns" [worst_slack -max -scene $scene]]
        dict set figures "setup TNS $scene" [format "%.3f ns" [total_negative_slack -max -scene $scene]]
        dict set figures "hold WNS $scene" [format "%.3f ns" [worst_slack -min -scene $scene]]
        dict set figures "hold TNS $scene" [format "%.3f ns" [total_negative_slack -min -scene $scene]]
    }
    foreach limit {slew capacitance fanout} {
        dict set figures "max $limit violations" [limit_violations $limit]
    }
    return $figures
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [net_pins]

# planted edit of the fault test
if {[info exists ::env(ECO_EDIT)]} {
    source $::env(ECO_EDIT)
}

# forwarded clock
# The pad's input pin is measured at 10 to 90% of the swing, so the mux's edge reads a
# third slower there, over the clock-path limit on the grade's first layouts (0.2332 ns).
# As from release 1.1, a buffer beside the mux drives the pin.
if {$forwarded_clock_buffer} {
    set pad_pin [$block findITerm u_pad_vid_clk_out/c2p]
    set clock_net [$pad_pin getNet]
    set pad [$pad_pin getInst]
    $clock_net setDoNotTouch 0
    $pad setDoNotTouch 0
    lassign [[$block findInst u_mux_vid_clk.u_cell] getLocation] mux_x mux_y
    set clock_buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins u_pad_vid_clk_out/c2p \
        -buffer_name vid_clk_out_buffer -net_name vid_clk_out_pad \
        -location [list [expr {$mux_x / 1000.0 + 6}] [expr {$mux_y / 1000.0}]]]
    $clock_net setDoNotTouch 1
    $pad setDoNotTouch 1
    [$pad_pin getNet] setDoNotTouch 1
    [$block findInst [get_full_name $clock_buffer]] setDoNotTouch 1
}

# before
if {$eco_parasitics eq ""} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extraction_options
}
foreach scene {slow fast shift_slow shift_fast} {
    report_corner_slacks $scene
}
set before [eco_figures]

# margins
# The flow extracts nominal wires at both corners, while sign-off takes 1.12 times the
# capacitance at the slow corner and 0.88 times at the fast one. Setup therefore reads
# worse here than at sign-off (1.007 against 1.088 ns on run 9's layout) and is repaired
# to 0. Hold at the fast corner reads better here, by 20 ps on run 9's worst path and by
# 61 ps on a scan input path of run 11 (+0.032 here, -0.029 ns at sign-off), so hold is
# repaired to 0.1 ns, the margin of the routing stage. On sign-off's parasitics a grade
# sets margins of its own.
set setup_margin $eco_setup_margin
set hold_margin $eco_hold_margin

# repair
# repair_design runs only where a limit is broken, since it also buffers reset nets
# against crosstalk, which no limit asks for.
global_route -start_incremental

# clock nets over their slew limit
# The tree builder prices its wires before routing, and the repair commands leave clock
# nets alone, so a tree net whose route came out long can hold its loads over the
# clock-path limit. Such a net's loads are grouped: two loads within clock_split_reach of
# each other share a group. Each group whose centre lies farther than that from the
# driver gets a buffer of the tree's leaf strength midway between them, which takes the
# group off the long wire. The timing repair below then sees the new delays.
proc clock_slew_nets {} {
    global block fixed_cells
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/([^/\s]+)\s.*\(VIOLATED\)$} $line -> cell pin] || [dict exists $fixed_cells $cell]} {
            continue
        }
        set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $cell]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && $net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}

proc split_clock_net {net} {
    global block dbu clock_split_reach
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    # groups by single linkage
    set groups [lmap iterm $loads {list $iterm}]
    set reach [expr {$clock_split_reach * $dbu}]
    set joined 1
    while {$joined} {
        set joined 0
        for {set i 0} {$i < [llength $groups] && !$joined} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $groups] && !$joined} {incr j} {
                foreach a [lindex $groups $i] {
                    lassign [$a getAvgXY] found ax ay
                    foreach b [lindex $groups $j] {
                        lassign [$b getAvgXY] found bx by
                        if {abs($ax - $bx) + abs($ay - $by) <= $reach} {
                            set joined 1
                        }
                    }
                }
                if {$joined} {
                    set groups [lreplace [lreplace $groups $j $j] $i $i [concat [lindex $groups $i] [lindex $groups $j]]]
                }
            }
        }
    }
    set buffers 0
    foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
        if {$distance <= $reach} {
            continue
        }
        set pins [lmap iterm $group {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        set x [expr {($driver_x + $centre_x) / 2.0 / $dbu}]
        set y [expr {($driver_y + $centre_y) / 2.0 / $dbu}]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pins] \
            -location [list $x $y] -buffer_name clock_split -net_name clock_split]
        set inst [$block findInst [get_full_name $buffer]]
        set output [[$inst findITerm X] getNet]
        $output setSigType CLOCK
        puts [format "eco: clock net %s split, buffer %s at (%.1f, %.1f) um for %d loads %.1f um from the driver" \
            [$net getName] [$inst getName] $x $y [llength $group] [expr {$distance / double($dbu)}]]
        incr buffers
    }
    return $buffers
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set split_nets [clock_slew_nets]
foreach net $split_nets {
    if {![split_clock_net $net]} {
        puts "eco: clock net [$net getName] is over its slew limit with no group beyond $clock_split_reach um"
    }
}
puts "eco: [llength $split_nets] clock nets over their slew limit before the split"

if {[dict get $before "max slew violations"] || [dict get $before "max capacitance violations"]
    || [dict get $before "max fanout violations"]} {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin {*}$eco_setup_options
repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options

# SRAM inputs over their slew limit
# The counts above leave SRAM pins out for the output capacitance limit, but sign-off
# judges the slew at an SRAM's inputs. On the derivative's first layout of release 3.3 a
# 1-drive buffer drove a line buffer's A_DIN[59] over 479 um, 8.7 ps over the limit, and
# repair_design would also rebuffer the reset and tie nets. The driver of such a pin takes
# the next drive strength of its cell instead, up to four times.
proc sram_input_slew_violators {} {
    global block
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/([^/\s]+)\s.*\(VIOLATED\)$} $line -> cell pin]} {
            continue
        }
        set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $cell]]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getIoType] eq "INPUT"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc stronger_master {master} {
    if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem drive]} {
        return NULL
    }
    foreach factor {2 4} {
        set stronger [[ord::get_db] findMaster $stem[expr {$drive * $factor}]]
        if {$stronger ne "NULL"} {
            return $stronger
        }
    }
    return NULL
}

for {set pass 0} {$pass < 4} {incr pass} {
    set violators [sram_input_slew_violators]
    if {![llength $violators]} {
        break
    }
    foreach iterm $violators {
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver getIoType] ne "OUTPUT"} {
                continue
            }
            set cell [$driver getInst]
            set stronger [stronger_master [$cell getMaster]]
            if {$stronger ne "NULL"} {
                puts "eco: [$cell getName] [[$cell getMaster] getName] -> [$stronger getName] for\
                    [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                $cell swapMaster $stronger
            }
        }
    }
}

# legalize new, resized and moved cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# changes against the routed design
set added 0
set resized 0
set moved 0
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        dict set changed_cells $name 1
        continue
    }
    lassign [dict get $cells_before $name] master origin orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        dict set changed_cells $name 1
    }
    if {$origin ne [$inst getOrigin] || $orient ne [$inst getOrient]} {
        incr moved
        dict set changed_cells $name 1
    }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]

set changed_nets {}
dict for {name pins} [net_pins] {
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $changed_cells [string range $pin 0 [string last / $pin]-1]]} {
            set changed 1
        }
    }
    if {$changed} {
        lappend changed_nets [$block findNet $name]
    }
}

# route the changed nets
if {[llength $changed_nets]} {
    foreach net $changed_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $build_dir/${stage}_drc.rpt -verbose 1
    check_antennas -report_file $build_dir/${stage}_antenna.rpt
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage $stage

# after
# On sign-off's parasitics the layout after the stage is extracted and timed by the flow.
if {$eco_parasitics eq ""} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extraction_options
    foreach scene {slow fast shift_slow shift_fast} {
        report_corner_slacks $scene
    }
    set after [eco_figures]
    report_checks -path_delay max -scenes slow -group_path_count 3 -format end
    report_checks -path_delay min -scenes fast -group_path_count 3 -format end
    dict for {figure value} $before {
        puts [format "eco %-30s %10s -> %s" "$figure:" $value [dict get $after $figure]]
    }
} else {
    dict for {figure value} $before {
        puts [format "eco %-30s %10s before" "$figure:" $value]
    }
}

# summary
puts "eco changes: $added cells added, $resized resized, $moved moved, $removed removed,\
    [llength $changed_nets] nets rerouted"
