okenite-cg integration notes
============================

okenite-cg is a 3,000 um square die on IHP SG13G2 with one ring of 84 pads, 60 for signals and 24 for supplies. Release 3.0, the derivative with twice the glyph cache, is 3,232 um square with the same pads (section Release 3.0). Each pad cell has a 70 um bond pad outside it. The core runs from 1.2 V and the pad ring from 3.3 V. The chip takes three asynchronous clocks, a 16-bit host port and the two video references, and it drives 10-bit key and 20-bit 4:2:2 fill with a forwarded pixel clock. The interface document (okenite-cg interface) describes what the pins do. These notes add what the board and its bring-up need on top of that.

Release 1.3 changes the line reader and the blitter so that a reference that breaks the interface's rules for a moment disturbs only a line or two (section Starved lines), as a metal-only ECO on release 1.2's spare cells (section Spare cells). Every cell, fill and the supply layers stay as in release 1.2, and only signal wiring on Metal1 to Metal5 changes. Release 1.2 changes the pixel side's logic so that a starved line no longer disturbs the lines after it, as a functional ECO on release 1.1's layout, and adds the spare-cell groups. Pads, pin order, outline, clock trees and the place of every released cell stay as in release 1.1. Release 1.1 keeps the layout of release 1.0 and adds a timing ECO on it. The ECO added 32 hold buffers and an ``sg13g2_buf_4`` before the ``vid_clk_out`` pad, resized one cell and moved none. Release 1.1 is signed off under both revisions of the kit's core cell Liberty, the flow platform's 0.1.3 and the kit's own 0.1.4 (specification, section Cell Liberty). Measured figures come from run 17, the release 1.3 run (see its record), where a table names it, and from runs 16 and 15, the release 1.2 and 1.1 runs, where a table names those. Releases 1.2 and 1.3 move those figures by a few picoseconds at most, as the records of runs 16 and 17 show, but for the scan chain lengths and the supply figures, which are given for run 17. They are given under revision 0.1.4, with which the hand-off views are timed. Where revision 0.1.3 gives a different figure that matters to the board or to a chip that takes this block, both are given and each revision is named. Each table names the run that made its figures. Timing uses three corners:

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - VDD
     - IOVDD
     - temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typical
     - 1.20 V
     - 3.3 V
     - 25 C
   * - fast
     - 1.32 V
     - 3.6 V
     - −40 C

Release 2.0
-----------

Release 2.0 is the 135 MHz speed grade of the chip. A board sees no change at the pins: the die, the pads, their sites and order, every port budget, the board load and the video timing are those of release 1.3, so the same package and board serve both grades. The board supplies ``core_clk`` at 135 MHz instead of 120 MHz, with the same edge as the other clock inputs (section Board timing). ``pix_clk`` and ``host_clk``, the reset lengths in host and pixel clocks, scan shift at 25 MHz and the keyer's latency of 4 pixel clocks stay as they are. The figures of the other sections are release 1.3's unless a table names run 18, and this section gives the grade's own.

.. list-table:: Release 2.0 against release 1.3, revision 0.1.4
   :header-rows: 1

   * - figure
     - release 2.0 (run 18)
     - release 1.3 (run 17)
   * - core clock at the slow corner
     - 135 MHz, setup slack +0.093 ns
     - 120 MHz, setup slack +0.672 ns
   * - hold at the fast corner, both modes
     - +0.031 ns
     - +0.020 ns
   * - power, busy line
     - 57.3 mW (0.1.3: 57.0 mW)
     - 52.9 mW
   * - power, cold-cache line
     - 51.9 mW (0.1.3: 51.6 mW)
     - 46.8 mW
   * - static drop at 1.25 times the peak
     - 0.30% VDD and 0.28% VSS on the busy line, 0.31% on both on the cold-cache line (own); 0.24% at sign-off
     - at most 0.28%
   * - worst supply segment at 1.25 times the peak
     - 40.1% (VSS, TopMetal1, cold-cache line), 35.0% on the busy line; VDD Metal1 at most 31.9% (own)
     - 36.8% (VSS, TopMetal1, cold-cache line)
   * - pixel clock insertion, slow / typical / fast
     - 2.283 / 1.418 / 0.938 ns (own)
     - 2.384 / 1.487 / 0.992 ns
   * - video outputs against ``vid_clk_out``, output setup (slow) and hold (fast)
     - +1.462 ns and +0.302 ns
     - +1.343 ns and +0.351 ns
   * - scan chains
     - 16 chains of 171 to 1,135 registers
     - 16 chains of 171 to 1,137 registers
   * - spare groups
     - 161 groups of 11 cells, every register within 124.5 um of a whole group
     - 133 groups of 9 cells, 24 cells used by release 1.3's patch

Inside the chip the core is 2,260 um square instead of 2,240 um, the east SRAM column stands 7 um further east, and every cell is placed anew (specification, section Speed grade 135 MHz). The behaviour at the pins changes in two places, each a fix. Status bit 2 is now also set when a line end comes in the very cycle of line 0's last group write, where release 1.3 sent line 1 out empty without it. When a link reset asserts, a cache invalidation or an event already under way completes instead of being cut inside its cycle, and the parser takes no FIFO word in that cycle. The hand-off views of release 2.0 came from ``make views`` on its layout at its commit, timed with revision 0.1.4.

Release 3.0
-----------

Release 3.0 is a derivative of the chip with twice the glyph cache. A board sees a larger die, 3,232 um square instead of 3,000 um, with the same 84 pads on release 2.0's sides and in release 2.0's order, so a package for the larger die can keep release 2.0's pin-out. The pads are spaced anew, each side again split into equal shares. They stand 108 um apart on the west and south sides (98.3 um in release 2.0), about 103.7 um apart on the east side (94.4 um) and about 235.6 um apart on the north side (214.6 um). Every side keeps the supply pads of section Supplies, and the bond pad centres stay 105 um in from the die edge. The derivative's pad table is the second one in section Pads. Pins, port budgets, the board load, clock edges and video timing are those of release 2.0, but ``core_clk`` runs at 120 MHz, as in releases 1.0 to 1.3. The figures of the other sections are not the derivative's, and this section gives its own, from its release run (run 21).

.. list-table:: Release 3.0 against release 2.0, revision 0.1.4
   :header-rows: 1

   * - figure
     - release 3.0 (run 21)
     - release 2.0 (run 18)
   * - core clock at the slow corner
     - 120 MHz, setup slack +0.270 ns
     - 135 MHz, setup slack +0.093 ns
   * - hold at the fast corner, both modes
     - +0.032 ns
     - +0.031 ns
   * - power, busy line
     - 55.7 mW (0.1.3: 55.4 mW)
     - 57.3 mW (0.1.3: 57.0 mW)
   * - power, cold-cache line
     - 49.8 mW (0.1.3: 49.4 mW)
     - 51.9 mW (0.1.3: 51.6 mW)
   * - static drop at 1.25 times the peak
     - 0.28% VDD and 0.28% VSS on the busy line, 0.28% VDD and 0.31% VSS on the cold-cache line (own); 0.23% and 0.25% at sign-off
     - 0.30% VDD and 0.28% VSS on the busy line, 0.31% on both on the cold-cache line (own); 0.24% at sign-off
   * - worst supply segment at 1.25 times the peak
     - 37.7% (VDD, Metal1, busy line), 37.3% on the cold-cache line; VSS at most 34.5% (own)
     - 40.1% (VSS, TopMetal1, cold-cache line), 35.0% on the busy line; VDD Metal1 at most 31.9% (own)
   * - pixel clock insertion, slow / typical / fast
     - 2.273 / 1.408 / 0.930 ns (own)
     - 2.283 / 1.418 / 0.938 ns (own)
   * - video outputs against ``vid_clk_out``, output setup (slow) and hold (fast)
     - +1.448 ns and +0.305 ns
     - +1.462 ns and +0.302 ns
   * - scan chains
     - 16 chains of 171 to 1,210 registers
     - 16 chains of 171 to 1,135 registers
   * - spare groups
     - 169 groups of 16 cells, the farthest register 150.4 um from a whole group, 0.4 um over the 150 um target (own, after the release run)
     - 161 groups of 11 cells, every register within 124.5 um of a whole group

Inside the chip the core is 2,492.8 um square, 369.6 um in from each die edge, as the utilization rule set it at the derivative's RTL freeze (specification, section Derivative with a 64-tile cache (release 3.0)). It holds eleven SRAMs. The eight coverage banks are ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros of 784.48 × 336.46 um with eight tiles each, and the outline store and the two line buffers stay ``RM_IHPSG13_1P_512x64_c2_bm_bist``. They keep release 2.0's six rows of two strips with a spine between the columns, but without the logic band along the north edge. The 1024x64 gives its read data 7.27 to 7.41 ns after its clock at the slow corner, 0.86 ns later than the 512x64. We therefore take the coverage banks' clocks from the tree 0.8 ns ahead of the register leaves, and the other three SRAMs' 0.5 ns ahead as in release 2.0.

The cache holds 64 tiles in 16 sets of four ways, where release 2.0 has 8 sets. The content bound keeps its form (specification, section Glyph cache), so a caption within it can now need up to 64 distinct keys. For one size, phase and tile position the four glyph codes with equal ``code[3:0] XOR code[5:4]`` share a set, and a host keeps a caption within the bound by giving a fifth glyph of a set a code of another set (interface, section Glyph codes of the 64-tile derivative). Such a caption of more than 32 keys shows whole on release 3.0, while release 2.0 leaves out the glyphs that find their set full and sets status bit 1.

Nothing changes at the pins, and the host sees the same packets, status bits, interrupt selects and failed-allocation counter. Inside, the RTL is release 2.0's built with the cache size define at 16 sets (``OKENITE_CACHE_SETS``), so the glyph cache's tag and LRU registers double and the tile slot and bank address each take one more bit. The hand-off views of release 3.0 came from ``make views RELEASE=3.0`` at its commit, which writes them to ``build/views64/`` with the derivative's pad table and reads each back as in section Hand-off views, timed with revision 0.1.4. The read-back in run 21 passed 5 of 5.

Releases 2.1 and 3.1
--------------------

Releases 2.1 (the 135 MHz grade) and 3.1 (the derivative) keep the dies, pads, pins, packets and registers of releases 2.0 and 3.0. A board and a host see three changes. Content within the bound keeps the first line of a field's last tile row whole and sets no status bit 1 there, where releases 2.0 and 3.0 lost tiles on it when the glyphs were three or more tile rows high. The next field's first lines are whole where the tiles of its first tile row that the cache gave up render before line 0 is composed (specification, section Glyph cache). A fault of both releases at the field wrap is listed in the release notes (section Open at releases 2.1 and 3.1). One layer composes in about 506 core cycles instead of 1,471, and overlapping glyph pairs cost what the specification says, so the composition times that interrupt selects 16 to 27 read are shorter. The clock inputs are timed with the board's 0.5 ns edge, as every other input (section Board timing). Release 3.1's figures below come from sign-off's kit run on its layout in run 22, and its whole sign-off in run 23 gave the same figures on the same layout.

.. list-table:: Releases 2.1 and 3.1, revision 0.1.4, run 22
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.1
   * - core clock at the slow corner
     - 135 MHz, setup slack +0.209 ns
     - 120 MHz, setup slack +0.183 ns
   * - hold at the fast corner, both modes
     - +0.031 ns
     - +0.030 ns
   * - power, busy line
     - 60.1 mW
     - 59.5 mW
   * - power, cold-cache line
     - 52.7 mW
     - 51.3 mW
   * - pixel clock insertion, slow / typical / fast
     - 2.320 / 1.444 / 0.955 ns (own)
     - 2.316 / 1.427 / 0.925 ns (own)
   * - video outputs against ``vid_clk_out``, output setup (slow) and hold (fast)
     - +1.406 ns and +0.376 ns
     - +1.408 ns and +0.299 ns
   * - worst clock-path slew, board nets of the clock pins left out
     - 0.2183 ns at a core tree buffer (own)
     - 0.2133 ns at ``u_pad_pix_clk/p2c`` (own)
   * - scan chains
     - 16 chains of 171 to 1,257 registers
     - 16 chains of 171 to 1,332 registers
   * - spare groups
     - 158 groups, every register within 126.5 um of a whole group
     - 173 groups, every register within 137.1 um of a whole group
   * - cells, synthesized (sign-off's count) and placed
     - 57,989 and 83,478
     - 63,307 and 92,032

The hand-off views of release 2.1 come from ``make views`` (run 22), and those of release 3.1 from ``make views RELEASE=3.1`` (run 23). Each set read back 5 of 5.

Releases 2.3 and 3.3
--------------------

Releases 2.3 (the grade) and 3.3 (the derivative) keep the dies, pads, pins, packets and registers of the releases before. A host sees one change. A string entry that is skipped, such as a space whose descriptor has no words, no longer holds back the glyphs after it, so lines with such entries compose faster (1,945 core cycles for four layers of 16 narrow glyphs with a blank entry between each two, 2,164 before). The blitter keeps one bit a glyph code, set from the host's writes of the code's descriptor, so that a walker passes over such an entry without reading the descriptor (specification, section Walkers and rate). Neither release is signed off: sign-off fails the derivative on its RTL check, and the project's own scripts find misses on both (release notes, section Releases 2.3 and 3.3).

.. list-table:: Releases 2.3 and 3.3, revision 0.1.4, run 25
   :header-rows: 1

   * - figure
     - release 2.3
     - release 3.3
   * - core clock at the slow corner
     - 135 MHz, setup slack +0.067 ns
     - 120 MHz, setup slack +0.558 ns
   * - hold at the fast corner, both modes
     - +0.030 ns
     - +0.022 ns
   * - power, busy line
     - 63.5 mW
     - 59.8 mW
   * - power, cold-cache line
     - 56.0 mW
     - 51.7 mW
   * - pixel clock insertion, slow / typical / fast
     - 2.269 / 1.409 / 0.928 ns (own)
     - 2.230 / 1.392 / 0.915 ns (own)
   * - video outputs against ``vid_clk_out``, output setup (slow) and hold (fast)
     - +1.414 ns and +0.323 ns
     - +1.516 ns and +0.286 ns
   * - worst clock-path slew, board nets of the clock pins left out
     - 0.2863 ns at a leaf buffer input of a gated clock net, over the 0.232 ns target (own)
     - 0.2160 ns at ``u_pad_pix_clk/p2c`` (own)
   * - scan chains
     - 16 chains of 171 to 1,307 registers
     - 16 chains of 171 to 1,382 registers
   * - spare groups
     - 167 groups, every register within 127.2 um of a whole group
     - 171 groups, every register within 133.1 um of a whole group
   * - cells, synthesized (sign-off's count) and placed
     - 60,885 and 89,053
     - 66,270 and 93,127

The hand-off views of releases 2.3 and 3.3 have not been written.

Release 2.4
-----------

Release 2.4 (the grade) keeps release 2.3's die, pads, pins, packets, registers and RTL. Its post-route stage splits one long net of a gated clock tree, so every clock-path pin, the board nets of the clock pins left out, lies within 0.232 ns: worst 0.2178 ns at a core tree buffer input under revision 0.1.4 and 0.2169 ns under 0.1.3 (own, run 27). Its other figures in the table above are release 2.3's: setup +0.067 ns, hold +0.030 ns, 63.5 mW on the busy line and 56.0 mW on the cold-cache line, pixel clock insertion 2.269 / 1.409 / 0.928 ns, output setup +1.414 ns and output hold +0.323 ns, 89,055 placed cells. Its hand-off views have not been written.

Releases 2.2 and 3.2
--------------------

Releases 2.2 (the grade) and 3.2 (the derivative) keep the dies, pads, pins, packets and registers of the releases before. A host sees two changes. Near a field's end each layer turns its prefetch to the next field on its own, so a layer that enters on a field's last line no longer holds back the others, whose glyphs releases 2.1 and 3.1 could lose on lines 0 and 1 of the next field. Narrow glyphs side by side compose within the specified rate (1,984 core cycles for four layers of 32 glyphs four pixels wide, 2,376 before), so the composition times that interrupt selects 16 to 27 read for such lines are shorter. Inside, both levels keep the layout settings of releases 2.1 and 3.1 (specification, section Releases 2.2 and 3.2).

.. list-table:: Releases 2.2 and 3.2, revision 0.1.4, run 24
   :header-rows: 1

   * - figure
     - release 2.2
     - release 3.2
   * - core clock at the slow corner
     - 135 MHz, setup slack +0.354 ns
     - 120 MHz, setup slack +0.409 ns
   * - hold at the fast corner, both modes
     - +0.031 ns
     - +0.030 ns
   * - power, busy line
     - 61.1 mW
     - 58.3 mW
   * - power, cold-cache line
     - 53.5 mW
     - 50.4 mW
   * - pixel clock insertion, slow / typical / fast
     - 2.282 / 1.413 / 0.917 ns (own)
     - 2.287 / 1.432 / 0.949 ns (own)
   * - video outputs against ``vid_clk_out``, output setup (slow) and hold (fast)
     - +1.415 ns and +0.328 ns
     - +1.383 ns and +0.291 ns
   * - worst clock-path slew, board nets of the clock pins left out
     - 0.2210 ns at ``u_pad_pix_clk/p2c`` (own)
     - 0.2299 ns at ``u_pad_pix_clk/p2c`` (own)
   * - scan chains
     - 16 chains of 171 to 1,269 registers
     - 16 chains of 171 to 1,343 registers
   * - spare groups
     - 165 groups, every register within 125.2 um of a whole group
     - 175 groups, every register within 132.0 um of a whole group
   * - cells, synthesized (sign-off's count) and placed
     - 58,646 and 84,277
     - 64,122 and 91,011

The hand-off views of releases 2.2 and 3.2 were not written.

Pads
----

Each side of the ring is split into equal shares, one per pad, and I/O fillers close the gaps. The west side carries the host port with its clock and reset. The north side has ``core_clk``, ``rst_n``, the two test pads and ``irq``. The south end of the east side holds the pixel clock, its reset, the video references and ``vid_clk_out``, and the upper fill bits and the key follow. The south side carries ``vid_fill[15:0]``, which are also the scan outputs. Supply pads stand between the signal groups, and on the east side each group of video outputs lies between an IOVDD and an IOVSS pad.

Inputs use ``sg13g2_IOPadIn`` and outputs use the 16 mA ``sg13g2_IOPadOut16mA``. Both are 3.3 V pads on IOVDD.

The table below is generated from the final DEF. Pads are numbered counter-clockwise as seen from above, from 1 at the north end of the west side (the IOVDD pad above ``host_ready``). The count runs down the west side, east along the south side, up the east side and west along the north side. Bond pad centres are in um from the lower left corner of the die.

.. include:: pad_order.rst

Release 3.0 keeps this numbering, the sides and the order on its 3,232 um die. Its pads stand at the positions of the table below, generated in the same way from its final DEF.

.. include:: pad_order64.rst

Supplies
--------

.. list-table:: Supply pads by side
   :header-rows: 1

   * - side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - signal pads
   * - west
     - 1
     - 1
     - 1
     - 1
     - 20
   * - north
     - 2
     - 2
     - 1
     - 1
     - 5
   * - east
     - 1
     - 1
     - 2
     - 2
     - 19
   * - south
     - 2
     - 2
     - 2
     - 2
     - 16
   * - chip
     - 6
     - 6
     - 6
     - 6
     - 60

VDD and VSS feed only the core ring on TopMetal1 and TopMetal2 and the grid inside it. IOVDD and IOVSS run around the pad ring through the abutting pad cells. The drop figures take each of the six VDD and six VSS bond pads as an ideal source, and all twelve must be bonded for them to hold. Package and bond wire resistance are not part of those figures.

Power was measured at the typical corner over two lines of the workload bench, one line (29.63 us) each. The busy line composites four layers of cache hits while the second tile row renders in the background. The cold-cache line follows a flush and misses every tile. The busy line draws more in total, mostly in the output pads. The cold-cache line draws more from the core supplies. The power and IR checks of sign-off judge the busy line, which has the higher power. ``make power-cold`` repeats them on the cold-cache line, and the project's own drop and electromigration script judges both lines at 1.25 times their power. Its current limit is the one in the kit, derated to 125 C. Under revision 0.1.3 each line draws about 0.35 mW less, all of it from the core supplies.

.. list-table:: Supply figures, revision 0.1.4, run 17
   :header-rows: 1

   * - figure
     - limit
     - busy line
     - cold-cache line
     - from
   * - power, whole chip
     -
     - 52.9 mW
     - 46.8 mW
     - sign-off power
   * - of which pad cells
     -
     - 22.5 mW
     - 13.9 mW
     - sign-off power
   * - of which core supplies
     -
     - 30.4 mW
     - 32.9 mW
     - sign-off power
   * - static drop at the line's power
     - 1.6%
     - 0.214% (VDD, 2.57 mV)
     - 0.222% (VSS, 2.66 mV)
     - sign-off ir
   * - static drop at 1.25 times the power
     - 2% per rail
     - VDD 0.27%, VSS 0.25%
     - VDD 0.27%, VSS 0.28%
     - own script
   * - worst current density at 1.25 times the power
     - 70% of the limit at 125 C
     - VDD 23.4% (Metal1), VSS 30.9% (TopMetal1)
     - VDD 25.4% (Metal1), VSS 36.8% (TopMetal1)
     - own script

From release 1.3 on, the own script reads the supply pins of every cell as drawn metal. Before, it read only the supply wiring and the pins of pads and SRAMs, and judged a few short links of the drop solver's mesh through the cells' supply fingers at Metal1's minimum width. Release 1.2's layout then read 69.7% on the cold-cache line (record of run 17).

Clocks
------

.. list-table:: Clock pads
   :header-rows: 1

   * - pad
     - side
     - frequency
     - period
     - domain
   * - ``core_clk``
     - north
     - 120 MHz
     - 8.333 ns
     - parser, rendering, cache, blitter, line buffers, palette
   * - ``pix_clk``
     - east
     - 74.25 MHz
     - 13.468 ns
     - video references, output registers, ``vid_clk_out``
   * - ``host_clk``
     - west
     - 40 MHz
     - 25 ns
     - host port registers, ``host_ready``, ``irq``

The three clocks are mutually asynchronous, and the board need not relate their phases. Every crossing between them goes through a FIFO with Gray-coded pointers or a synchronizer (specification, section Crossings).

``vid_clk_out`` is ``pix_clk`` forwarded to the keyer, which samples key and fill on its rising edge. It is taken from a tap of the pixel clock tree about 2 ns (slow corner) ahead of the output registers. It then passes a mux of the same type as the data's and the same pad type. From release 1.1 on, an ``sg13g2_buf_4`` between the mux and the pad drives the pad's core-side pin, which keeps that pin well inside the clock-path slew limit (specification, section Clock slew). Data and clock therefore no longer leave through exactly the same cells, and the clock leaves 11 ps (fast corner) to 43 ps (slow corner) later than in release 1.0. The outputs still do not change at the pins before the rising edge that samples the previous value. The table gives where the data sits against ``vid_clk_out`` at the pins under revision 0.1.4. The values are the latest arrival at the slow corner and the earliest at the fast corner from sign-off timing. They include on-chip variation but not the clock uncertainty (0.405 ns for setup, 0.05 ns for hold) that sign-off takes off before it reports slack. Under revision 0.1.3 the data has more setup and hold slack at the pins (section Board timing). Routing ``vid_clk_out`` beside the key and fill lines and matching their lengths keeps this window at the keyer.

.. list-table:: Pixel clock and video outputs at the pins, revision 0.1.4, run 15
   :header-rows: 1

   * - figure
     - required
     - measured
     - from
   * - pixel clock insertion, ``pix_clk`` pad to the pixel registers
     - at most 3.5 ns
     - 2.382 ns slow, 1.487 ns typical, 0.991 ns fast
     - own script, sign-off parasitics
   * - ``vid_clk_out`` after ``pix_clk`` at the pins
     -
     - 3.70 to 4.11 ns slow, 1.54 to 1.71 ns fast
     - sign-off timing
   * - latest output change after a rising edge of ``vid_clk_out``
     -
     - 2.990 ns (slow, ``vid_fill[9]``)
     - sign-off timing
   * - earliest output change after a rising edge of ``vid_clk_out``
     - not before the edge
     - 0.394 ns (fast, ``vid_key[8]``)
     - sign-off timing
   * - outputs valid before the next rising edge
     - 8.75 ns
     - 10.478 ns (slow)
     - sign-off timing
   * - data valid window in each pixel period
     -
     - 10.872 ns of 13.468 ns
     - slow and fast together

Board timing
------------

Every budget is specified at the pins and counts from the edge of its clock at the clock pad. Sign-off times every output with a 5 pF load and every input, the three clock inputs included, with a 0.5 ns transition (20% to 80%). A heavier load or a slower edge on the board uses up the slack below. The clock pads' outer pins are held to the pads' own Liberty limits (specification, section Clock slew). The 5 pF load is more than the characterized limits of the output pads (2.1 pF and 1.2 ns at the slow corner), but it stays inside their delay tables, which reach 15 pF, and sign-off takes the delay from those tables. At 5 pF the output transition reaches 2.08 ns at the slow corner (run 15, the same pads and load).

.. list-table:: Board timing in functional mode, worst corner, revision 0.1.4, run 22 (release 2.1; release 3.1 after the semicolon)
   :header-rows: 1

   * - interface
     - pins
     - budget at the pins
     - setup slack
     - hold slack
   * - host inputs
     - ``host_data[15:0]``, ``host_valid``
     - valid 12 ns after a ``host_clk`` edge, held 2 ns after the next
     - +9.843; +9.998 ns (slow)
     - +1.540; +1.525 ns (fast)
   * - host outputs
     - ``host_ready``, ``irq``
     - valid 11 ns before the next ``host_clk`` edge, no change before the current one
     - +6.785; +6.246 ns (slow)
     - +1.946; +1.802 ns (fast)
   * - video inputs
     - ``vid_de``, ``vid_fld``
     - valid 8.75 ns after a ``pix_clk`` edge, held until the next
     - +1.635; +1.510 ns (slow)
     - +0.379; +0.348 ns (fast)
   * - video outputs
     - ``vid_key[9:0]``, ``vid_fill[19:0]``
     - valid 8.75 ns before the next ``vid_clk_out`` edge, no change before the current one
     - +1.406; +1.408 ns (slow)
     - +0.376; +0.299 ns (fast)

Every slack is counted after clock uncertainty. The worst setup slack of the chip in functional mode lies between core registers, +0.209 ns for release 2.1 at 7.407 ns and +0.183 ns for release 3.1 at 8.333 ns (slow corner, run 22), so every interface has more. Under revision 0.1.3 release 2.1's video outputs have +1.436 ns of setup slack (slow) and +0.390 ns of hold slack (fast). The figures come from the worst path of each path group (``runs/022-path-groups-*.rst``).

The keyer latency is fixed at four pixel clocks. The key and fill of active pixel k of a line leave the chip after the rising ``pix_clk`` edge that comes exactly 4 + k edges after the first edge that samples ``vid_de`` high for that line. The keyer then takes them on the next rising edge of ``vid_clk_out``. The latency is the same on every line (interface, section Video port), and the workload bench asserts it on every line it runs.

Resets
------

Each of the three reset pads is asynchronous and active low. Assertion takes effect at once. Release passes a two-stage reset synchronizer in each domain that the pad clears. Because of that, the clocks must run while a reset is held, and the minimum length counts cycles of the slowest clock involved.

.. list-table:: Reset pads
   :header-rows: 1

   * - pad
     - side
     - least low time
     - clears
     - keeps
   * - ``rst_n``
     - north
     - 8 host clocks, 200 ns
     - everything but the outline store's words, including the host and pixel domains and both crossings
     - the outline store's words, which are undefined after power-up, so the host writes outlines and descriptors after ``rst_n``
   * - ``host_rst_n``
     - west
     - 8 host clocks, 200 ns
     - host port, host FIFO, the packet in progress
     - settings, outlines, cache, display, status, counter, interrupt select, a pending commit
   * - ``pix_rst_n``
     - east
     - 8 pixel clocks, 108 ns
     - pixel domain, pixel FIFO, the line being sent, received events
     - settings, outlines, cache, status

A reset of one domain alone leaves the other domains running. While ``host_rst_n`` is low, ``host_ready`` stays low and the video outputs are not disturbed. A packet that the reset cuts is lost, and any outline or shadow writes that it already made stay. It sets the bad-packet status bit only where the parser had found it bad before the cut (interface, section Packets). While ``pix_rst_n`` is low, the outputs show key 0, and the host port keeps taking packets. A pending commit is applied at once while the pixel domain is in reset. After the release, the fill is black, and the key stays 0 until the first field start. The two ends of each crossing are reset together, so neither end sees the other's pointers jump (specification, section Clocks and resets).

No order is required between the three pads. They can be asserted and released together or one at a time in any order. A board can drive all three from one power-on reset that stays low for at least 200 ns after the supplies and all three clocks are stable. After the release, bring-up goes as follows:

#. Wait for ``host_ready`` high, then send packets (interface, section Packets).
#. Load the palette, outlines, descriptors, layers and strings.
#. Set the output enable with ``CONTROL``, then send ``COMMIT``.
#. The settings take effect at the next field start. Until then the key is 0, because the output enable is 0 after reset.

During bring-up, ``IRQ_SELECT`` 6 puts on ``irq`` whether the pixel domain is in reset, and select 5 shows a commit that is still waiting for its field start.

Starved lines
-------------

The pixel side takes a line's group 0 from the pixel FIFO when the line starts. A line that finds no proper group then (a starved line) shows key 0 and black fill to its end, sends an underrun event for each group that is due, and sets status bit 3. The core hands such a line over all the same, so its group 0 reaches the FIFO late. From release 1.2 on, the pixel side counts lines that started without their group 0 and drops one late first group for each, between lines, so the next line starts with its own group 0 and shows as composed. Only the starved line is lost. In releases 1.0 and 1.1 the late group 0 stayed at the head of the FIFO: the next line showed the starved line's first 32 pixels, and every later line of the field starved until the next field start. Within the interface's timing (64 pixel clocks of horizontal blanking or more) no line was seen to starve, so a board that keeps to it sees no difference. The bench's ``underrun`` run breaks the blanking on purpose to show both behaviours.

A reference that breaks the interface's rules for a moment, as one does when a router switches or a cable is plugged in, disturbs at most the rest of its field, and from release 1.3 on in most cases only a line or two. The chip counts every high stretch of ``vid_de`` as a line, so a glitch inside a line adds lines to the field. Lines that start before their data is there show key 0, and status bit 3 tells the host. The interface (section Video port) gives, for each kind of break, what the outputs show and from which line they are right again. In short, with release 1.3:

.. list-table:: After a broken reference, release 1.3
   :header-rows: 1
   :widths: 40 60

   * - break
     - the video
   * - one or two short gaps of ``vid_de`` inside a line
     - the high stretches after the gaps show key 0, and the line after the last stretch shows what was composed of it by the stretch's end, with status bit 2 where that is not all of it. Every later line of the field is right, numbered from the stretches
   * - three or more short gaps within about 100 ns
     - the lines after them may show groups of the line before them until the next field start
   * - line 0 cut short, ending while or just after line 0 is composed
     - lines 0 and 1 show key 0, and the field is right from line 2
   * - ``vid_fld`` a few pixel clocks before line 0
     - line 0 shows key 0. The field is right from line 1 where lines 0 and 1 compose within line 0, about 12.9 us each, and otherwise from line 2, with status bit 2

In releases 1.2 and earlier the first and third kinds left the rest of the field blank. The bench runs ``dr11``, ``dr12`` and ``dr13`` show each case on the RTL and on both netlists.

Test
----

``test_mode`` forces every clock gate open and sends each reset pad straight to its registers, past the synchronizers. ``scan_en`` turns every register into a stage of its scan chain and switches the video pad muxes to the scan side. Both pads must be 0 in functional use. In scan shift the tester holds both at 1 and clocks each of the three clock pads at 25 MHz (40 ns). A single tester clock can drive all three pads, because no chain mixes domains.

Chain k enters on ``host_data[k]`` and leaves on ``vid_fill[k]``. The chains are stitched in the layout. A full load or unload takes as many shift cycles as the longest chain.

.. list-table:: Scan chains, run 17
   :header-rows: 1

   * - chain
     - domain and clock
     - scan in
     - scan out
     - registers
   * - 0
     - host, ``host_clk``
     - ``host_data[0]``
     - ``vid_fill[0]``
     - 171
   * - 1
     - pixel, ``pix_clk``
     - ``host_data[1]``
     - ``vid_fill[1]``
     - 246
   * - 2
     - core, ``core_clk``
     - ``host_data[2]``
     - ``vid_fill[2]``
     - 1,134
   * - 3
     - core, ``core_clk``
     - ``host_data[3]``
     - ``vid_fill[3]``
     - 1,135
   * - 4
     - core, ``core_clk``
     - ``host_data[4]``
     - ``vid_fill[4]``
     - 1,135
   * - 5
     - core, ``core_clk``
     - ``host_data[5]``
     - ``vid_fill[5]``
     - 1,134
   * - 6
     - core, ``core_clk``
     - ``host_data[6]``
     - ``vid_fill[6]``
     - 1,135
   * - 7
     - core, ``core_clk``
     - ``host_data[7]``
     - ``vid_fill[7]``
     - 1,135
   * - 8
     - core, ``core_clk``
     - ``host_data[8]``
     - ``vid_fill[8]``
     - 1,135
   * - 9
     - core, ``core_clk``
     - ``host_data[9]``
     - ``vid_fill[9]``
     - 1,135
   * - 10
     - core, ``core_clk``
     - ``host_data[10]``
     - ``vid_fill[10]``
     - 1,135
   * - 11
     - core, ``core_clk``
     - ``host_data[11]``
     - ``vid_fill[11]``
     - 1,135
   * - 12
     - core, ``core_clk``
     - ``host_data[12]``
     - ``vid_fill[12]``
     - 1,134
   * - 13
     - core, ``core_clk``
     - ``host_data[13]``
     - ``vid_fill[13]``
     - 1,135
   * - 14
     - core, ``core_clk``
     - ``host_data[14]``
     - ``vid_fill[14]``
     - 1,137
   * - 15
     - core, ``core_clk``
     - ``host_data[15]``
     - ``vid_fill[15]``
     - 1,135

In run 17, all 16 chains shifted a pattern through the final netlist, 16,306 registers in all, with the three spare flops that release 1.3 uses on chains 9 and 14 and the other spare flops on no chain (section Spare cells). Sign-off timed shift with the tester budgets that the shift constraints give every pad on the clock of its own chain. Each input is valid 10 ns after the rising edge and held until the next edge. Each output is valid from 10 ns before the next rising edge until that edge. Run 16 met these budgets with a setup slack of +4.231 ns (slow) and a hold slack of +0.020 ns (fast) under revision 0.1.4. Recovery at the register reset pins passed by +3.348 ns (slow) in run 16, 41 ps less than in run 15, and by +3.336 ns in run 17. Run 15 read +4.304 ns and +0.078 ns under 0.1.3. The other pads are held during shift as follows:

.. list-table:: Other pads during scan shift
   :header-rows: 1

   * - pads
     - state
   * - ``test_mode``, ``scan_en``
     - 1
   * - ``rst_n``, ``host_rst_n``, ``pix_rst_n``
     - 1. With ``test_mode`` high a low reset clears the chains directly.
   * - ``host_valid``, ``vid_de``, ``vid_fld``
     - any constant (0 in the shift test of the project). No register takes them during shift.
   * - ``vid_key[9:0]``, ``vid_fill[19:16]``, ``vid_clk_out``
     - driven to 0 by the pad muxes
   * - ``host_ready``, ``irq``
     - toggle with the contents of chain 0, of which their registers are stages. The tester masks them.

Only shift is constrained and checked. Capture with ``test_mode`` high has no constraints of its own.

Spare cells
-----------

From release 1.2 on, the core holds 133 spare-cell groups for metal-only changes, on a 200 um grid over the standard-cell rows and beside every register that the grid leaves further than 140 um from a group, so that every register has a group within 150.1 um. Each group has a two-input NAND and NOR, two inverters, a buffer, a 2:1 mux, an AND-OR (``sg13g2_a21o_1``) and two scan flip-flops (``sg13g2_sdfrbpq_1``), 1,729 cells and 29,199 um2 in all. Their instances are named ``spare_N_CELL`` (``spare_*`` finds them all), and their inputs hang on tie cells of their own group: the flops' clock, data, scan data and scan enable low, their resets high. The outputs are open. A change that uses a spare reconnects its pins in metal and leaves the base layers as they are. The specification (section Spare cells) says how each check treats them.

Release 1.3 uses 24 of them in 8 groups, near the line reader and the blitter: ``spare_4`` (NAND2, NOR2), ``spare_13`` (inverter, NAND2), ``spare_16`` (flop, NAND2, NOR2), ``spare_19`` (inverter, NAND2), ``spare_22`` (NAND2), ``spare_85`` (flop, two inverters, mux, NAND2, NOR2), ``spare_88`` (NOR2) and ``spare_94`` (AND-OR, flop, two inverters, mux, NAND2, NOR2). The three flops used (``spare_16_flop0``, ``spare_85_flop0``, ``spare_94_flop0``) are on scan chains 9 and 14 and on clock leaf nets of the core clock. The other 125 groups are whole, and every used group still holds a buffer and a flop. Those 125 leave one register 318.6 um from a whole group, in the blitter's settings, against 150.1 um from any group before.

Hand-off views
--------------

``make views`` is the last step of ``make signoff``. It writes the hand-off views of the final layout to ``build/views/`` and then reads each one back. The design views are named after the top cell ``okenite_chip``, with the corner or mode as a suffix (``okenite_chip_slow.lib``, ``okenite_chip_func.sdc``). The views are timed with the kit's own cell Liberty, revision 0.1.4, because a chip that takes this block signs off against the kit's current library. ``make views CELLS=platform`` writes and reads back the same views with revision 0.1.3.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - contents
     - corner, mode
     - read back
   * - GDS
     - the whole layout with the kit's cells, SRAMs, pads and bond pads, the seal ring and metal fill, top cell ``okenite_chip``
     - all
     - top cell and bounding box against the die of the final DEF
   * - LEF
     - abstract of the die with its pins on Metal5 at the bond pads
     - all
     - read with the kit's technology LEF
   * - Liberty
     - timing model of the chip at its ports under cell revision 0.1.4, one file per corner
     - slow, typical, fast; func
     - port timing under the functional SDC against the port budgets
   * - netlist
     - final Verilog netlist, scan chains and repair buffers included. Bond pads, corners and fillers have no logic and are left out.
     - all
     - with SPEF and SDC in the timer
   * - SPEF
     - parasitics from the sign-off extraction, one file per corner
     - slow, typical, fast
     - with the netlist and SDC in the timer
   * - SDC
     - the functional and scan shift constraints with the board constraints written in and every clock propagated
     - func, shift
     - the timer at each corner in both modes, against the worst setup and hold slack of sign-off
   * - pad order
     - the pad table of section Pads, generated from the final DEF
     - all
     -
   * - supply reports
     - for each marked line, sign-off's static drop and the own script's drop at 1.25 times the power per supply, and the worst segment per layer and supply in percent of the current limit
     - busy line, cold-cache line
     -
   * - read-back record
     - the results of the read-back below (``readback.txt``), with the tool logs in ``logs/``
     - all
     -
   * - manifest
     - ``MANIFEST.csv``, every other file at the top of the folder with its size, SHA-256 checksum and commit
     -
     -

.. list-table:: Read-back of the views
   :header-rows: 1

   * - read-back
     - passes when
     - run 15
   * - netlist, SPEF and SDC in the timer
     - worst setup and hold slack of each mode and corner within 2% of the clock period (0.167 ns) of sign-off's
     - all 12 figures (two modes, three corners, setup and hold) equal to sign-off's within 0.1 ps
   * - LEF with the kit's technology LEF
     - one block of the die's size with the DEF's 64 pins and their 84 ports
     - block of 3,000 × 3,000 um, 60 signal pins and 4 supply pins with 84 ports, as in the DEF
   * - Liberty port timing
     - every port group within its budget at every corner, with the 5 pF loads and input edges of the functional SDC
     - met at every corner, and at the slow corner host inputs have +8.011 ns setup and +1.170 ns hold, host outputs +7.586 ns, video inputs +1.638 ns, and video outputs against ``vid_clk_out`` +1.328 ns setup and +1.413 ns hold
   * - GDS top cell and size
     - one top cell ``okenite_chip`` of the DEF's die size
     - ``okenite_chip``, 3,000 × 3,000 um, as in the DEF
   * - sign-off runs behind the views
     - the sign-off runs of both marked lines under revision 0.1.4 read the final DEF of the views, and the busy line's run read their GDS
     - both agree (the cold-cache run checks power and drop only)

The views have limits:

* The Liberty models cover functional mode only. They leave out path exceptions given with ``-through`` or ``-to``. The functional constraints use that form to bound the scan chain heads and the clock crossings. The crossings stay inside the chip, but the scan heads appear in the models as ordinary single-cycle paths: ``host_data[1]`` with arcs to ``pix_clk``, and ``host_data[2]`` to ``host_data[15]`` with arcs to ``core_clk``. A top that does not read the chip's own SDC must bound them itself.
* The LEF is an abstract. It has the outline, the pins, and obstructions that cover every layer over the whole die (on Metal5 all but the outer 70 um). It carries no cell or grid geometry. It serves to place the chip, not to check it.
* The SDC files set every clock propagated, as sign-off times the chip. A timer that reads them without the netlist and SPEF sees ideal clocks with no tree, and its slack will not match.
* The Liberty models were written with the SPEF of their corner read and the clocks propagated. Models written without either had no clock tree, and their clock-to-output times were about 2.3 ns short at the slow corner.

Known weaknesses and open items
-------------------------------

* Releases 1.0 and 1.1 misalign the lines after a starved line until the next field start (section Starved lines). Release 1.2 fixes it.
* One control mutant survives, so 19 of 20 are caught. It selects the outline store's SRAM while the store is idle. No pin shows it, and sign-off keeps the bench out of the design.
* Release 1.1 is signed off under both revisions of the cell Liberty, the platform's 0.1.3 (dated 13 June 2025) and the kit's own 0.1.4 (``libs.ref``, dated 4 November 2025). Hold at the fast corner lies closest to its limit. In both modes it reads +0.0203 ns under 0.1.4 and +0.0778 ns under 0.1.3, on the scan input of a blitter lane register, where release 1.0 read −0.0095 ns under 0.1.4. The ECO repaired hold to 20 ps against 0.1.4, and that margin is all that 0.1.4 leaves.
* An ``sg13g2_buf_4`` now drives the core-side pin of the ``vid_clk_out`` pad, which reads 0.123 ns at the slow corner against the clock-path limit of 0.232 ns (0.2308 ns in release 1.0). The clock-path pin nearest the limit is now the core-side pin of a clock input pad at the slow corner. Under revision 0.1.4 it is that of ``u_pad_host_clk`` at 0.2156 ns, and under 0.1.3 that of ``u_pad_pix_clk`` at 0.2116 ns.
* The chip has 52,749 synthesized cells against the 31,000 that the plan estimated. Most of the difference is the flip-flops of the shadow string tables, the palette and the FIFOs.
* The Liberty views leave out exceptions given with ``-through`` or ``-to``, so the scan chain heads ``host_data[1]`` to ``host_data[15]`` keep arcs to ``pix_clk`` and ``core_clk`` that only the chip's own SDC bounds (section Hand-off views).
* Global routing of release 1.0 (run 13) leaves 8 tracks over the adjusted capacity on 8 gcell edges beside the SRAMs. Release 1.1 keeps that routing and reroutes only the nets of the ECO. The router finds free tracks on every one of those edges, and detailed routing is clean.
