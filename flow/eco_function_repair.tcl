# okenite-cg: timing repair of the functional ECO, on its routed and extracted layout

set corners {slow fast}
source flow/setup.tcl
source flow/timing.tcl
source flow/eco_steps.tcl
source tools/eco_library_options.tcl

set ::clock_tree_built 1
load_stage eco_function_patch

set block [ord::get_db_block]
set stage eco_function
set work_dir $build_dir/eco_function
source $work_dir/patch_record.tcl

eco_scenes $work_dir/patched
set before [eco_figures]
set cells [eco_cells]
set net_pins_before [eco_net_pins]
set fillers [eco_remove_fillers]
global_route -start_incremental

# repair
# Setup and hold at both corners in both modes, hold with the margin of release 1.1, on the
# parasitics of the patched layout as sign-off extracts them.
set hold_margin 0.02
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin {*}$eco_library_hold_options
eco_legalize_new $cells

# changes of this pass
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $cells $name] master origin orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {$origin ne [$inst getOrigin] || $orient ne [$inst getOrient]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "cells moved: [lrange $moved 0 9]"
}

set fill_removed [eco_fillers_back $fillers $cells ECO_FUNCTION_REPAIR_FILLER_]
set rerouted [eco_route_changed $net_pins_before $stage]
report_design_area
save_stage $stage
eco_write_netlist $stage

# change record
# Both passes against release 1.1: a cell that the patch added stays an added cell when
# the repair resizes it. Released pins that repair buffers drive are rewired, and the
# released nets that they read are tapped.
set patch_added [dict get $patch_record added]
set repair_added [lmap inst $added {$inst getName}]
set resized_released [lmap name $resized {if {$name in $patch_added} continue; set name}]
set rewired [dict get $patch_record rewired]
set tapped [dict get $patch_record tapped]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {![$iterm isOutputSignal]} {
            lappend tapped [$net getName]
            continue
        }
        foreach load [$net getITerms] {
            set load_name [[$load getInst] getName]
            if {[$load isOutputSignal] || $load_name in $patch_added || $load_name in $repair_added} continue
            lappend rewired $load_name/[[$load getMTerm] getName]
        }
    }
}
set file [open $work_dir/changes.json w]
puts $file "\{"
puts $file "  \"removed\": [json_list [dict get $patch_record removed]],"
puts $file "  \"added\": [json_list [concat $patch_added $repair_added]],"
puts $file "  \"resized\": [json_list $resized_released],"
puts $file "  \"rewired\": [json_list [lsort -unique $rewired]],"
puts $file "  \"tapped\": [json_list [lsort -unique $tapped]],"
puts $file "  \"spares\": \"spare_*\""
puts $file "\}"
close $file

# summary
set after [eco_figures]
dict for {figure value} $before {
    puts [format "eco_function %-24s %12s -> %s (repair cells' wires routed, not yet extracted)" "$figure:" $value [dict get $after $figure]]
}
set fill_added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ECO_FUNCTION*_FILLER_*]]
puts "eco_function changes: [expr {[llength $patch_added] + [llength $repair_added]}] cells added\
    ([llength $patch_added] of the patch, [llength $repair_added] by repair), [llength [dict get $patch_record removed]] removed\
    ([dict get $patch_record diodes_removed] of them antenna diodes), [llength $resized_released] released cells resized,\
    0 moved, [expr {[dict get $patch_record fill_removed] + [llength $fill_removed]}] fillers removed under new cells\
    and $fill_added placed in the gaps, [expr {[dict get $patch_record rerouted] + $rerouted}] nets rerouted"
puts "eco_function repair: [llength $repair_added] cells added, [llength $resized] resized: $resized"
