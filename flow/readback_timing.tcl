# okenite-cg read-back: the hand-off netlist with one corner's SPEF and one mode's SDC

set view_dir $::env(VIEW_DIR)
foreach library $::env(VIEW_LIBRARIES) {
    read_liberty $library
}
read_verilog $view_dir/okenite_chip.v
link_design okenite_chip
read_spef $view_dir/okenite_chip_$::env(VIEW_CORNER).spef
read_sdc $view_dir/okenite_chip_$::env(VIEW_MODE).sdc

report_parasitic_annotation
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
