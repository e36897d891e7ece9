Run 21: closure and release of the 64-tile derivative
=====================================================

Run 20 left the derivative ``SIGNOFF FAIL`` under both cell revisions, on 16 pins of two constant-high nets over their slew limit and on the missing record row. This run finds the cause of each first-pass miss, fixes it in the flow of commit c5ce606, and releases the derivative as 3.0. The RTL stays frozen at a2880ce and nothing in ``rtl/`` changed. Figures are at the slow corner in functional mode under revision 0.1.4 unless stated, with scan flops, clock gates, 5% OCV and 0.25 ns of setup uncertainty in.

Tie nets
--------

Every flop of the kit has a reset pin, and synthesis ties those of the registers that have no reset to one tie cell, with 9,211 loads in all. Global placement runs timing-driven, and its repair buffers and sizes nets as it goes. In run 20 it built that one tie net into 1,300 buffers and inverters of drive 1 in 31 levels (``place_global.def``). The detailed placement stage then gave a tie cell to each load of the tie, which were only the roots of that tree, so the chains stayed. Two of them ran hundreds of microns and broke the slew limit at sign-off (3.24 ns against 2.51 ns).

Release 2.0's flow built the same tree, 1,300 buffers in 23 levels, and a chain of four behind a low tie. On its smaller core no pin broke a limit, so sign-off passed it. The new tie check still finds it on release 2.0's final layout, which is released and stays as it is::

    MISS net6337 from rebuffer2960_1053 feeds sg13g2_inv_4 rebuffer9216
    MISS net11 from rebuffer2965_1 feeds sg13g2_inv_1 rebuffer2965

The fix is in the stage that built the tree. With ``whole_tie_nets`` set (``flow/derivative64.tcl``), global placement marks every tie net dont_touch while it runs and lifts the mark after it. Detailed placement then gives each tied pin its own tie (14,078), and its ``repair_design`` removes the ties whose loads a neighbour serves (9,950), which left 4,128 ties with the farthest load 96.5 um away (68.0 um without the density boxes of the next section). The clock tree and the repairs then move cells. The routing stage gives any load over 60 um from its tie a tie of its own (238 on the final layout) before its last legalization.

``flow/check_ties.tcl`` fails on a tie net with more than one driver, a buffer, inverter or delay cell behind the tie (a spare cell's tied input aside), or a load more than 80 um from the tie. The derivative's final stage runs it (``build/flow64/check_ties.log``), and ``make check-ties TIES_DEF=...`` runs it on any layout::

    ties: 4366 tie cells, 14078 loads, farthest load 76.8 um (at most 80)       final layout of this run
    MISS net3 from rebuffer3112_1 feeds sg13g2_buf_2 rebuffer3112              run 20's final layout

``make check-ties-fault`` plants a buffer behind one tie and moves another 300 um away, and finds both (``planted faults found: 2 misses``).

Global route
------------

Run 20's routing stage ended with 29 gcell edges 34 tracks over their adjusted capacity, all with free tracks. Most lay in channel B's top rows where it meets the spine, below the spine-side corners of banks 2 and 3, and the rest east of bank 1's north-east corner and at the west end of line buffer 1. The 1024x64's 350 signal pins spread evenly along its 784 um pin edge, bit 0 at one end and bit 63 at the other. Each bank's read and write buses therefore run along the edge to the spine or the side band, and the traffic is heaviest at the ends of the edge, where the spine's own north-south wires cross it. The placed cell density there was 60% to 98% in 20 um bins, against a core mean of 55%. The vertical edges east of bank 1 lie under the via stacks from Metal1 to the TopMetal1 straps, every 60 um, which leave 11 to 12 tracks in a gcell where others have about 20.

Each attempt below was built from the floorplan to the routing stage. The figure is the routing stage's last global route, after its repairs.

.. list-table:: Attempts on the global route
   :header-rows: 1

   * - layout
     - edges over, tracks
     - where
     - setup, hold after routing (flow's extraction)
   * - run 20
     - 29, 34
     - channel B's top rows at the spine; east of bank 1's north-east corner; line buffer 1's west end
     - +0.378, −0.031 ns
   * - tie nets whole
     - 27, 31
     - the same places
     - +0.448, −0.032 ns
   * - 1: cells held to 40% at each end of each SRAM pin edge, 120 um along it, 120 um out past it, 40 um to each side
     - 3, 3
     - bank 0's pin edge 127 um from its east end; two edges beside bank 1's east side 117 um below its pin edge, under a TopMetal1 strap's via stacks
     - +0.226, −0.011 ns
   * - 2: the boxes 160 um along the edge and 120 um down the bank's side
     - 4, 4
     - the spine beside banks 4 and 5, under a strap's via stacks, where the boxes on both sides pushed the spine's cells together
     - +0.404, −0.019 ns
   * - 1 with hold repair ahead of setup repair
     - 2, 2
     - beside bank 1's east side
     - +0.521, +0.007 ns
   * - hold repair first, boxes 160 um along the edge, 40 um into the channel, none down the side
     - 28, 28
     - a row across the spine just below banks 2 and 3
     - +0.535, −0.023 ns
   * - 2 with hold repair first, at 50% density
     - 19, 19
     - the spine beside banks 4 and 5; east of bank 1
     - +0.315, −0.062 ns
   * - 3: 1 with hold repair first, 40 um into the channel and 120 um down the bank's side (kept)
     - 1, 1
     - one vertical edge beside bank 1's east side, 139 um below its pin edge
     - +0.348, +0.001 ns
   * - 1 with hold repair first, boxes 160 um along the edge
     - 8, 8
     - the spine and channel B
     - +0.546, −0.035 ns

The kept layout's only edge over, before and after its repairs::

    run 20    29 gcell edges exceed the adjusted capacity by 34 tracks; all have free tracks.
              e.g. (1476.0, 1720.8) capacity 24, usage 25, horizontal; (2556.0, 2448.0) capacity 12, usage 15, vertical
    run 21     1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
              (2563.2, 2311.2) - (2570.4, 2318.4) capacity 20, usage 21, vertical

Small changes to the boxes moved the crowded edges from place to place, from 1 to 28. The settings were not searched further, and the one edge stays as an open item. It has free tracks, and detailed routing ends with 0 violations.

Worst setup path
----------------

Run 20's worst core register path, ``u_host_fifo.rd_binary[0]`` to ``u_parser.index[5]`` at +0.119 ns, carried two delay cells at ``index[5]/D`` (``hold7548``, ``hold7549``, 1.595 ns at the slow corner), two more on ``rd_binary[0]/Q`` (``hold7660``, ``hold7661``, 0.77 ns) and a 1-drive buffer of 1.03 ns across 880 um. The two at the D pin are the first cells that the hold pass inside the clock tree stage's setup repair inserted (``Inserted 16 hold buffers``). Replaying the stage on run 20's placement showed the check that asked for them: the ``rst_n`` pad into ``index[5]/D`` through the host link reset's test bypass, in shift mode at the fast corner. Its input delay is 0 at the pad, while the clock reaches ``index[5]`` 1.85 ns after the pad, so it missed hold by about 0.27 ns. The hold repair after it then put seven delay cells (1.63 ns at the fast corner) right behind the ``rst_n`` pad, which mended that check for all its endpoints and left the two cells at the D pin for nothing. Clock skew was not the cause: the fast-corner arrivals are 1.60 to 1.81 ns at ``rd_binary[0]`` and 1.64 to 1.85 ns at ``index[5]``. The scan path from ``rd_binary[0]`` does not pass those cells, and the derivative's early hold margin is 0.

With ``hold_before_setup`` set, the clock tree stage repairs hold before setup, so the pad's net is padded first and setup repair meets no miss at that D pin. The path now has no delay cell:

.. list-table:: rd_binary[0] to index[5], revision 0.1.4, slow corner
   :header-rows: 1

   * - layout
     - slack
     - delay cells on the path
   * - run 20 (sign-off)
     - +0.119 ns
     - 4, and a 1-drive buffer of 1.03 ns
   * - run 21 (post-route stage's parasitics)
     - +3.275 ns
     - none

The core registers' worst path is now in the glyph cache (``write_back_order[3]``, see the path group reports).

The post-route stage against sign-off
-------------------------------------

Run 20 read the typical corner's functional setup 110 ps apart, +2.493 against +2.383 ns. The two sides do not disagree. The post-route stage prints the registers' worst setup and the output ports' apart, and run 20 compared the first with sign-off's worst, which includes the ports. At the typical corner in functional mode, and only there, the worst check is an output port (``vid_fill[9]``). By like figures they agreed within 3.7 ps:

.. list-table:: Run 20, typical corner, functional mode, 0.1.4
   :header-rows: 1

   * - figure
     - post-route stage
     - sign-off
   * - registers (``u_pixel.de_in/D``)
     - +2.4931 ns
     - +2.4928 ns
   * - output port (``vid_fill[9]``)
     - +2.3869 ns
     - +2.3832 ns

The same session on the final DEF with sign-off's own SPEF gives the same figures, both sides read the same Liberty of both SRAMs at the typical corner, and they time the same endpoints but ``vid_clk_out`` (+3.71 ns), which sign-off does not list. ``make eco-correlation`` already took the worse of the two figures; it now takes releases 2.0 and 3.0 and their sign-off levels. On run 20 it passed within 6.0 ps of setup and 0.9 ps of hold under both revisions, and given the stage's figures before its repairs it failed with 14 misses.

Own scripts and hand-off
------------------------

The derivative's own scripts take the SRAM masters from the sign-off configuration, as the earlier ones do. The link reset assertion, the view read-back and the cost script now read both masters as well, and ``make reset-assertion RELEASE=3.0`` times the link resets on the derivative's layout. On run 20's layout the host link's edge missed by 0.866 ns (0.1.4) at ``u_parser.index[5]`` and by 0.414 ns at nine blitter registers. Part of that was two hold buffers between the link reset synchronizer and its mux, 0.79 ns at the slow corner, which the clock tree stage had added. With hold repaired first they are gone, and on this run's layout the edge keeps +1.162 ns. The script now follows inverters in the reset tree, where it used to hold their outputs at the wrong level. On release 2.0 its worst slacks are unchanged (+0.088 and +0.292 ns), and its fault case now also asks for the miss line, so that a script error no longer counts as the fault found.

``make views RELEASE=3.0`` writes the derivative's views to ``build/views64/``, with ``doc/pad_order64.rst`` for the pad table. The read-back compares each SRAM master's placements, cell box and pin labels with the DEF and its LEF, and needs the same count of unannotated nets in every timing session. A SPEF with its last 10 nets cut and a 1024x64 LEF without ``A_DOUT[63]`` each failed it.

``make signoff RELEASE=3.0`` runs the two revisions one after the other. ``clean-flow`` empties ``build/flow64`` and ``build/flow135`` for it, since the derivative's layout target rebuilds release 2.0's for the frozen pad order.

The kit's extra DRC rules
-------------------------

``make drc-extra RELEASE=3.0`` runs ``signoff run signoff/drc_extra64.toml --only drc -D cells=kit``, the derivative's configuration with the extra rules on and every time-out stretched twelve times. It checked ``build/flow64/final.gds`` (sha256 648b940a..., the same file as the release run's) in the project's checkout, beside the release run, and took 62 minutes at 7.6 GB::

    PASS  drc          3 of 3 items passed, 3731 s
            note: not counted: 1071 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

.. list-table:: Decks of the run, rules as categories of each deck's report, time from each deck's log
   :header-rows: 1

   * - deck
     - rules
     - markers
     - time, s
   * - main rules: front end, back end, wells
     - 41, 541, 9
     - 0; 1,071 ``Pad.fR`` markers inside the pads' black boxes, which sign-off does not count and which release 2.0's run had too; 0
     - 389, 572, 256
   * - density
     - 7
     - 0
     - 1,901
   * - extra0 (front-end extra rules)
     - 179
     - 0
     - 3,304
   * - extra1 to extra4 (latch-up rules)
     - 1, 1, 1, 2
     - 0
     - 354, 884, 837, 936
   * - extra5 (metal and via enclosure, area and fill rules)
     - 88
     - 0
     - 682

Each of the 272 extra rules reads 0 markers (``extra0: Number of DRC errors for maximum rule set: 0``, ``extra5: Rule Slt.h4: 0 error(s)``). A first run on run 20's GDS was stopped in extra0 once this layout existed; its other five extra decks had read 0 markers.

Earlier releases
----------------

A fresh clone of commit c5ce606, the flow of this release, rebuilt every earlier layout with ``make -j2 layout`` and ``make build/flow/eco_metal.gds``. Every file has run 18's checksum: synthesis 50aff09f, ``final.def`` 92552b99, ``final.v`` b015ef6b, ``eco_library.def`` 3e0f64f5, ``eco_library.v`` 4f087e2a, release 1.2's synthesis 7800dd00, ``eco_function.def`` eea2250f, ``eco_function.v`` a8d89a78, release 1.3's synthesis 48cc1ba9, ``eco_metal.def`` 47962db2, ``eco_metal.v`` 76d413ac, ``eco_metal.gds`` 7ec4587f, and release 2.0's synthesis 5f1f6a9f, ``final.def`` 01291662, ``final.v`` e0d8ee4e and ``final.gds`` 75cdfc44. The release run's own build of release 2.0 had the same ``final.def`` and ``final.v``. Every new setting of the flow is off unless the derivative's settings turn it on. ``make equiv-release-2.0`` proved release 2.0's netlist equal to ``release/2.0/rtl.f`` and to ``rtl/`` at 32 tiles again (``Verdict: EQUIVALENT (exit 0)`` twice).

Release run
-----------

``make signoff RELEASE=3.0 SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit 9412241 with an empty build folder and took 2 hours 25 minutes (21.0 GB at its peak). It rebuilt release 2.0's layout for the frozen pad order beside the derivative (``make -j2 layout``), ran sign-off, the cold-cache line, the own scripts, the link reset assertion and the path group report under revision 0.1.3 and then under 0.1.4, and wrote the hand-off views under 0.1.4. The kit's extra DRC rules ran beside it in the project's checkout on the same GDS (section above). Verdicts::

    SIGNOFF PASS okenite64-platform: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS okenite64-kit: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       1 of 1 items passed (pin order against release 2.0's layout, both runs)
    PASS  electrical   19 of 19 items passed (both runs)
    PASS  goals        2 of 2 items passed (die area at most 10,445,824 um2, both runs)
    PASS  record       20 of 20 items passed (both runs)
    own scripts, 0.1.3: 9 passed, 0 failed
    own scripts, 0.1.4: 9 passed, 0 failed
    reset_assertion: PASS (0.1.4: worst slack 1.162 ns; 0.1.3: 1.267 ns)
    path_groups: wrote build/reports/okenite64/kit/path_groups.rst: 18 groups, 24 exceptions, 22,296 excepted endpoints (and platform)
    readback: PASS, 5 of 5 read-backs agree (views under revision 0.1.4)
    ties: 4366 tie cells, 14078 loads, farthest load 76.8 um (at most 80)

The layout files: synthesis a1b53ae3, as in run 20, ``final.def`` 68e2ce31, ``final.v`` 6ea81dbe, ``final.gds`` 648b940a, the same in the project's build of commit c5ce606. ``build/views64/MANIFEST.csv`` lists 15 files (GDS, LEF, netlist, Liberty and SPEF at three corners, both modes' SDC, the pad table, both lines' drop and electromigration tables and the read-back), each with commit 9412241 and no local change.

.. list-table:: Release 3.0 at sign-off and in the own scripts
   :header-rows: 1

   * - figure
     - 0.1.4 (kit)
     - 0.1.3 (platform)
   * - setup, slow corner, func / shift
     - +0.2703 / +2.0775 ns
     - +0.3908 / +2.1852 ns
   * - hold, fast corner, func / shift
     - +0.0323 / +0.0323 ns
     - +0.0411 / +0.0411 ns
   * - power, busy line / cold-cache line
     - 55.70 / 49.76 mW
     - 55.38 / 49.41 mW
   * - static drop at sign-off, busy line
     - 0.228%
     - 0.226%
   * - drop and worst segment at 1.25 times the peak, busy / cold-cache line (own)
     - 0.28% / 0.31%; 37.7% / 37.3% (VDD, Metal1)
     - 0.28% / 0.31%; 37.3% / 36.9%
   * - pixel clock insertion, slow / typical / fast (own)
     - 2.273 / 1.408 / 0.930 ns
     - 2.259 / 1.398 / 0.922 ns
   * - clock-path slew at worst (own)
     - 0.2216 ns
     - 0.2203 ns
   * - utilization, without / with the spare groups (own)
     - 51.9% / 53.1%
     - the same
   * - bench, twelve runs
     - 17 of 17, 35.4 s of simulation
     - 17 of 17, 33.2 s
   * - cells
     - 58,261 synthesized (sign-off's count), 84,731 placed
     - the same

``make eco-correlation RELEASE=3.0`` on the reports of the same layout: the post-route stage lies within 4.6 ps of setup (functional mode, typical corner, 0.1.3) and 0.4 ps of hold of sign-off at every mode and corner under both revisions.

The path group reports are ``021-path-groups-kit.rst`` and ``021-path-groups-platform.rst``.

.. list-table:: Worst functional setup path of each path group, slow corner
   :header-rows: 1

   * - group
     - 0.1.4 (kit)
     - 0.1.3 (platform)
     - start, end (0.1.4)
   * - core registers
     - +0.270
     - +0.515
     - ``u_core.u_glyph_cache.write_back_set[0]/Q`` to ``u_core.u_glyph_cache.push_tag[3]/D``
   * - pixel registers
     - +7.028
     - +7.240
     - ``u_core.u_output_stage.u_pixel_fifo.rd_binary[1]/Q`` to ``u_core.u_output_stage.u_pixel.group_fills[53]/D``
   * - host registers
     - +19.157
     - +19.399
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[2][3]/Q`` to ``u_core.u_host_fifo.storage[7][2]/D``
   * - SRAM read
     - +0.346
     - +0.390
     - ``u_core.g_bank[5].u_bank.g_sram.u_sram.u_macro/A_DOUT[5]`` to ``u_core.g_bank[5].u_bank.g_sram.u_sram.read_data[5]/D``
   * - SRAM inputs
     - +5.844
     - +5.878
     - ``u_core.g_bank[1].u_bank.sram_data[46]/Q`` to ``u_core.g_bank[1].u_bank.g_sram.u_sram.u_macro/A_DIN[46]``
   * - tag lookup
     - +0.270
     - +0.515
     - ``u_core.u_glyph_cache.write_back_set[0]/Q`` to ``u_core.u_glyph_cache.push_tag[3]/D``
   * - tag lookup, key to hit
     - +0.837
     - +1.055
     - ``u_core.u_blitter.lookup_key[21]/Q`` to ``u_core.u_glyph_cache.result_hit/D``
   * - host to core
     - +3.426 (max delay)
     - +3.555 (max delay)
     - ``u_core.u_host_fifo.storage[5][0]/Q`` to ``u_core.u_parser.status[0]/D``
   * - core to host
     - +7.520 (max delay)
     - +7.529 (max delay)
     - ``u_core.u_host_fifo.rd_gray[3]/Q`` to ``u_core.u_host_fifo.u_rd_pointer_sync.stage[0][3]/D``
   * - pixel to core
     - +5.999 (max delay)
     - +6.005 (max delay)
     - ``u_core.u_output_stage.u_pixel.field_bit/Q`` to ``u_core.u_output_stage.u_field_bit_sync.stage[0]/D``
   * - core to pixel
     - +4.260 (max delay)
     - +4.364 (max delay)
     - ``u_core.u_output_stage.u_pixel_fifo.storage[6][113]/Q`` to ``u_core.u_output_stage.u_pixel.owed_first[0]/D``
   * - host inputs
     - +7.184
     - +7.242
     - ``host_data[10]`` to ``u_core.u_host_port.fifo_wr_data[10]/D``
   * - host outputs
     - +7.195
     - +7.202
     - ``u_core.u_host_port.irq/Q`` to ``irq``
   * - video inputs
     - +2.086
     - +2.110
     - ``vid_fld`` to ``u_core.u_output_stage.u_pixel.fld_in/D``
   * - video outputs
     - +1.448
     - +1.470
     - ``u_core.u_output_stage.u_pixel.vid_fill[9]/Q`` to ``vid_fill[9]``
   * - scan chain heads
     - +0.818 (max delay)
     - +0.822 (max delay)
     - ``host_data[11]`` to ``u_core.u_blitter.g_walker[2].u_walker.g_lane[1].u_lane.word_ahead[20]/SCD``
   * - reset pads into logic
     - +15.979 (max delay)
     - +15.994 (max delay)
     - ``rst_n`` to ``u_core.u_pix_link_reset.stage_1/D``
   * - reset recovery and removal
     - +2.967
     - +3.035
     - ``u_core.u_core_reset.stage_2/Q`` to ``u_core.u_blitter.g_walker[3].u_walker.g_lane[0].u_lane.fetch_word[0]/RESET_B``

Spare reach
-----------

The release run did not measure the spare reach, since ``make spare-reach`` read release 2.0's layout alone. Run afterwards on the same layout (``make spare-reach RELEASE=3.0``, which now takes the derivative's), it misses by 0.4 um::

    spare_reach: FAIL, 17351 registers, 169 whole groups of 169; farthest register 150.4 um from a group's centre (u_core.u_blitter.g_walker\[2\].u_walker.g_lane\[0\].u_lane.head_start\[6\]$_DFF_P_), at most 150 um

The spare stage placed 169 groups of 16 cells with every register within 125.0 um of a group before legalization. Detailed placement, with the density boxes at the SRAM pin edges, then moved registers, and this one ended 150.4 um from the nearest group's centre. ``make spare-reach-fault RELEASE=3.0`` fails at 100 um as it should. ``make signoff`` now runs the spare reach for releases 2.0 and 3.0, so release 3.0's sign-off target fails on it until a layout fixes it. It stays a listed miss of this release.

The boxes' reach down the banks' sides is the cause. The same script on the other layouts of this run::

    run 20's final layout                                  126.4 um
    attempt 1 with hold repair first (40 um down the side)  133.8 um, global route 2 edges over, setup +0.191 ns after the post-route stage
    attempt 3, released (120 um down the side)              150.4 um

The 120 um boxes beside the banks push cells, and the registers with them, away from the groups that the spare stage placed before detailed placement. A layout with the boxes 40 um down the side keeps the reach at the cost of one more gcell edge over. This was found after the release run, and no new release was built from it.

Not run
-------

No release sign-off of releases 1.0 to 2.0 ran again, since their layouts rebuild with their checksums. The tie net check is not in CI, which builds no derivative layout.
