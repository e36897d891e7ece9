# okenite-cg: board and derates, shared by every mode

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
set_load 5.0 [all_outputs]
set_input_transition 0.5 [all_inputs]

# The clock pads' outer pins are held to the clock-path slew limit in the pads' own
# measure, from 10% to 90%. The 0.15 ns here reads 0.20 ns there, and 0.228 ns with the
# 1.6 pF of the bond pad extracted. The board must drive each clock with that sharper
# edge (the specification, section Floorplan and clocking).
set_input_transition 0.15 [get_ports {core_clk pix_clk host_clk}]
