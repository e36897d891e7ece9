# okenite-cg: layout settings of the 135 MHz speed grade

set func_sdc constraints/func135.sdc

# spare groups and reset trees stand between the scan chains and detailed placement
set stage_inputs {placed reset_tree}

# floorplan
set floorplan_additions {flow/channel_mouths.tcl}

# Hold is repaired to 0.05 ns on estimated wires, and to the post-route stage's own margin
# on the extracted layout. The kit's cell Liberty (revision 0.1.4) bounds input pin
# capacitance, and at 0.1 ns the early repairs of the first layout put 7,666 hold cells
# (79,365 um2, a point of utilization) into it, against 4,269 in release 1.0.
set early_hold_margin 0.05
