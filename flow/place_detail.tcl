# okenite-cg buffering and detailed placement

source flow/setup.tcl
load_stage scan_stitch

# ties
# The SRAMs' test and mask pins, unreset flops and the spare video mux inputs are tied.
# Each tied pin gets a tie cell of its own, the hand-placed muxes too.
repair_tie_fanout -dont_touch_loads

# buffering
# Both modes hold scan_en constant, and repairs leave a constant net alone. Lift the case
# analysis while buffering, so that the scan enable gets a tree within the fanout limit
# of 8 like any other net, then put it back.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup
# A first setup repair on placed wires, ahead of the clock tree. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_group_slacks
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout}

save_stage placed
