# okenite-cg: timing of the metal-only ECO on its extracted layout, as the repair pass of
# release 1.2 times it

set corners {slow fast}
source flow/setup.tcl
source flow/timing.tcl
source flow/eco_steps.tcl

set ::clock_tree_built 1
load_stage eco_metal

set work_dir $build_dir/eco_metal
eco_scenes $work_dir/after

# The spares are weak cells up to 150 um from their logic, so every path through a patch
# net is read. Hold at the fast corner keeps the specification's margin of 20 ps; a miss
# stops the stage, since only a spare buffer may mend it.
set hold_margin 0.02
set patch_nets [get_nets eco_metal_*]
foreach scene {slow fast shift_slow shift_fast} {
    report_checks -through $patch_nets -path_delay max -scene $scene -group_path_count 3 \
        -fields {slew cap fanout} -digits 4
    report_checks -through $patch_nets -path_delay min -scene $scene -group_path_count 3 \
        -fields {slew cap fanout} -digits 4
}
set misses {}
dict for {figure value} [eco_figures] {
    puts [format "eco_metal check %-24s %s" "$figure:" $value]
    set slack [lindex $value 0]
    if {[string match "setup*" $figure] && $slack < 0} {
        lappend misses $figure
    }
    if {[string match "hold*fast" $figure] && $slack < $hold_margin} {
        lappend misses $figure
    }
    if {[string match "hold*" $figure] && $slack < 0} {
        lappend misses $figure
    }
}
foreach scene {slow fast shift_slow shift_fast} {
    foreach {delay check} {max setup min hold} {
        set path [lindex [find_timing_paths -through $patch_nets -path_delay $delay -scene $scene] 0]
        if {$path ne ""} {
            puts [format "eco_metal check patch %-11s %-5s %.4f ns at %s" $scene $check \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
}
if {[llength [lsort -unique $misses]]} {
    error "eco_metal check: [join [lsort -unique $misses] {, }] below the limit"
}
