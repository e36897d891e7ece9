# okenite-cg: options of laypnr's own that the routing and post-route repair stages pass to OpenROAD's commands

# Extracted wires reach the timer at once only with -for_timing; without it they reach
# it only through write_spef and read_spef (LPN-0014).
set extraction_options {-for_timing}

# Repairs on the routed design place no crowded die again, and hold repair pads no end
# that meets its margin.
set eco_setup_options {-skip_placing_again}
set eco_hold_options {-hold_missed_only -skip_placing_again}
