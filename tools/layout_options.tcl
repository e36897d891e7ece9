# okenite-cg: options of laypnr's own that the layout scripts pass to OpenROAD's commands

# The tree builder spends skew on timing unless it is bounded. Its leaves aim at 83.6 ps,
# the pace that it takes from the libraries. Without -max_slew it aims at the clock-path
# limit of the constraints instead (167 ps, LPN-0154), and in a trial of the clock tree
# stage on run 9's placement that tree came 0.17 ns later, with 0.49 ns less setup slack
# and 205 more hold buffers.
set clock_tree_options {-max_skew 0.2 -max_slew 0.0836}
