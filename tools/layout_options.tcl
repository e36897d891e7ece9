# okenite-cg: options of laypnr's own that the layout scripts pass to OpenROAD's commands

# The tree builder spends skew on timing unless it is bounded.
set clock_tree_options {-max_skew 0.2}
