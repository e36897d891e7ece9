# okenite-cg: layout settings of the 64-tile derivative

# coverage banks
# The 1024x64's read data leaves 7.27 to 7.41 ns after its clock at the slow corner, 0.86 ns
# later than the 512x64's, so its clock pin is taken 0.8 ns ahead of the mean register leaf
# instead of 0.5 ns. The outline store and the line buffers keep 0.5 ns.
set bank_sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set bank_clock_lead 0.8

# The earlier tree nets lie farther apart, and bank 1 took its tap from one 597 um away.
# Driven by a 4-drive buffer, that wire gave its clock pin 0.238 ns at the slow corner, over
# the clock-path limit of 0.232 ns, while taps within 250 um gave 0.104 ns or less. A tap
# farther away gets an 8-drive buffer. Kept within 250 um, bank 1 found no net earlier
# than 0.44 ns ahead of the leaves.
set sram_tap_reach 250.0

# tie nets
# Global placement's repair built the reset pins' tie net into chains of 1-drive buffers
# across hundreds of microns, over the slew limit at sign-off. Kept whole there, the net
# gets its ties at the loads in detailed placement, and repair_design shares each tie
# among neighbours.
set whole_tie_nets 1

# spare groups and reset trees stand between the scan chains and detailed placement
set stage_inputs {placed reset_tree}

# outline
# The utilization rule sets the core at the derivative's RTL freeze. Its synthesis holds
# 58,296 cells, 1.2376 mm2 of standard cells. Release 2.0's layout held more cell area than
# its synthesis: 1.6016 mm2 routed, spares left out, against 1.1466 mm2 synthesized, a
# ratio of 1.397. At that ratio the derivative's cells come to 1.729 mm2, which asks for
# 1.729 / 0.52 = 3.324 mm2 of free core. The eight 1024x64 banks and three 512x64 strips
# with their halos keep 8 x 824.48 x 356.46 + 3 x 824.48 x 211.34 um = 2.874 mm2 from
# cells, so the core needs 6.198 mm2, a square of 2,490 um. On the row grid a 2,490.8 um
# core leaves 3.321 mm2 free (52.05%), and the core is 2,492.8 um, whose 659 rows leave
# 3.335 mm2 (51.8% at the ratio).
set grade_core_size 2492.8

# The die keeps release 2.0's 370 um from core edge to die edge, less 0.4 um. With the core
# edge on 370.08 um the south-west corner pad's VDD and VSS connections to the core ring ran
# 4.95 um apart over 50.08 um of TopMetal2 (TM2.bR); at 369.6 um they overlap by 49.6 um.
# The die is then 2,492.8 + 2 x 369.6 = 3,232 um.
set grade_core_margin 49.6

# floorplan
# Release 2.0's rows with taller bank rows and no north band: the outline store's halo
# meets the core's top row. Channels of 189 um (189 to 192.8 um on the row grid) leave
# 0.3 um at the top. The spine is 230 um and the side bands about 306 um. With release
# 2.0's spine of 190 um the routing stage's global route left 33 gcell edges a track over,
# most where the spine meets channel B, and setup kept 0.319 ns after routing. At 230 um
# two builds with different SRAM taps left 12 and 29 edges, at that junction and at the
# north-east corner of bank 1, and kept 0.440 and 0.378 ns. Every such edge has free
# tracks, and detailed routing ends clean.
#
# The placer puts the glyph cache in row A's east strip and the scan converter in the east
# band beside rows B and C and in channel B. Fenced into row A's east strip and channel A,
# the scan converter pushed the glyph cache and the bank wrappers apart, and placement
# ended 1.374 ns short (bank read -0.574 ns), so no unit is fenced.
set grade_south_band 60.0
set grade_channel 189.0
set grade_spine 230.0

# The floorplan check asks for no north band, since these rows leave none.
set check_north_band 0.0

# pin edge ends
# Global routing left its crowded gcell edges where the channels' bank buses meet the
# spine and the side bands, within about 120 um of the ends of the pin edges, and beside
# a bank's side where wires round its corner. Cells there are held to 40% density, in
# boxes 120 um along each pin edge and 120 um out past its end, 40 um into the channel and
# 40 um down the bank's side. Boxes 120 um down the sides left one edge over instead of
# two, but pushed the registers beside the banks away from their spare groups, one of
# them 150.4 um from the nearest, over the 150 um of the spare reach.
set grade_pin_end_density 40
set grade_pin_end_box {120 120 40 40}

# Two arrangements were placed on this core with 190 um between the bank columns, each to
# detailed placement with spares and reset trees, then routed globally. A is the rows
# above. B stood the banks upright (R90 and R270) in two tiers of four, each pair facing a
# 188 um vertical channel (banks 0 and 1 over 6 and 7 in the west column, 2 and 3 over 4
# and 5 in the east one), with the outline store at the north-west and the line buffers at
# the south, all eleven strips and 250 um side bands inside the core.
#
#   figure at placement                        A, rows          B, upright
#   bank SRAM pin nets, placed length          49.2 mm          57.4 mm
#   longest bank input net                     474 um           298 um
#   all nets, placed length                    5.29 m           5.13 m
#   global route, edges over adjusted capacity 6 (6 tracks)     9 (9 tracks)
#   global route length                        7.67 m           7.39 m
#   gcells at 90% or more (OpenROAD's route)   2,968            2,448
#   core registers, setup                      +0.211 ns        +0.143 ns
#   tag lookup, key to hit                     +0.471 ns        +0.390 ns
#   bank read, tap 0.8 ns early                +0.775 ns        +0.784 ns
#   spare groups                               159              180
#   Metal4 to Metal5 vias on one bank          1,904            36
#
# A is kept. Its bank buses are shorter and its lookup paths keep more slack. B's shorter
# total wire does not pay for its grid: upright, the banks' Metal4 supply pins run along
# the Metal5 straps instead of across them, so the straps reach each upright bank with 36
# vias, against 1,904 on a bank in rows.

# hold repair first
# The worst core register path of the first pass carried two delay cells at its D pin
# that setup repair had put there for a reset pad's hold in shift mode, before the hold
# repair padded the reset pad's own net. Hold repair now comes first.
set hold_before_setup 1

# repair margins
# As release 2.0: the post-route stage repairs setup and hold to 0.03 ns on sign-off's
# parasitics, and the stages before it repair hold only where it misses.
set early_hold_margin 0.0
set eco_parasitics $build_dir/eco/start
set eco_setup_margin 0.03
set eco_hold_margin 0.03
set forwarded_clock_buffer 1
