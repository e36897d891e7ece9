# okenite-cg: options of laypnr's own that the layout scripts pass to OpenROAD's commands

# The tree builder spends skew on timing unless it is bounded. Its leaves aim at 130 ps,
# and the tree takes 2-, 4- and 8-drive buffers alone. At 83.6 ps, the pace that laypnr
# takes from the libraries, the core tree on release 2.1's placement had 5,498 cells in 23
# levels, 3.48 to 3.58 ns late, with 91,000 um2 of clock cells and 28,200 um2 of hold cells
# behind it. On the same placement the tree below had 4,033 cells in 16 levels, 2.67 to
# 2.80 ns late, with 59,300 and 19,200 um2. The builder does not improve steadily with the
# aim: 100 ps gave a tree of 23 levels and 82,200 um2, and 110 to 150 ps gave 61,000 to
# 73,000 um2. Without -max_slew it aims at the clock-path limit of the constraints instead
# (167 ps, LPN-0154), and in a trial of the clock tree stage on run 9's placement that tree
# came 0.17 ns later, with 0.49 ns less setup slack and 205 more hold buffers.
set clock_tree_options {-max_skew 0.2 -max_slew 0.130 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}}

# Setup repair behind the tree first sizes all cells together, most of them on paths that
# already meet. With the grade's SRAM clocks 1.0 ns early it resized 12,611 cells, 10,178
# of them up, and added 0.5% to the area for slack that it did not need (0.62 ns on
# placement estimates against its margin of 0.2 ns). -few_cells keeps it to the cells of
# failing paths, which ended at 0.30 ns with 4,800 um2 less.
set clock_tree_setup_options {-few_cells}
