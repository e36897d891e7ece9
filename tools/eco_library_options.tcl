# okenite-cg: options of laypnr's own for the library ECO on the released layout

# Hold repair pads only the ends that miss its margin and moves no cell that stands.
set eco_library_hold_options {-hold_missed_only -skip_placing_again -skip_cell_moves}
