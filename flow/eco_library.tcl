# okenite-cg: timing ECO of the released layout for the kit's current cell Liberty

set corners {slow fast}
source flow/setup.tcl
source flow/timing.tcl
source tools/eco_library_options.tcl
load_stage final

set block [ord::get_db_block]
set stage eco_library
set spef_dir $build_dir/$stage

# scenes
# Both modes at both corners, each with the parasitics that sign-off gives its corner:
# maximum RC at the slow one and minimum at the fast one. The scenes that the corners
# made get the same files, so that no scene is timed without wires.
foreach {corner rc} {slow rc_max fast rc_min} {
    read_spef -corner $corner $spef_dir/start_$corner.spef
    read_spef -name $rc $spef_dir/start_$corner.spef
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
    set_propagated_clock [all_clocks]
}
proc scene_figures {} {
    set figures {}
    foreach scene {slow fast shift_slow shift_fast} {
        dict set figures "setup WNS $scene" [format "%.4f ns" [worst_slack -max -scene $scene]]
        dict set figures "hold WNS $scene" [format "%.4f ns" [worst_slack -min -scene $scene]]
        dict set figures "hold TNS $scene" [format "%.4f ns" [total_negative_slack -min -scene $scene]]
    }
    return $figures
}
set before [scene_figures]

# released cells
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}
set net_pins_before {}
foreach net [$block getNets] {
    dict set net_pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# fillers
# The fillers come out while the new cells find their sites. Each one that no new cell
# covers goes back afterwards with its name and place, and the gaps left get new fillers.
set fillers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

# forwarded clock
# The pad's input pin (37 fF) is measured at 10 to 90% of the swing, so the mux's edge
# reads a third slower there. A buffer between the mux and the pad gives that pin margin
# against the clock-path limit; the mux itself is the kit's largest.
set pad_pin [$block findITerm u_pad_vid_clk_out/c2p]
set clock_net [$pad_pin getNet]
set pad [$pad_pin getInst]
$clock_net setDoNotTouch 0
$pad setDoNotTouch 0
set mux_origin [[$block findInst u_mux_vid_clk.u_cell] getLocation]
set clock_buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins u_pad_vid_clk_out/c2p \
    -buffer_name vid_clk_out_buffer -net_name vid_clk_out_pad \
    -location [list [expr {[lindex $mux_origin 0] / 1000.0 + 6}] [expr {[lindex $mux_origin 1] / 1000.0}]]]
$clock_net setDoNotTouch 1
$pad setDoNotTouch 1
[$pad_pin getNet] setDoNotTouch 1
[$block findInst [get_full_name $clock_buffer]] setDoNotTouch 1

# hold
# Repaired at both corners in both modes, against the kit's revision, whose hold figures
# lie below the platform's at every corner. The margin stands against sign-off's own
# figures, which these parasitics reproduce.
set hold_margin 0.02
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}$eco_library_hold_options

# legalize the new cells only
set status {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}

# changes
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
        lappend added $inst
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
foreach inst [concat $added [lmap name $resized {$block findInst $name}]] {
    lappend covered [$inst getBBox]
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
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setOrigin {*}$origin
    $inst setPlacementStatus PLACED
    if {[overlaps [$inst getBBox] $covered]} {
        odb::dbInst_destroy $inst
        lappend fill_removed $name
    }
}
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# supplies of the new cells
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

# summary
set after [scene_figures]
dict for {figure value} $before {
    puts [format "eco_library %-24s %12s -> %s (placement estimates for new wires)" "$figure:" $value [dict get $after $figure]]
}
set fill_added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ECO_FILLER_*]]
puts "eco_library changes: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
    [llength $fill_removed] fillers removed under them and $fill_added placed in the gaps,\
    [llength $changed_nets] nets rerouted"
puts "eco_library resized: $resized"
puts "eco_library fillers removed: $fill_removed"
