# okenite-cg hand-off views of the finished chip, one corner a session
#
# VIEW_CORNER (slow, typ or fast) names the session, VIEW_SPEF sign-off's parasitics of
# that corner and VIEW_DIR the folder. Each session has that corner's libraries alone, so
# that no view takes another corner's delays. The Liberty model is the functional mode's.

set corners [list $::env(VIEW_CORNER)]
source flow/setup.tcl
set view_dir $::env(VIEW_DIR)
set corner [lindex $corners 0]

read_def $::env(VIEW_DEF)
read_sdc $func_sdc

# The model's arcs must hold the clock trees and the wires that sign-off timed. Clocks
# stay ideal unless they are propagated, and an extraction in this session would reach
# the timer only through a SPEF, so sign-off's SPEF of the corner is read instead.
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
write_timing_model -library_name okenite_chip_$corner -corner $corner $view_dir/okenite_chip_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/okenite_chip.lef
}
puts "views: $corner written to $view_dir"
