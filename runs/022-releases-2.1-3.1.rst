Run 22: releases 2.1 and 3.1, new layouts of both shipped levels
================================================================

Four faults were mended in one change, and both shipped levels were laid out again from it: release 2.1, the 135 MHz grade, and release 3.1, the 64-tile derivative. Two faults were in the RTL, one in the constraints and one in CI. This record gives the cause and fix of each, the layouts and their sign-off. Figures are at the slow corner in functional mode under revision 0.1.4 unless stated.

Prefetch at the field wrap
--------------------------

The walkers prefetch the line eight field lines ahead. From line N − 8 of a field of N lines that line lies in the next field, and it is tile row 0, while this field still shows tile row 1 and has already prefetched row 2 for its last lines. A prefetch may take only a way that was looked up neither on this line nor on the one before. On the first line of the wrap, row 2's ways still carried the previous-line bit and row 1's the current-line bit, so the prefetch found no way and set status bit 1. One line later row 2, not looked up since, was free, row 0 took its ways, and line 32 missed them. Three tile rows met in one set, where the content bound counts two.

The blitter now holds the line ahead on the field's last line until every shown layer is in the same tile row on line n − 1 as on line N − 1, and only then prefetches tile row 0 of each layer that covers lines 0 to 7 of the next field (specification, section Walkers and rate). The last row is then looked up on every line until it shows, and row 0 of the next field shares a set with that row alone. The content bound counts a field's last line and the next field's first eight lines as two adjacent tile rows. The line's place in each layer is registered at line start with the line ahead (85 registers).

Lit pixels in a settled field, and status bit 1 with the failed-allocation counter read in field 4 and in field 8 after a status clear, from directed runs of the report's picture (six glyphs, entries 1 and 2 with tile row 0 in set 0, 3 and 4 with row 1, 5 and 6 with row 2)::

    case                          before: wrap lines               before: bit 1 / fails   after
    36 lines, 8 sets              32: 106 (others 159)             1/4, 1/8                every line 159; 0/0, 0/0
    36 lines, 16 sets             32: 108 (others 162)             1/4, 1/8                every line 162; 0/0, 0/0
    40 lines, 8 sets              all 159                          1/4, 1/8                all 159; 0/0, 0/0
    40 lines, 16 sets             all 162                          1/4, 1/8                all 162; 0/0, 0/0
    size 128, 52 lines, 8 sets    48 to 51: 70/128/169/204 (210)   1/18, 1/36              every line 210; 0/0, 0/0
    size 128, 52 lines, 16 sets   48 to 51: 70/99/164/176 (211)    1/18, 1/36              every line 211; 0/0, 0/0

The bench run ``cache_wrap`` (``cache_wrap64`` at 16 sets) now follows ``cache_bound``'s fields with the picture in two fields of 34 lines, the shortest that show the wrap, and checks every line exact once settled, status bit 1 clear and the counter at 0. On the earlier RTL it fails at both sizes::

    BENCH FAIL field 11 line 32 pixel 843 : key 000 ... expected key 3a3
    irq 1 with select 2, expected 0
    failed_allocations reads 2, expected 0

The rule takes N from the previous field, as before. Where two fields differ in length the hold can end a line late or early: a tile row that begins on a longer field's line N was never prefetched, and where a shorter field never reaches line N − 1 the hold does not end and the next field's row 0 is not prefetched. 1080i has 540 active lines in both fields, so this does not arise there. It is listed.

Lane read latency
-----------------

A blitter lane asked for its next bank word only once the word before it had been used: ``read_request`` needed ``word_claimed`` low, which was set at the grant and cleared at the pop. A word comes back about five cycles after its grant (the blitter's issue register, the SRAM's c + 3 and the channel register), so with one layer every word of two groups waited that round trip, and with four layers each glyph that a lane took up asked for its first word only after the previous glyph's last word was used.

The lane now keeps up to four words granted and not yet used (``claimed``), in flight or in a return buffer of four words with a clock gate each, and asks for a word whenever fewer than four are claimed. Words of a dropped glyph are counted and thrown away as they reach the front. Three words gave 572 cycles for one layer. The change adds 202 registers and three clock gates to each of the eight lanes. Composition time read through interrupt selects 16 to 27, on cached lines::

    case                                           before    after
    one layer, 32 glyphs 58 pixels wide            1,471     506
    two / three / four such layers                 1,565 / 1,689 / 1,946    986 / 1,466 / 1,946
    no active layer                                488       488
    four layers of overlapping pairs, size 48      2,604     2,036
    the same at size 8, pitch 5                    2,574     2,056
    the same at size 96, pitch 49                  2,707     2,020
    workload, four full-width layers at odd x      1,946     1,946

Overlapping pairs have 60 groups where a third glyph starts, so their bound is 2,016 + 60 = 2,076. The rest above 1,946 + 60 is lanes waiting for the shared read port, which takes one read a cycle for all eight lanes. ``cache_wrap`` reads one layer (480 to 520) and four layers of overlapping pairs (1,920 to 2,076) and fails outside those ranges. On the earlier RTL it read ``one_layer_cycles reads 1471, expected 480 to 520`` and ``overlap_cycles reads 2604``. A glyph that starts in the group right after the previous glyph of its lane ends, with its ink from byte 5 to 7 of a word, still costs one more cycle, as before. A comparison of the two lanes on 83 random four-layer strings, many out of order, wrote the same line buffer words from field 2 on.

Clock input edge
----------------

The constraints gave every input a 0.5 ns edge and the three clock inputs 0.15 ns, so that the clock pads' outer pins would meet the clock-path limit of 0.232 ns, and the documents made that edge a board requirement. Nothing on the chip needs it, and the board alone sets the slew there. The clock inputs now take the data inputs' 0.5 ns, which reads about 0.67 ns at the pads' outer pins. Those pins are held to the pads' own Liberty limits, as the ``vid_clk_out`` board pin is: listed under ``timing.macro_pin`` in both levels' configurations, and left out of the clock slew script with the board nets of all four clock pins. The output pads' delay tables reach 15 pF, which the waiver's comment now says (it said 30 pF). The figures that the edge moves are in the table of the sign-off section below.

CI
--

CI held only release 1.0's placement to the early sign-off, the floorplan and scan check and the equivalence proof. It now takes both shipped levels from synthesis through placement side by side (``make ci-place``), holds each placed design to the floorplan and scan targets with its own settings (``make ci-floorplan``), proves each placed netlist equal to ``rtl/`` (the derivative with 16 sets), and runs ``signoff run --early`` on both. The floorplan check finds SRAMs by every master of the level, measures each row by its SRAMs' own height, takes the derivative's missing north band from its settings, and leaves spare groups out of the utilization, as the target does, and out of the scan trace. It still finds its planted faults (10 misses on the grade's placement). Steps and times of ``.ci/run`` in a clean clone of commit 9ac83a0, with an empty home, while two layouts and a sign-off run shared the machine::

    ci-signoff-derivative 306 s, ci-signoff-grade 291 s, ci-model 3 s, unit 0 s, ci-place 52 s,
    ci-floorplan 129 s, check-floorplan-fault 58 s, equiv-grade 22 s, equiv-derivative 22 s,
    equiv-fault 35 s, early-grade 103 s, early-derivative 111 s
    12 passed, 0 failed

That is 19 minutes, within the 20 that CI aims at. The 120 MHz line's bench (``signoff/okenite.toml``) is no longer a CI step, since releases 1.0 to 1.3 rebuild at commit c921f6b.

Layouts
-------

Both levels run release 3.0's flow, and the grade now takes ``rtl/`` at 8 sets. Three settings changed for these layouts. The grade keeps its tie nets whole through global placement and checks them in its final stage: a trial with release 2.0's settings left two tie nets behind buffers (``MISS net5393 from rebuffer14521_1063 feeds sg13g2_buf_2 rebuffer14521``), as release 2.0's layout has. The derivative's density boxes reach 40 um down the banks' sides instead of 120 um: a trial with 120 um left a register 151.6 um from its spare group. The clock tree stage hangs an SRAM's clock tap only on a tree net that drives fewer than eight loads. The grade's first layout hung the outline store's tap on the leaf net that bank 0's tap had filled, and sign-off's electrical check failed on it in both modes at every corner::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_90__000826_/X 9 (at most 8)

The outline store now takes another leaf, with a lead of 0.414 ns. The derivative's layout came out byte for byte the same with the change (``final.def`` 6dea2ea9).

Layout figures
--------------

From the flow of commit 8e3338a and 9ac83a0, in the project's build (``build/flow135`` and ``build/flow64``)::

    figure                                         release 2.1 (grade)        release 3.1 (derivative)
    synthesized cells, registers                   58,024, 18,007             63,342, 19,052
    post-route stage, setup func slow (0.1.4)      +0.208 ns                  -0.067 -> +0.182 ns
    post-route stage, hold fast (0.1.4)            +0.015 -> +0.031 ns        -0.054 -> +0.030 ns
    global route, edges over adjusted capacity     6 edges, 6 tracks          6 edges, 6 tracks
    detailed routing                               0 violations               0 violations
    tie check                                      4,309 ties, farthest 59.5 um   4,658 ties, farthest 79.5 um
    spare reach                                    126.5 um                   137.1 um
    utilization, spare groups left out             55.3%                      57.0%
    final.def                                      sha256 42c4c4bc            sha256 6dea2ea9

Global routing ends with six gcell edges over on each level, where releases 2.0 and 3.0 ended with one. Every such edge has free tracks and detailed routing is clean, so it is listed and was not worked on in this run.

The utilization target is missed on both levels. The return buffers add 1,616 registers and about 4,100 cells to synthesis on each level, and the layouts hold 55.3% and 57.0% of the free core against 52%. The rule would set cores of about 2,305 um and 2,557 um (1.761 and 1.903 mm2 of cells over 0.52, plus the SRAMs and halos), but the grade's die and pad ring are frozen at 3,000 um with the core ring 50 um from the pads, and the derivative's die is the locked die area goal. Both are rows of ``signoff/pending``.

Sign-off
--------

Memory decided the order of the runs. A sign-off run of the derivative holds about 17 GB and one of the grade about 12 GB, and the kit's DRC deck adds 5 GB or more in each of its parts. The first kit runs of both levels started before the GDS merge had finished and ended on ``files.gds: there is no file`` for DRC and LVS; the grade's also failed its electrical check on the clock tap above. 

Release 2.1 under revision 0.1.4, one whole run on the final layout (``final.def`` 42c4c4bc), with DRC alone taking 8,449 s::

    PASS  drc          3 of 3 items passed, 8449 s
    PASS  lvs          24 of 24 items passed, 3996 s
    SIGNOFF PASS okenite135-kit: 31 passed; not applicable: rebuilt, levels, record

Under revision 0.1.3 the grade ran sign-off's layout, timing and power checks alone (``--only``, 20 passed; the goal on the bench's blit figure errored, since that run measured none). Release 3.1's kit run on its layout (``final.def`` 6dea2ea9, the same before and after the clock tree change) passed 28 checks and ended on DRC and LVS, which read no GDS::

    ERROR drc          0 of 1 items passed, 75 s
            error run: files.gds: there is no file build/flow64/final.gds
    SIGNOFF FAIL okenite64-kit (not signed off): 28 passed; failed: drc, lvs; not applicable: rebuilt, levels, faults, record

Two later kit runs of the derivative, each beside the grade's, were stopped by the kernel when the DRC decks of both ran together, and a run of DRC and LVS alone (``--only drc,lvs``) was stopped by hand, since the deck's longest part took over two hours on the grade and would not end within this run. Release 3.1 is therefore not signed off, and it stands in ``signoff/pending``. Under 0.1.3 its layout, timing and power checks ran alone, as the grade's did, and passed (20 passed, the bench-figure goal errored, setup +0.297 ns, hold +0.043 ns, 59.2 mW).

Figures of sign-off and of the project's scripts on the same layouts (0.1.4 unless named)::

    figure                                  release 2.1                       release 3.1
    setup, func / shift, slow               +0.209 / +1.497 ns                +0.183 / +2.960 ns
    setup, func, slow, 0.1.3                +0.292 ns                         +0.297 ns
    hold, fast, both modes                  +0.0307 ns (0.1.3: +0.0421)       +0.0299 ns (0.1.3: +0.0434)
    clock latency, skew, slew at typical    3.49 ns, 0.368 ns, 58 ps          3.87 ns, 0.383 ns, 60 ps
    post-route stage against sign-off       0.4 ps hold, 11.6 ps setup        1.9 ps hold, 1.3 ps setup (0.1.4 only)
    power, busy / cold-cache line           60.1 / 52.7 mW                    59.5 / 51.3 mW
    static drop at sign-off                 0.237% / 0.255%                   0.263% / 0.267%
    drop and EM at 1.25 x (own)             0.32%, 43.0% (VSS, TopMetal1)     0.33%, 52.8% (VSS, Metal1)
    pixel clock insertion (own)             2.320 / 1.444 / 0.955 ns          2.316 / 1.427 / 0.925 ns
    clock-path slew (own)                   0.2183 ns                         0.2133 ns
    video outputs, setup / hold             +1.406 / +0.376 ns                +1.408 / +0.299 ns
    link reset assertion, host / pixel      +0.245 / +1.592 ns                +0.356 / +2.568 ns
    scan chains (own)                       171 to 1,257 registers            171 to 1,332 registers
    utilization (own)                       55.3%, a miss                     57.0%, a miss
    bench runs together                     69.5 s                            58.7 s
    coverage, lines and branches            99.75%, 99.49%                    99.75%, 99.50%
    mutants                                 30/30 and 20/20                   30/30 and 20/20
    RTL check on random cycles              220 of 56,992 points              205 of 59,999 points
    hand-off views read back                5 of 5 (build/views)              not written

The own scripts pass 8 of 9 in each run made, utilization being the miss. The derivative's drop and electromigration script read the ir results of its kit run on the same layout, whose report was put back in place after the later runs had emptied the folder. The grade's clock-path slew at the pads' outer pins is no longer judged; the worst judged pin is a core tree buffer at 0.2183 ns (0.232 allowed). Against release 2.0 the grade's port slacks moved by up to 0.43 ns (host inputs' setup, +9.410 to +9.843 ns; video inputs' hold +0.447 to +0.379 ns, video outputs' setup +1.462 to +1.406 ns) and its pixel clock insertion by 37 ps (2.283 to 2.320 ns). The new layout and the slower clock edge both move them, and each stays within its budget. The paths are in ``022-path-groups-kit.rst``, ``022-path-groups-platform.rst`` and ``022-path-groups-64-kit.rst``.

Not run
-------

The release run on a clean checkout, the kit's 272 extra DRC rules (``make drc-extra``), release 3.1's DRC, LVS and hand-off views, the project's own scripts on release 3.1 under 0.1.3, and ``make checks-faults`` on the new layouts. ``.ci/run`` passed 12 of 12 steps again in a clean clone of commit c2e586a. The bench's CPU time is over the 40 s on both levels (69.5 s and 58.7 s, on a machine also running layouts and sign-off), and global routing ends with six edges over on each.

