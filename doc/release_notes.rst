okenite-cg release notes
========================

Releases 1.0 to 3.0 are each one commit whose release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of it, gave SIGNOFF PASS. A release is signed off when that run passes and so do the project's own scripts. Releases 1.0 to 2.0 were signed off at their release, though the tie net check written for release 3.0 later found two tie nets behind inverters on release 2.0's layout, a target that its own scripts did not then measure. Release 3.0 is not, because its spare reach misses, and neither are releases 2.1 to 2.5 and 3.1 to 3.4, because their utilization misses, as do the grade's clock-path slew in release 2.3 and its link reset assertion edge in releases 2.3 and 2.4, and release 3.3 fails sign-off's RTL check. Each miss is listed with its figure and cause among the open items of its release below. Release 1.0 is the whole layout built from the frozen RTL. Releases 1.1, 1.2 and 1.3 are ECOs on the layout of the release before, so each rebuilds the earlier layouts exactly on the way. Release 2.0 is the 135 MHz speed grade, a full rebuild on release 1.3's die, and release 3.0 the derivative with a 64-tile cache. Releases 2.1 and 3.1 lay out both levels again from one RTL, releases 2.2 and 3.2 once more with the blitter's later mends, releases 2.3 and 3.3 with the walkers' mend for skipped entries, and releases 2.5 and 3.4 with the lanes that run ahead of the walker. The record of each release run in ``runs/`` gives the full account, and the figures below are the ones that stood at each release.

Releases 2.5 and 3.4
--------------------

Releases 2.5 (the 135 MHz grade) and 3.4 (the 64-tile derivative) are new layouts of both shipped levels from the RTL of commit 3b78b80, with the layout settings of releases 2.4 and 3.3 and a routing stage that keeps every tie load within reach (commit 5df96c5), on the same dies, pads and pins (specification, section Releases 2.5 and 3.4). A host sees one change: four layers of a glyph followed by entries whose ink lies past the screen, or by blank entries, compose within the specified rate (1,929 cycles, 2,065 and 1,969 before), and narrow glyphs side by side in 1,929 (1,944). Neither level is signed off.

Release 2.5's whole sign-off run under cell Liberty 0.1.4 (run 28) passed 31 checks and failed ``record``, whose figures in ``runs/signoff.csv`` were release 2.4's (wire length 6.181 m against 6.357 m, excepted endpoints 20,844 against 20,868). A run of the routing and exceptions checks with ``--record`` renewed them. Against release 2.4 (0.1.4): setup +0.136 ns at 7.407 ns (+0.067 ns), hold +0.0305 ns (+0.0298 ns), power 62.5 mW on the busy line (63.5 mW) and 54.8 mW on the cold-cache line (56.0 mW), 60,847 synthesized cells by sign-off's count (60,885). The host link reset's assertion edge, which release 2.4 missed by 0.366 ns, now settles within the period at +0.464 ns. Release 3.4's whole sign-off was not run, because the machine runs one at a time. Its parasitics, slack, clocks, electrical and corners checks pass under 0.1.4 in a run of their own, with setup +0.128 ns at 8.333 ns and hold +0.0225 ns, and its RTL check alone passes, where release 3.3 failed on 165 glyph cache registers. The host link reset's assertion edge reads +0.424 ns on those parasitics (release 3.3: +0.297 ns), and the post-route stage lies within 2.0 ps of setup and 0.5 ps of hold of them at every mode and corner (release 3.3: 20.7 ps in shift mode).

Open at releases 2.5 and 3.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 3.4's whole sign-off, its drop, electromigration, spare reach, scan and clock slew scripts, and both levels' runs under 0.1.3, the release runs and the hand-off views have not been run.
* Utilization is 57.9% on the grade and 58.7% on the derivative against 52%.
* The bench's twelve runs took 88 s together in release 2.5's sign-off run and 86 s and 98 s in CI, against 40 s.
* Why release 3.3's layout failed the RTL check on 165 registers from its clock tree stage on was not found. The new layouts do not show it.
* The other items open at release 2.4 stay open.

Release 2.4
-----------

Release 2.4 is the 135 MHz grade laid out again from the RTL of commit d8bd813, as release 2.3, by a flow whose post-route stage splits clock nets over their slew limit (commit dc7b3ad). Nothing changes at the pins, in the packets or in the registers. On release 2.3 one 8-drive buffer of the gated clock tree of compositor slot 1 drove four leaf buffers in two groups about 1,000 um apart over 1,704 um of routed wire, and their inputs read 0.2862 ns under cell Liberty 0.1.4 and 0.2836 ns under 0.1.3 at the slow corner, in both modes, against the constraints' clock-path limit of 0.232 ns. The post-route stage now groups such a net's loads and puts a buffer midway between the driver and each distant group, here two, and its table fails where a clock tree pin stays over the limit. Every clock-path pin of release 2.4 is within the limit: worst 0.2178 ns (0.1.4) and 0.2169 ns (0.1.3) at ``clkbuf_2_0_0__001223_/A`` (own, run 27), and sign-off's electrical check finds no pin over at any corner or mode under either revision. The derivative's layout is unchanged by the new stage (release 3.3, ``final.def`` f4498253).

Release 2.4 passes the whole sign-off under 0.1.4 (``SIGNOFF PASS okenite135-kit: 32 passed``, run 27), with the kit's extra DRC rules in a run of their own (``make drc-extra``: 0 markers). Under 0.1.3 only the timing, clock and electrical checks ran, and passed. Setup +0.067 ns at 7.407 ns, hold +0.0298 ns, power 63.5 mW on the busy line and 56.0 mW on the cold-cache line, the link resets' assertion edges and the utilization are release 2.3's. It is not signed off, for the reasons below.

Open at release 2.4
~~~~~~~~~~~~~~~~~~~

* The host link reset's assertion edge misses 7.407 ns by 0.366 ns at 20 scan converter endpoints, as on release 2.3.
* Utilization is 58.2% against 52%, as on release 2.3.
* The bench's twelve runs took 96 s together in run 27's sign-off run, with the extra DRC rules and a GDS merge running beside it, and 84 s in CI with nothing beside them, against 40 s.
* The release run on a clean checkout, the whole sign-off and the drop and electromigration scripts under 0.1.3, and the hand-off views have not been run.
* The other items open at release 2.3 stay open.

Releases 2.3 and 3.3
--------------------

Releases 2.3 (the 135 MHz grade) and 3.3 (the 64-tile derivative) are new layouts of both shipped levels from the RTL of commit d8bd813, with the layout settings of releases 2.2 and 3.2 and a post-route stage that gives an SRAM input over its slew limit a stronger driver (commit 814c60f), on the same dies, pads and pins (specification, section Releases 2.3 and 3.3). Run 25 gives SIGNOFF PASS for the grade and SIGNOFF FAIL for the derivative, on its RTL check alone, on the layouts of the project's build. Neither is signed off: the derivative fails that check, and the project's own scripts find the utilization target missed on both, and on the grade the clock-path slew and the host link reset's assertion edge as well. Each miss is listed. The release run on a clean checkout has not been made.

At the pins one thing changes. A skipped string entry no longer holds back the glyphs after it. Each walker reads up to four entries ahead, and passes over an entry whose code has a descriptor with no words, or whose ``x_q`` is 7680 or more, without reading its descriptor. Four layers of 16 narrow glyphs with a blank entry before each but the first compose in 1,945 cycles (2,164 in releases 2.2 and 3.2), and four layers of 32 narrow glyphs side by side in 1,944 (1,984). One layer stays at 506 cycles, overlapping pairs at 2,036 and the workload's four full-width layers at 1,946.

Release 2.3 passes the whole sign-off under cell Liberty 0.1.4 (``SIGNOFF PASS okenite135-kit: 31 passed``, run 25), with the kit's extra DRC rules in a run of their own (``make drc-extra``: 0 markers). Against release 2.2 (0.1.4): setup +0.067 ns at 7.407 ns (+0.354 ns); hold +0.0298 ns in both modes (+0.0306 ns); power 63.5 mW on the busy line (61.1 mW) and 56.0 mW on the cold-cache line (53.5 mW); 60,885 synthesized cells by sign-off's count (58,646). Release 3.3 fails the whole sign-off under 0.1.4 on one check (``SIGNOFF FAIL okenite64-kit (not signed off): 29 passed; failed: rtl``, run 25): the RTL check reports 165 glyph cache registers whose next states differ from the RTL, while CI's equivalence proof of the placed netlist against ``rtl/`` at 16 sets ends EQUIVALENT. The cause was not found, and the kit's extra DRC rules were not run on it. Against release 3.2 (0.1.4): setup +0.558 ns at 8.333 ns (+0.409 ns), hold +0.0221 ns (+0.0304 ns), power 59.8 mW (58.3 mW), 66,270 cells (64,122). Both levels keep the pins and pin order of the releases before (the frozen check passes), and their spare reach (127.2 um and 133.1 um) and tie nets (farthest load 58.9 um and 74.2 um) meet their targets. The project's own scripts pass 7 of 9 on the grade (utilization and clock-path slew the misses) with the link reset assertion missing by 0.366 ns, and 8 of 9 on the derivative (utilization) with the assertion at +0.297 ns, so neither level is signed off. Neither level ran sign-off under revision 0.1.3.

Open at releases 2.3 and 3.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's RTL check fails on the derivative: it reports 165 glyph cache registers (``write_back_key``, ``push_key`` and others) whose next states differ from the RTL. CI's equivalence proof of the same placed netlist against ``rtl/`` at 16 sets, with registers free, ends EQUIVALENT, as does the same proof of the final netlist, and the grade passes the check. Run alone on the derivative's stage layouts, the check passes the placed layout and fails the layouts from the clock tree stage on (run 26). The cause was not found.
* The derivative's post-route stage reads setup in shift mode at the slow corner 20.7 ps apart from sign-off, against the 20 ps allowed.
* Utilization is 58.2% for release 2.3 and 58.3% for release 3.3, against 52%. The walkers' entry queues and the blitter's bits for codes with no words add 540 registers (60,885 and 66,270 synthesized cells). The three attempts of releases 2.2 and 3.2 stand, with 53.9% and 56.0% the best figures.
* On the grade eight clock-path pins read over 0.232 ns, worst 0.2863 ns, at the inputs of four leaf buffers that one 8-drive buffer drives over 1,704 um of wire. The post-route stage repairs no clock net. No attempt has been made.
* On the grade the host link reset's assertion edge misses 7.407 ns by 0.366 ns at 20 scan converter endpoints, through the cleared register ``outline_wr_valid``, whose net now also loads the blitter's 64 code bits. No attempt has been made. A register in front of the code bits would take those loads off the net.
* Entries left of x 1920 whose ink lies past the screen's edge still cost a descriptor read, and the four walkers share one a cycle, so one glyph and 31 such entries on each of four layers take 2,064 cycles against 2,016.
* The bench's twelve runs of each level take more than the 40 s together that sign-off asks for (44.2 s for the grade and 50.2 s for the derivative in run 25's sign-off runs).
* The bench's lines keep 280 pixel clocks of horizontal blanking, where the interface allows 64.
* Global routing ends with 2 gcell edges over on the grade and 1 on the derivative, all with free tracks. Detailed routing is clean.
* The release run on a clean checkout, the whole sign-off under revision 0.1.3 and the hand-off views have not been run on either level. The own scripts' planted faults were found 9 of 9 on both levels, and the kit's extra DRC rules gave 0 markers on the derivative (``make drc-extra RELEASE=3.3``), in run 26.
* The prefetch rule counts a field's lines from the field before it, so fields of unequal length can miss a tile row's prefetch at the wrap. 1080i's fields are equal.
* The items that releases 3.2 to 2.0 left open for the link reset check, the own drop and electromigration script, the bench's SRAM select check, the Liberty and SPEF views, the derivative's workload keys and the unfenced scan converter stay as they were.

Releases 2.2 and 3.2
--------------------

Releases 2.2 (the 135 MHz grade) and 3.2 (the 64-tile derivative) are new layouts of both shipped levels from the RTL of commit 0dd74e0, with the layout settings of releases 2.1 and 3.1, on the same dies, pads and pins (specification, section Releases 2.2 and 3.2). Run 24 gives SIGNOFF PASS for both on the layouts of the project's build, but neither is signed off, because the utilization target, which the project's own script measures, misses on both and is listed. The release run on a clean checkout has not been made.

At the pins two things change. Near a field's end each layer turns its prefetch to the next field on its own, so a layer that enters on a field's last line no longer holds back the others: in one caption within the bound, releases 2.1 and 3.1 lost glyphs of another layer on lines 0 and 1 of every field. Four layers of narrow glyphs side by side compose in 1,984 cycles (2,376 in releases 2.1 and 3.1), while one layer stays at 506 cycles, overlapping pairs at 2,036 and the workload's four full-width layers at 1,946.

Release 2.2 passes the whole sign-off under cell Liberty 0.1.4 (``SIGNOFF PASS okenite135-kit: 31 passed``, run 24), with the kit's extra DRC rules left to a run of their own (``make drc-extra``: 863 rules, 0 markers). Against release 2.1 (0.1.4): setup +0.354 ns at 7.407 ns (+0.209 ns); hold +0.0306 ns in both modes (+0.0307 ns); power 61.1 mW on the busy line (60.1 mW) and 53.5 mW on the cold-cache line (52.7 mW); 58,646 synthesized cells by sign-off's count (57,989). Release 3.2 passes the whole sign-off under 0.1.4 (``SIGNOFF PASS okenite64-kit: 30 passed``, run 24), with the extra rules likewise (0 markers). Against release 3.1 (0.1.4): setup +0.409 ns at 8.333 ns (+0.183 ns), hold +0.0304 ns (+0.0299 ns), power 58.3 mW (59.5 mW), 64,122 cells (63,307). Both levels keep the pins and pin order of the releases before (the frozen check passes), and their spare reach (125.2 um and 132.0 um) and tie nets (farthest load 59.4 um and 73.3 um) meet their targets. The project's own scripts pass 8 of 9 on each level under revision 0.1.4, utilization being the miss, so neither level is signed off. Neither level ran sign-off under revision 0.1.3.

Open at releases 2.2 and 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Utilization is 55.6% for release 2.2 and 56.7% for release 3.2, against 52%, and the derivative's placed design is at 52.5%. Return buffers of three words, synthesis at high effort and for area, and layout settings that reached 53.9% and 56.0% all missed, the last because it left ten clock-path pins over 0.232 ns and the host link reset's tree over its 2.0 ns.
* The bench's twelve runs of each level take more than the 40 s together that sign-off asks for (43.0 s for the grade and 45.2 s for the derivative in run 24's sign-off runs). The field wrap case now needs two fields of 40 lines.
* A skipped string entry between narrow glyphs stalls the walker, because the entry after it is read only once the skipped one reaches the glyph stage. Four layers of 16 glyphs four pixels wide with a blank entry between each two compose in 2,164 cycles against 2,016.
* The bench's lines keep 280 pixel clocks of horizontal blanking, where the interface allows 64, so its field wrap case gives the renders before line 0 more time than the tightest video timing.
* Global routing ends with 5 gcell edges over on the grade and 2 on the derivative, all with free tracks. Detailed routing is clean.
* The release run on a clean checkout, the whole sign-off under revision 0.1.3 and the hand-off views have not been run on either level.
* The prefetch rule counts a field's lines from the field before it, so fields of unequal length can miss a tile row's prefetch at the wrap. 1080i's fields are equal.
* The items that releases 3.1, 3.0 and 2.0 left open for the link reset check, the own drop and electromigration script, the bench's SRAM select check, the Liberty and SPEF views, the derivative's workload keys and the unfenced scan converter stay as they were.

Releases 2.1 and 3.1
--------------------

Releases 2.1 (the 135 MHz grade) and 3.1 (the 64-tile derivative) are the layouts of commit 9ac83a0, new layouts of both shipped levels from ``rtl/`` on the dies, pads and pins of releases 2.0 and 3.0 (specification, section Releases 2.1 and 3.1). Run 22 gives SIGNOFF PASS for release 2.1 and run 23 for release 3.1, on the layouts of the project's build, but neither is signed off, because the utilization target, which the project's own script measures, misses on both and is listed. The release run on a clean checkout has not been made.

At the pins three things change. Content within the cache bound no longer loses tiles on the first line of a field's last tile row. For six glyphs three tile rows high in fields of 36 lines, releases 2.0 and 3.0 lost two glyphs on line 32 and set status bit 1 in every field. The next field's first lines are whole where the tiles of its first tile row that the cache gave up render before line 0 is composed (specification, section Glyph cache). The blitter composes one layer in 506 cycles (1,471 before) and four layers of overlapping pairs in 2,036 (2,604), and the four full-width layers of the workload stay at 1,946. The clock inputs are timed with the board's 0.5 ns edge, and the documents no longer ask the board for 0.15 ns.

Release 2.1 passes the whole sign-off under cell Liberty 0.1.4 (``SIGNOFF PASS okenite135-kit: 31 passed``, run 22) and sign-off's layout, timing and power checks under 0.1.3. Against release 2.0 (0.1.4): setup +0.209 ns at 7.407 ns (+0.093 ns); hold +0.0307 ns in both modes (+0.031 ns); power 60.1 mW on the busy line (57.3 mW); 57,989 synthesized cells by sign-off's count (52,966). Release 3.1 passes the whole sign-off under 0.1.4 and 0.1.3 (``SIGNOFF PASS okenite64-kit: 30 passed`` and ``SIGNOFF PASS okenite64-platform: 30 passed``, run 23). Against release 3.0 (0.1.4): setup +0.183 ns at 8.333 ns (+0.270 ns), hold +0.0299 ns (+0.032 ns), power 59.5 mW (55.7 mW), 63,307 cells (58,261); its hand-off views read back 5 of 5. Under 0.1.3 setup is +0.297 ns and hold +0.043 ns. Both levels keep the pins and pin order of releases 2.0 and 3.0 (the frozen check passes), their spare reach (126.5 um and 137.1 um) and their tie nets (farthest load 59.5 um and 79.5 um). The project's own scripts pass 8 of 9 under each run made, utilization being the miss, so neither level is signed off.

Open at releases 2.1 and 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Utilization is 55.3% for release 2.1 and 57.0% for release 3.1, against 52%. The lanes' return buffers add 1,616 registers (58,024 and 63,342 synthesized cells, from 52,966 and 58,261). The rule would ask for cores of about 2,305 um and 2,557 um, which the frozen die of the grade and the locked die area goal of the derivative leave no room for.
* The bench's twelve runs of each level take more than the 40 s together that sign-off asks for (48 s for the grade in a bench check alone, 42 s and 56 s for the derivative in sign-off runs, run 23). The field wrap case needs two fields of 34 lines.
* Global routing ends with 6 gcell edges 6 tracks over their adjusted capacity on each level, all with free tracks. Detailed routing is clean.
* The release run on a clean checkout has not been run on either level, nor release 2.1's whole sign-off under revision 0.1.3. Under 0.1.3 release 2.1 ran sign-off's layout, timing and power checks alone, and passed them. The kit's extra DRC rules read 0 markers on both levels, within their sign-off runs.
* Near a field's end releases 2.1 and 3.1 turn the prefetch to the next field only once every shown layer has reached the tile row of the field's last line. A layer that first shows on the field's last line therefore holds back every layer's turn until about one line period before the field start, and in one caption within the bound three of eleven glyphs of another layer are missing on lines 0 and 1 of every field. Releases 2.2 and 3.2 turn each layer on its own.
* The prefetch rule counts a field's lines from the field before it, so fields of unequal length can miss a tile row's prefetch at the wrap. 1080i's fields are equal.
* Narrow glyphs side by side compose more slowly than the specification allows: four layers of 32 glyphs four pixels wide at a pitch of four pixels take 2,376 cycles against 2,016, because a walker spends about eight cycles on each glyph while such glyphs need one a group. Releases 2.2 and 3.2 take 1,984.
* The items that release 3.0 and 2.0 left open for the link reset check, the own drop and electromigration script, the bench's SRAM select check, the Liberty and SPEF views, the derivative's workload keys and the unfenced scan converter stay as they were.

Release 3.0
-----------

Release 3.0 is commit 9412241, the derivative with twice the glyph cache. It holds 64 tiles in 16 sets behind eight 1024x64 coverage banks and runs ``core_clk`` at 120 MHz on a die of 3,232 um, with release 2.0's pads on the same sides and in the same order (specification, section Derivative with a 64-tile cache (release 3.0)). Its RTL is frozen at commit a2880ce. Run 21, ``make signoff RELEASE=3.0 SIGNOFF_FLAGS=--release`` on that commit, built release 2.0's layout for the frozen pad order and the derivative in ``build/flow64``, and ended ``SIGNOFF PASS okenite64-kit: 31 passed`` and ``SIGNOFF PASS okenite64-platform: 31 passed``, with the own scripts 9 of 9 and the link reset assertion passing under each, the views read back 5 of 5, and the kit's 272 extra DRC rules at 0 markers on its GDS. Release 3.0 is not signed off, because the project's spare reach script, run on the same layout after the release run, misses by 0.4 um. The integration notes (section Release 3.0) compare its figures with release 2.0's.

The first pass (run 20, the layout of commit d21e092) ended ``SIGNOFF FAIL`` under both cell revisions with 29 checks passed, on 16 pins of two constant-high nets over their slew limit and on the missing record row. For the release run the tie nets stay whole through global placement, detailed placement and the routing stage give the tied pins ties near them, and the final stage checks every tie net for a buffer behind its tie or a load more than 80 um away. Cells are held to 40% density at both ends of every SRAM pin edge, where the first pass's global route crowded. The clock tree stage repairs hold before setup, because in the first pass setup repair had left delay cells for a reset pad's hold in shift mode on the worst core register path. The first pass's gap of 110 ps at the typical corner between the post-route stage and sign-off came from comparing the stage's register figure with sign-off's worst, which includes the output ports, and the comparison now takes the worse of the stage's register and output figures. The two cell revisions sign off one after the other to stay within the machine's memory, and ``make views RELEASE=3.0`` writes the hand-off views to ``build/views64/``.

Against release 2.0 (0.1.4): setup at the slow corner +0.270 ns at 8.333 ns (release 2.0: +0.093 ns at 7.407 ns); hold at the fast corner +0.032 ns in both modes (+0.031 ns); the video output window +1.448 ns setup and +0.305 ns hold; power 55.7 mW on the busy line and 49.8 mW on the cold-cache line (57.3 and 51.9 mW); drop at 1.25 times the peak at most 0.31% and the worst supply segment 37.7% of its limit (0.31% and 40.1%). Utilization is 51.9% without the spare groups and 53.1% with them, on the 2,492.8 um core. Every tie net has one tie, none has a buffer, and the farthest load stands 76.8 um from its tie.

Open at release 3.0
~~~~~~~~~~~~~~~~~~~

* The spare reach misses by 0.4 um. One register of the blitter (``g_walker[2]`` lane 0, ``head_start[6]``) stands 150.4 um from the centre of its nearest whole spare group, where every register must be within 150 um. The spare stage placed 169 groups with every register within 125.0 um before legalization, and detailed placement and the density boxes at the SRAM pin edges moved registers after it. The release run did not run this script. It ran on the same layout afterwards, and ``make signoff`` now runs it for releases 2.0 and 3.0. The boxes that reach 120 um down the banks' sides cause it: with 40 um, a layout of run 21 kept every register within 133.8 um and left one more gcell edge over.
* Global routing ends with one gcell edge one track over its adjusted capacity, beside bank 1's east side, where the router finds free tracks and detailed routing is clean. Three attempts on the cell density at the ends of the SRAM pin edges took the first pass's 29 edges down to 1 and moved the rest from place to place (run 21).
* Release 2.0's final layout, which is released and stays as it is, keeps two tie nets behind inverters, one of them with a load 417 um from its tie. The tie net check written for release 3.0 finds both. Its slews were within their limits at sign-off.
* The derivative's workload keeps 30 keys, at most two a set, since a flush of 64 keys takes about 44 lines to render, longer than a 17-line field. ``caption64`` and ``cache_bound64`` cover the full cache.
* The scan converter is not fenced into row A's east strip as the plan put it, because fenced there it left placement 1.374 ns short. The channels are 189 um.
* The equivalence fault case of ``make equiv-release-2.0-fault`` inverts a pad, because a planted change of one hash bit ended without an answer.
* 58,261 cells by sign-off's count against the plan's 58,300 and the ceiling of 68,000. The Liberty views leave out ``-through`` and ``-to`` exceptions, and the SPEF views keep sign-off's ``*DATE`` line, as in release 2.0.
* Sign-off's RTL check rests 155 of 54,896 compare points on 20,000 random cycles.
* The link reset check, the own drop and electromigration script and the bench's SRAM select check keep the limits that release 2.0's notes give.

Release 2.0
-----------

Release 2.0 is commit 8e4b3b9, the 135 MHz speed grade: ``core_clk`` at 7.407 ns on release 1.3's die, pads and pin order, so that it drops into the same package and board. It is a full rebuild of today's RTL, synthesized, placed, clocked and routed at the new period with the kit's cell Liberty (revision 0.1.4) from synthesis on, and it has its own sign-off level, ``okenite135``, whose design file runs the bench, the netlist simulations, coverage, mutants and the power workload at 7.407 ns (specification, section Speed grade 135 MHz). ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of that commit rebuilt release 1.3's layout for the frozen table, built the grade and ended SIGNOFF PASS under both cell revisions (run 18).

.. list-table:: Release 2.0
   :widths: 22 78

   * - commit
     - 8e4b3b9
   * - run
     - 18, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, 80 minutes
   * - RTL changes
     - ``rtl/packet_parser.sv``, ``rtl/output_event_receiver.sv`` and ``rtl/blitter.sv`` (commits da0bf4f, ba80fb5 and 941653b, README, section RTL freeze), for the link resets' assertion edge and the failing run ``dr12_135``
   * - layout
     - full flow at 7.407 ns in ``build/flow135``: 52,966 synthesized cells; core of 2,260 um from the utilization rule inside release 1.3's 3,000 um die; east SRAM column 7 um east of the middle; 161 spare groups placed with the logic; a balanced reset tree for each synchronized reset; post-route stage on sign-off's parasitics
   * - verdict, cell Liberty 0.1.3 (platform)
     - ``SIGNOFF PASS okenite135-platform: 30 passed; not applicable: lock, rebuilt, levels, faults``
   * - verdict, cell Liberty 0.1.4 (kit)
     - ``SIGNOFF PASS okenite135-kit: 30 passed; not applicable: lock, rebuilt, levels, faults`` (lock compares nothing in a clone and passes in the checkout)
   * - frozen
     - against release 1.3's final layout, pins and pin order are kept (``[frozen]`` in ``signoff/okenite135.toml``)
   * - own scripts
     - 9 of 9 under each revision (scan shift, X-propagation, pixel insertion, utilization, drop and electromigration on both lines, TopMetal2 spacing, clock slew, crossing bound)
   * - link reset assertion
     - ``make reset-assertion`` passes under each revision: host link +0.088 ns with a tree of 1.70 ns, pixel link +2.034 ns with 1.05 ns (0.1.4)
   * - hand-off
     - ``build/views/``, timed with revision 0.1.4, each view read back (5 of 5), manifest in ``build/views/MANIFEST.csv``
   * - 120 MHz line
     - releases 1.0 to 1.3 rebuilt from this tree with their checksums of run 17 (record of run 18)

Against release 1.3 (0.1.4): setup at the slow corner +0.093 ns at 7.407 ns (release 1.3: +0.672 ns at 8.333 ns); hold at the fast corner +0.031 ns in both modes (+0.020 ns); the video output window +1.462 ns setup (slow) and +0.302 ns hold (fast); the latency stays 4, asserted by the bench; the worst clock-path pin reads 0.2161 ns of 0.232 ns; power 57.3 mW on the busy line and 51.9 mW on the cold-cache line (52.9 and 46.8 mW); drop at 1.25 times the peak at most 0.31% and the worst supply segment 40.1% of its limit (0.28% and 36.8%). The post-route stage's figures agree with sign-off's to within 0.6 ps for hold and 1.5 ps for setup at every mode and corner under both revisions. Utilization is 50.3% without the spare groups and 51.5% with them, on the 2,260 um core, and every register stands within 124.5 um of a whole group.

Open at release 2.0
~~~~~~~~~~~~~~~~~~~

* Global routing ends with one gcell edge one track over its adjusted capacity, beside the east halo of bank 4, where the router finds free tracks and detailed routing is clean (run 13 left 8 tracks over on 8 edges). The moves that took the overflow down from 5 to 1 edges, and those that did not help, are in the record of run 18.
* The locked ``dr12`` is timed in core cycles for 8.333 ns. At 7.407 ns it fails at field 2 line 1 pixel 11, where the chip shows what the specification asks for at the corner that then happens. It runs at 8.333 ns as an extra bench, which sign-off counts for coverage and mutants but does not judge at a release, and ``dr12_135`` covers its corners at 7.407 ns among the twelve runs.
* The link reset check leaves out the pixel FIFO's words and the line reader's group data, for the reasons that the specification gives, and takes a reset input that enters logic directly as held once it arrives before the earliest change of a cleared register. The host link tree is 1.70 ns deep after its mux (budget 2.0 ns), and the edge keeps +0.088 ns.
* Setup at the slow corner keeps +0.093 ns under revision 0.1.4 (+0.291 ns under 0.1.3), and hold at the fast corner +0.031 ns (+0.058 ns).
* The kit's extra DRC rules did not run on release 2.0's GDS: a release run of this size leaves them out, and the record run was stopped in the last of their six decks after 50 minutes, with the other five and the main decks clean.
* One control mutant survives, so 19 of 20 are caught, as in release 1.3.
* 52,966 synthesized cells against the plan's 31,000. The Liberty views leave out ``-through`` and ``-to`` exceptions, and the SPEF views keep sign-off's ``*DATE`` line.
* The own drop and electromigration script judges some supply segments, mostly vias, at the narrowest width or one cut, as in release 1.3.
* A release sign-off of release 1.3 from this tree passed its first 21 checks (lock to equiv) and then stopped with no verdict, and was not run again. Release 1.3's layouts and netlists rebuild from this tree with run 17's checksums.

Closed after release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

Run 19 settled three of these items without a change to any released layout.

* The kit's extra DRC rules ran to the end of all six decks on release 2.0's GDS (``make drc-extra``, 104 minutes): each of the 272 rules reads 0 markers, as do the main decks.
* Release 1.3's release sign-off from release 2.0's tree ended ``SIGNOFF PASS`` under both cell revisions, 30 checks each, with every figure of run 17.
* The bench's own SRAM models check that a selected SRAM reads or writes and never reads a word not yet written, and the bench requires all eleven SRAMs to run them. The surviving control mutant is now caught (20 of 20 at 135 MHz). The check sees an idle select only while the word it reads is unwritten.

Release 1.3
-----------

Release 1.3 is commit 3941229, a metal-only ECO on release 1.2's layout, built from release 1.2's spare cells. It fixes the cases of the review of release 1.2's starved-line change in which a reference that breaks the interface's rules for a moment left the rest of a field blank. The line reader now writes a stand-in first group for a stream cut before its group 0, and a line end that finds line 0 unfinished also hands line 1 over (specification, sections Output stage and Lines and fields). ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of that commit rebuilt releases 1.0, 1.1 and 1.2 exactly, ran the ECO and ended SIGNOFF PASS under both cell revisions (run 17).

.. list-table:: Release 1.3
   :widths: 22 78

   * - commit
     - 3941229
   * - run
     - 17, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, 132 minutes
   * - start
     - release 1.2's layout, rebuilt exactly from ``release/1.2/rtl.f`` (``eco_function.def`` sha256 eea2250f..., its netlist a8d89a78..., both as in run 16), and releases 1.0 and 1.1 with their checksums of run 16
   * - RTL change
     - ``rtl/output_reader.sv`` and ``rtl/blitter.sv`` (commit fd82e74, README, section RTL freeze), for the failing runs ``dr11`` and ``dr12``
   * - change
     - ``make eco-metal`` (``flow/eco_metal.tcl``). The patch, synthesized onto the spare types, takes 24 spares in 8 groups (7 NAND2, 5 NOR2, 6 inverters, 2 MUX2, 1 AND-OR, 3 flops), 101 pins are rewired and 66 nets rerouted on Metal1 to Metal5. 0 cells are added, removed, resized or moved, fillers included. The three flops join scan chains 9 and 14 (1,135 and 1,137 registers).
   * - unchanged
     - 75,741 cells of release 1.2 keep their names, masters and nets but for the 101 rewired pins, with 0 misses (``flow/eco_unchanged.py``). ``make eco-unchanged-fault RELEASE=1.3`` plants a moved pin and a changed master, and each makes the comparison fail.
   * - verdict, cell Liberty 0.1.3 (platform)
     - ``SIGNOFF PASS okenite-platform: 30 passed; not applicable: lock, rebuilt, levels, faults``
   * - verdict, cell Liberty 0.1.4 (kit)
     - ``SIGNOFF PASS okenite-kit: 30 passed; not applicable: lock, rebuilt, levels, faults`` (lock compares nothing in a clone and passes in the checkout)
   * - frozen
     - against release 1.2's final layout, base layers (the same cells in the same places, fill too), pins, pin order, outline, placement and clock tree are kept, and the supply layers above the routing (TopVia1, TopMetal1, TopVia2, TopMetal2) keep their wires, vias and fill. Metal1 to Metal5 and Via1 to Via4 carry the rerouted nets. Logic is not kept, because the patch changes it, and the three spare flops that become clock sinks are the only exceptions.
   * - own scripts
     - 8 of 8 under each revision
   * - hand-off
     - ``build/views/``, timed with revision 0.1.4, each view read back (5 of 5), manifest in ``build/views/MANIFEST.csv``
   * - extra DRC rules
     - ``make drc-extra`` on the release's GDS: ``PASS drc 3 of 3`` in 87 minutes, each of the 272 extra rules with 0 markers (release 1.2's GDS: the same, in 89 minutes)

Against release 1.2 (0.1.4): the video output window is +1.343 ns setup (slow) and +0.351 ns hold (fast), as in release 1.2; the latency stays 4, asserted by the bench; hold at the fast corner is +0.0203 ns in both modes, as in release 1.2; the worst clock-path pin reads 0.2156 ns of 0.232 ns, as in release 1.2; the ECO stage's figures agree with sign-off's to within 0.2 ps for hold and 6.6 ps for setup at every mode and corner under both revisions (``make eco-correlation``). The spares leave 125 groups whole, and every register is within 318.6 um of one (release 1.2: 150.1 um from any group).

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

* Three or more short gaps of ``vid_de`` within about 100 ns start four lines before a first group can return. The count of owed lines holds at 3, and the lines after them may show groups of the line before them until the next field start. The bench's ``dr11`` reaches the branch and leaves those lines unjudged (testbench README).
* The patch spreads over 8 spare groups, whose cells connect over up to 515 um, because a group holds one NAND2 and one NOR2 and the patch needs 7 and 5. It costs the blitter's handover path 0.31 ns and leaves 1.40 ns of setup on its paths.
* One control mutant survives, so 19 of 20 are caught, as before.
* Hold at the fast corner is +0.0203 ns under revision 0.1.4 and +0.0778 ns under 0.1.3, the repair margin and no more, as in releases 1.1 and 1.2.
* The reset pads' shift-mode bound lost 41 ps in release 1.2 to a detour around two spare flops and to coupling to spare tie nets (record of run 17), and 11 ps more in release 1.3. It keeps +3.336 ns under 0.1.4.
* The ECO's one-corner sessions read output setup at the typical corner 6.6 ps (0.1.4) and 4.6 ps (0.1.3) above sign-off, inside the 20 ps allowed.
* The own drop and electromigration script now reads the cells' supply pins. It still judges 2,523 VDD and 2,353 VSS segments at the narrowest width or one cut, mostly vias.
* The spare groups are left out of the own utilization check's 52% bound (51.2% without them, 52.1% with them).
* 52,728 synthesized cells against the plan's 31,000. Run 13's global-route overflow beside the SRAMs stands, and each ECO rerouted only its own nets. The Liberty views leave out ``-through`` and ``-to`` exceptions, and the SPEF views keep sign-off's ``*DATE`` line. The stages up to release 1.1 still time with revision 0.1.3.

Release 1.2
-----------

Release 1.2 is commit d317150, a functional ECO on release 1.1's layout. It fixes the one function miss that releases 1.0 and 1.1 carried, a starved video line that misaligned every later line of its field. It also places spare-cell groups for later metal-only changes. ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of that commit rebuilt releases 1.0 and 1.1 exactly from the released RTL, ran the ECO and ended SIGNOFF PASS under both cell revisions (run 16).

.. list-table:: Release 1.2
   :widths: 22 78

   * - commit
     - d317150
   * - run
     - 16, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, 115 minutes
   * - start
     - release 1.1's layout, rebuilt exactly from ``release/1.1/rtl.f`` (``eco_library.def`` sha256 3e0f64f5..., its netlist 4f087e2a..., both as in run 15)
   * - RTL change
     - ``rtl/output_pixel.sv`` (commit 2c1b0ad, README, section RTL freeze). A line that starts without its group 0 is counted, and the group 0 that arrives late is dropped, so the next line starts with its own.
   * - change
     - ``make eco-function`` (``flow/eco_function.tcl``, ``flow/eco_function_repair.tcl``). 13 endpoints are given new logic from 44 gates, 2 registers and a fanout buffer, 28 gates are removed, and the repair on extracted parasitics adds 1 hold buffer. 0 released cells are resized or moved. 133 spare groups of 13 cells each are placed (1,729 cells, 29,199 um2).
   * - unchanged
     - outside the change record, the spares and the fillers, 73,964 cells keep their names, masters and nets, with 0 misses (``flow/eco_unchanged.py``). ``make eco-unchanged-fault`` plants a moved pin, a changed master and a new cell on an untouched net, and each makes the comparison fail.
   * - verdict, cell Liberty 0.1.3 (platform)
     - ``SIGNOFF PASS okenite-platform: 30 passed; not applicable: lock, rebuilt, levels, faults``
   * - verdict, cell Liberty 0.1.4 (kit)
     - ``SIGNOFF PASS okenite-kit: 30 passed; not applicable: lock, rebuilt, levels, faults`` (lock compares nothing in a clone and passes in CI)
   * - frozen
     - against release 1.1's final layout, pins, pin order, outline, placement and clock tree are kept, with the 28 removed gates, the 2 new registers and the spare flops as listed exceptions. Logic is not kept, because the RTL changed.
   * - own scripts
     - 8 of 8 under each revision
   * - hand-off
     - ``build/views/``, timed with revision 0.1.4, each view read back (5 of 5), manifest in ``build/views/MANIFEST.csv``

The bench's ``underrun`` run is now one of the sign-off runs. It starves a line by cutting the line before it 6 pixel clocks short of the next, and checks that the line after is the model's and that the starved line sets status bit 3 (testbench README). On the released RTL it fails at line 2, pixel 5 (key 0x115 against 0x199).

The ECO's worst slacks agree with sign-off's to within 0.2 ps for hold and 6.6 ps for setup at every mode and corner under both revisions (``make eco-correlation``, run 16).

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

* One control mutant survives, so 19 of 20 are caught. It selects the outline store's SRAM while idle (``rtl/outline_store.sv``, line 42), and no pin shows it (testbench README).
* Hold at the fast corner is +0.0203 ns under revision 0.1.4 and +0.0778 ns under 0.1.3, as in release 1.1. Under 0.1.4 that is the repair margin of 20 ps and no more.
* The clock pin nearest the clock-path limit of 0.232 ns is the host clock pad's core-side pin, at 0.2156 ns under revision 0.1.4, as in release 1.1.
* The forwarded clock leaves through its buffer 11 to 43 ps later than in release 1.0. The output window against ``vid_clk_out`` is +1.343 ns setup (slow) and +0.351 ns hold (fast) under 0.1.4 (release 1.1: +1.339 and +0.350 ns).
* The ECO's one-corner timing sessions read output setup at the typical corner 6.6 ps (0.1.4) and 4.6 ps (0.1.3) above sign-off, inside the 20 ps allowed, as in release 1.1. Those sessions leave out sign-off's on-chip variation and port settings, which the repair pass sets. The difference was not traced further.
* The cold-cache line's worst Metal1 supply segment at 1.25 times the power reads 69.7% of the current limit under 0.1.4 and 69.0% under 0.1.3 (release 1.1: 57.9%), under the 70% target. It is a short link of the drop solver's mesh to a node at (503.5, 2100.9) that release 1.1's mesh did not have, and it carries 44.6 uA at the line's power. No drawn supply shape was found to cover it, so the own script judges it at the layer's minimum width. The spare tie cell ``spare_24_tie_low_a`` now stands 1 um from it, where a filler stood (record of run 16). Release 1.3 traced it: the node lies in a flop's VDD finger, where ``spare_24_mux2``'s finger meets it, and the script had not read the cells' supply pins (record of run 17).
* The spare groups are left out of the own utilization check's 52% bound. Utilization is 51.2% without them and 52.1% with them, and the specification gives the reason (section Spare cells).
* The branch that holds ``owed_first`` at 3 is the one new branch that the runs leave uncovered, since no run starves four lines in a row before their first groups arrive. Coverage is 99.7% of lines and 99.3% of branches.
* The chip has 52,815 synthesized cells against the plan's 31,000, and 75,646 placed with the spares. Global routing left 8 tracks over capacity beside the SRAMs in run 13. Both ECOs rerouted only their own nets, with clean detailed routing.
* The Liberty views leave out ``-through`` and ``-to`` exceptions, and the SPEF views keep sign-off's ``*DATE`` line, both as in release 1.1.
* The stages up to release 1.1 still time with revision 0.1.3 where they did, so that those releases rebuild exactly. Release 1.2's new logic is synthesized with 0.1.4.

Release 1.1
-----------

Release 1.1 is commit 059e218, a library ECO on release 1.0's final layout that repairs hold under the kit's newer cell Liberty.

.. list-table:: Release 1.1
   :widths: 22 78

   * - commit
     - 059e218
   * - run
     - 15, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, 100 minutes
   * - start
     - release 1.0's final layout, rebuilt exactly (``final.def`` sha256 92552b99..., its netlist b015ef6b..., and its GDS without time stamps cfe94449... in two builds)
   * - change
     - ``make eco-library`` (``flow/eco_library.tcl``) adds 32 hold buffers and a buffer before the ``vid_clk_out`` pad, resizes 1 cell, moves 0 and reroutes 76 nets. ``[frozen]`` keeps logic, pins, pin order, outline, clock tree and placement against release 1.0.
   * - verdict, cell Liberty 0.1.3 (platform)
     - ``SIGNOFF PASS okenite-platform: 30 passed; not applicable: lock, rebuilt, levels, faults``
   * - verdict, cell Liberty 0.1.4 (kit)
     - ``SIGNOFF PASS okenite-kit: 30 passed; not applicable: lock, rebuilt, levels, faults`` (lock compares nothing in a clone and passes in CI)
   * - own scripts
     - 8 of 8 under each revision
   * - hand-off
     - ``build/views/``, timed with revision 0.1.4, which is the kit's own and the one that a chip taking this block signs off with. Each view was read back (5 of 5). ``make views CELLS=platform`` gives revision 0.1.3's views.

Sign-off reads whichever cell Liberty its configuration names. ``-D cells=platform`` takes the flow platform's copy, revision 0.1.3 of 13 June 2025, and ``-D cells=kit`` takes the kit's own (``libs.ref``), revision 0.1.4 of 4 November 2025 (``signoff/cells_platform.toml``, ``signoff/cells_kit.toml``).

Under 0.1.4, release 1.0 missed hold at the fast corner by 9.5 ps on the scan inputs of 10 registers (run 14). That revision gives input pins a range of capacitance, and the timer loads each side of a check with the bound that works against it.

The ECO stage extracts and times every mode and corner as sign-off does. Its worst slacks agree with sign-off's to within 0.2 ps for hold and 7 ps for setup, at every mode and corner under both revisions (run 15).

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

* After a line starved of pixel groups, the next lines are misaligned until the next field start. The line after shows 6 lit pixels against the model's 227. Only blanking of 6 pixel clocks, under the interface's 64, was seen to cause it (``signoff/pending``, row bench_underrun).
* One control mutant survives, so 19 of 20 are caught. It selects the outline store's SRAM while idle (``rtl/outline_store.sv``, line 42). No pin shows it, and sign-off keeps the bench out of the design (testbench README).
* Hold at the fast corner is +0.020 ns under revision 0.1.4 and +0.078 ns under 0.1.3 (release 1.0: −0.0095 and +0.055 ns). The ECO repaired to 20 ps against sign-off's figures, so 0.1.4 leaves that margin and no more.
* The clock pin nearest the clock-path limit of 0.232 ns is now the host clock pad's core-side pin, at 0.2156 ns under revision 0.1.4. Under 0.1.3 it is the pixel clock pad's, at 0.2116 ns. The forwarded clock's pad input, 0.2308 ns in release 1.0, reads 0.123 ns behind its new buffer.
* The forwarded clock leaves through a buffer that the data does not pass, 11 ps (fast) to 43 ps (slow) later than in release 1.0. The output window against ``vid_clk_out`` is +1.339 ns setup (slow) and +0.350 ns hold (fast) under 0.1.4 (release 1.0: +1.340 and +0.375 ns).
* Global routing left 8 tracks over the adjusted capacity on 8 gcell edges beside the SRAMs (run 13). The ECO rerouted only its own nets, and detailed routing is clean.
* The chip has 52,749 synthesized cells against the plan's 31,000, mostly the flip-flops of the shadow string tables, the palette and the FIFOs, and 73,897 placed (release 1.0: 73,864).
* The Liberty views leave out path exceptions with ``-through`` or ``-to`` (Tools README, section Steps). The scan chain heads ``host_data[1]`` to ``host_data[15]`` therefore keep arcs to ``pix_clk`` and ``core_clk`` that only the chip's own SDC bounds, so a top that does not read it must bound them itself.
* The SPEF views are sign-off's extraction and carry its ``*DATE`` line, so a rebuild matches them by checksum only without that line. The GDS is written without time stamps.
* Every stage up to release 1.0's final one still times with revision 0.1.3, so that the released layout rebuilds exactly. A full build after a change to the RTL or the floorplan is to read 0.1.4 from synthesis on (the specification, section Cell Liberty).

Release 1.0
-----------

Release 1.0 is commit 4f2139b, the first release.

.. list-table:: Release 1.0
   :widths: 22 78

   * - commit
     - 4f2139b
   * - run
     - 13, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, 66 minutes
   * - verdict
     - ``SIGNOFF PASS okenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`` (lock compares nothing in a clone and passes in CI)
   * - own scripts
     - 8 of 8 pass (scan shift, reset X-propagation, pixel insertion, utilization, drop and electromigration on both marked lines, TopMetal2 spacing, clock slew)
   * - hand-off
     - ``build/views/`` with GDS, LEF, Liberty and SPEF at three corners, the netlist, both modes' SDC, the pad order, the drop and electromigration reports and the manifest. Each view was read back (``build/views/readback.txt``).

What is signed off is the whole chip at the release bars. That takes in the testbench on the RTL and both netlists, coverage and mutants counted by the chip's own bench, equivalence and crossings. It also takes in setup, hold, recovery and removal in both modes at three corners on extracted wires, slew, capacitance and fanout, placement, routing, antennas, the grid and its static drop, DRC and LVS. The integration notes give the board and bring-up view of the same figures.

Release 1.0 was signed off with the platform's cell Liberty alone (revision 0.1.3). Its open items are those of release 1.1, with release 1.0's figures given there in parentheses. One more applies to it alone. Under the kit's revision 0.1.4 its hold at the fast corner reads −0.0095 ns, which release 1.1 repairs.
