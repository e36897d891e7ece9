# okenite-cg: layout settings of the 135 MHz speed grade

set func_sdc constraints/func135.sdc

# spare groups and reset trees stand between the scan chains and detailed placement
set stage_inputs {placed reset_tree}

# floorplan
# The utilization rule sets the core at the grade's RTL freeze. Its first routed layouts
# on release 1.3's 2,240 um core held 1.608 to 1.620 mm2 of cells, spares left out, 52.3%
# of the free core: more hold cells than release 1.0 under revision 0.1.4, and a clock
# tree of buffers where release 1.0's had inverters. The rule asks for 1.620 / 0.52 =
# 3.115 mm2 of free core and 1.917 + 3.115 = 5.032 mm2 in all, a square of 2,243 um. The
# core is 2,260 um, 3.190 mm2 free, which keeps the 1.4 points of release 1.0 for the
# spread of repair. The die stays 3,000 um, and the core ring's margin to the pads shrinks
# from 60 to 50 um.
set grade_core_size 2260.0

# The TopMetal1 straps stand in pairs every 60 um, and their via stacks down to every
# Metal1 rail take tracks on Metal2 to Metal5. Global routing overflowed by one or two
# tracks only in gcells of an SRAM halo that holds such a pair, where the SRAMs' data
# turn out of the channels: the east column's west halo on the first layouts, and its
# east halo with the column 20 um further east. Moved 7 um east of the middle, both of
# its halos fall between two pairs, and the west column's already do.
set east_column_shift 7.0

# repair margins
# The post-route stage times the layout on sign-off's parasitics, which its figures match
# to a few picoseconds, and repairs setup and hold to 0.03 ns there: sign-off's bar, the
# 20 ps of hold that the grade keeps above it, and 10 ps for the stage's own wires. The
# stages before it repair only what misses on estimated wires. With 0.1 ns there, and 0.1
# on the flow's own extraction after routing, the first layout took 7,666 hold cells
# (79,365 um2, a point of utilization), against 4,269 in release 1.0.
set early_hold_margin 0.0
set eco_parasitics $build_dir/eco/start
set eco_setup_margin 0.03
set eco_hold_margin 0.03
set forwarded_clock_buffer 1

# tie nets
# Global placement's repair built the unreset registers' tie net into buffer chains on
# release 2.0's layout, and two tie nets stayed behind inverters. Kept whole there, as
# for the derivative, each net gets its ties at the loads in detailed placement.
set whole_tie_nets 1
