# okenite-cg hand-off views of the finished chip, one corner and mode a session
#
# VIEW_CORNER (slow, typ or fast) and VIEW_MODE (func or shift) name the session, VIEW_DIR
# the folder. Each session has that corner's libraries alone, so that no view takes another
# corner's delays. The Liberty model of each corner is the functional mode's, from the
# parasitics that OpenRCX extracts with the platform's rules. Those rules have one set of
# values, so the SPEF is the same at every corner and is written once, with the abstract
# LEF, in the slow functional session. Each mode's constraints are written as read.

set corners [list $::env(VIEW_CORNER)]
source flow/setup.tcl
set view_dir $::env(VIEW_DIR)
set corner [lindex $corners 0]
set mode $::env(VIEW_MODE)

read_def $build_dir/final.def
read_sdc constraints/$mode.sdc
write_sdc $view_dir/okenite_chip_$mode.sdc
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    if {$corner eq "slow"} {
        write_spef $view_dir/okenite_chip.spef
        write_abstract_lef -bloat_occupied_layers $view_dir/okenite_chip.lef
    }
    write_timing_model -library_name okenite_chip_$corner -corner $corner $view_dir/okenite_chip_$corner.lib
}
puts "views: $corner $mode written to $view_dir"
