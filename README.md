# okenite-cg

okenite-cg is a broadcast character generator that keys anti-aliased outline-font text over 1080i video. A host loads glyph outlines, strings and settings as packets over a 16-bit port. The chip renders glyph tiles into a coverage cache, composites up to four text layers one line ahead of the video, and drives 10-bit key and 20-bit 4:2:2 fill with a forwarded pixel clock at a fixed latency from the keyer's reference. It is one flat IHP SG13G2 chip, with no partition, so flat timing across a hierarchy does not apply: 11 SRAMs and 84 pads. Two levels ship from this tree, both built from `rtl/`. Release 2.5 is the 135 MHz speed grade of the core (slow corner) on the 3,000 um die, pads and pin order of the 120 MHz line (releases 1.0 to 1.3) and of release 2.0. Release 3.4 is the derivative with twice the glyph cache (64 tiles behind eight 1024x64 coverage banks) at 120 MHz on release 3.0's die of 3,232 um with the same pads in the same order. In both a string entry that is skipped, a glyph code whose descriptor has no words or a glyph whose ink has no pixel on screen, no longer holds back the line: the lanes of a layer pass the groups left of the entry that the walker is reading without waiting for the rest of the string. Neither level is signed off. Release 2.5's whole sign-off run passed 31 checks and failed only `record`, because `runs/signoff.csv` still held release 2.4's wire length and excepted endpoints, which a run of those checks with `--record` then renewed. Release 3.4's whole sign-off has not been run, because the machine runs one at a time; its timing, clock, electrical and RTL checks pass in runs of their own. The project's own utilization script finds the target missed on both levels, as listed under Open items.

![Routed chip, release 2.5](doc/routed.png)

![Routed derivative, release 3.4](doc/routed64.png)

## Targets

Each column gives one release's figures, named with its run and commit: releases 2.5 and 3.4 are run 28's layouts of the RTL of commit 3b78b80 with the flow of commit 5df96c5, release 2.4 is run 27's layout of the RTL of commit d8bd813 with the flow of commit dc7b3ad, and release 3.3 run 25's layout of the same RTL with the flow of commit 814c60f. Releases 3.2 to 2.0 are in the release notes. Figures are at the slow corner unless stated, under the kit's cell Liberty (revision 0.1.4); none of releases 3.4 to 2.2 was signed off under 0.1.3 as a whole. Figures named as own come from the project's scripts in `signoff/checks/` and `flow/` on the same layout. Release 3.4's whole sign-off was not run, so its column gives the checks that ran on their own and marks the rest. Release 1.3 and earlier are in the [release notes](doc/release_notes.rst).

| target | limit or goal | release 3.4, 64 tiles, 120 MHz (run 28) | release 2.5, 135 MHz (run 28) | release 3.3 (run 25) | release 2.4 (run 27) |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | **whole run not made**: parasitics, slack, clocks, electrical and corners pass under 0.1.4 in a run of their own, and the RTL check alone passes with every register matching the RTL (run 28); **not signed off** | the whole run under 0.1.4 passed 31 checks and failed `record` on release 2.4's recorded wire length and excepted endpoints, which a run of those checks with `--record` renewed (run 28); **not signed off**: utilization (own) misses and is listed | **SIGNOFF FAIL** under 0.1.4, 29 checks passed and `rtl` failed: 165 glyph cache registers whose next states differ from the RTL, where equivalence proves the placed and final netlists equal to `rtl/` (run 25; the check alone passes the placed layout and fails from the clock tree stage on, run 26); the kit's extra DRC rules 0 markers in a run of their own (run 26); **not signed off** | SIGNOFF PASS under 0.1.4, 32 checks, every clock-path pin within its slew limits, the kit's extra DRC rules in a run of their own (run 27); under 0.1.3 only the timing, clock and electrical checks ran, and passed; **not signed off**: utilization and the host link reset's assertion edge (own) miss and are listed |
| core clock at the slow corner | setup slack ≥ 0 at 120 MHz (8.333 ns) or 135 MHz (7.407 ns) | setup +0.128 ns (func); shift +2.778 ns | setup +0.136 ns (func); shift +2.013 ns | setup +0.558 ns (func); shift +2.633 ns | setup +0.067 ns (func); shift +2.514 ns |
| hold at the fast corner | ≥ 0, and at least 20 ps above it under 0.1.4 | +0.0225 ns, both modes | +0.0305 ns, both modes | +0.0221 ns, both modes | +0.0298 ns, both modes |
| post-route stage against sign-off | within 5 ps of hold and 20 ps of setup | within 0.5 ps of hold and 2.0 ps of setup at every mode and corner under 0.1.4, against the partial run's parasitics; 0.1.3 not run | within 0.7 ps of hold and 8.6 ps of setup at every mode and corner under 0.1.4; 0.1.3 not run | within 0.8 ps of hold and 8.4 ps of setup, but **20.7 ps** of setup in shift mode at the slow corner, under 0.1.4 (`make eco-correlation RELEASE=3.3`): a miss | within 0.8 ps of hold and 13.5 ps of setup at every mode and corner under 0.1.4 (`make eco-correlation`) |
| clocks | built trees, clock-pin slew ≤ 150 ps at typical | latency 3.55 ns, skew 0.441 ns, slew 61 ps | latency 3.44 ns, skew 0.478 ns, slew 58 ps | latency 3.57 ns, skew 0.362 ns, slew 64 ps | latency 3.60 ns, skew 0.424 ns, slew 61 ps |
| clock-path slew | 0.232 ns at every tree pin, each corner and mode, the board nets of the clock pins left out | 0.2235 ns at worst on the post-route stage's copy of sign-off's parasitics, `clkbuf_7_4__f__001047_/A`; sign-off's electrical check finds no pin over; own script not run | 0.2305 ns at worst, `clkbuf_2_0_0__001214_/A`, none over (own) | 0.2160 ns at worst, `u_pad_pix_clk/p2c` (own) | 0.2178 ns at worst, `clkbuf_2_0_0__001223_/A`, none over (own; 0.2169 ns under 0.1.3); the post-route stage split one long gated clock net that read 0.2862 ns in release 2.3 |
| board edge at the clock inputs | the data inputs' 0.5 ns | 0.5 ns | 0.5 ns | 0.5 ns | 0.5 ns |
| video outputs against `vid_clk_out` | 8.75 ns before the edge, no change before it | output setup +1.360 ns (slow), output hold +0.327 ns (fast), post-route stage | output setup +1.362 ns (slow), output hold +0.428 ns (fast), post-route stage | output setup +1.516 ns (slow), output hold +0.286 ns (fast) | output setup +1.414 ns (slow), output hold +0.323 ns (fast) |
| pixel clock insertion | at most 3.5 ns | not run (own) | 2.420 / 1.535 / 1.029 ns at slow / typical / fast (own) | 2.230 / 1.392 / 0.915 ns at slow / typical / fast (own) | 2.269 / 1.409 / 0.928 ns at slow / typical / fast (own) |
| link resets' assertion edge | one core period, trees at most 2.0 ns | host link +0.424 ns, tree 1.68 ns after its mux; pixel link +2.789 ns, tree 1.27 ns (`flow/reset_assertion.tcl` on the partial run's parasitics) | host link +0.464 ns, tree 0.85 ns after its mux; pixel link +2.153 ns, tree 1.00 ns (`make reset-assertion`) | host link +0.297 ns, tree 0.61 ns after its mux; pixel link +2.493 ns, tree 1.24 ns (`make reset-assertion`) | host link **−0.366 ns** at 20 scan converter endpoints, tree 1.50 ns after its mux: a miss; pixel link +0.809 ns, tree 1.83 ns (`make reset-assertion`) |
| crossing bounds | at most one core period | 8.333 ns (own) | 7.407 ns (own) | 8.333 ns (own) | 7.407 ns (own) |
| die area | 3,000 um square for the grade; 3,232 um square (10,445,824 um2) for the derivative | 10,445,824 um2; pins and pin order not judged (frozen check not run) | 9,000,000 um2, pins and pin order as release 2.0 (frozen) | 10,445,824 um2, pins and pin order as release 3.0 (frozen) | 9,000,000 um2, pins and pin order as release 2.0 (frozen) |
| core utilization | 52% of the core left by SRAMs, halos and pads, spare groups left out | **58.7%** on a 2,492.8 um core, 59.9% with the spare groups (own): a miss | **57.9%** on 2,260 um, 59.2% with them (own): a miss | **58.3%** on a 2,492.8 um core, 59.5% with the spare groups (own): a miss | **58.2%** on 2,260 um, 59.4% with them (own): a miss |
| power | the higher of the workload's two marked lines | not run | 62.5 mW busy line, 54.8 mW cold-cache line | 59.8 mW busy line, 51.7 mW cold-cache line | 63.5 mW busy line, 56.0 mW cold-cache line |
| static IR drop at 1.25 × peak | 2% per rail (1.6% at sign-off power) | not run | 0.245% at sign-off (busy line); at most 0.32% at 1.25 × (own) | 0.258% at sign-off (busy line); at most 0.33% at 1.25 × (own) | 0.260% at sign-off (busy line); at most 0.33% at 1.25 × (own) |
| electromigration at 1.25 × peak | 70% of the limit at 125 C | not run | 45.5% worst (VSS, TopMetal1, cold-cache line), 42.5% on the busy line (own) | 36.9% worst (VSS, Metal1, cold-cache line), 35.4% on the busy line (own) | 44.2% worst (VSS, TopMetal1, cold-cache line), 43.0% on the busy line (own) |
| TopMetal2 wide-line spacing | 5 um | not run | no place closer (own) | no place closer (own) | no place closer (own) |
| DRC, LVS, antenna, routing, electrical | clean | DRC, LVS, antenna and routing not run; no pin over its electrical limits | 0 DRC markers (main rules; the extra rules not run), LVS clean; 0 router violations, 0 antenna violations, no pin over its limits | 0 DRC markers (591 main rules; the kit's 863 main and extra rules 0 markers in `make drc-extra RELEASE=3.3`, run 26), LVS clean; 0 router violations, 0 antenna violations, no pin over its limits | 0 DRC markers (591 main rules; the kit's 863 main and extra rules 0 markers in `make drc-extra`, run 27), LVS clean; 0 router violations, 0 antenna violations, no pin over its limits |
| tie nets | one tie each, no buffer behind it, loads within 80 um | 4,568 ties for 16,244 loads, farthest 63.0 um | 4,438 ties for 16,182 loads, farthest 59.9 um | 4,663 ties for 16,244 loads, farthest 74.2 um | 4,411 ties for 16,101 loads, farthest 58.9 um |
| global route | no overflow | no congestion marker after the incremental route; detailed routing clean | **12 gcell edges 13 tracks over**, with free tracks; detailed routing clean | **1 gcell edge 2 tracks over**, with free tracks; detailed routing clean | **2 gcell edges 2 tracks over**, with free tracks; detailed routing clean |
| scan | every chain shifts on the final netlist | not run (own) | 16 chains of 171 to 1,308 registers (own) | 16 chains of 171 to 1,382 registers (own) | 16 chains of 171 to 1,307 registers (own) |
| control outputs after reset | none unknown | not run (own) | none in 21,935 samples, RTL and final netlist (own) | none in 21,935 samples, RTL and final netlist (own) | the same |
| blit rate | at any x at most 2,016 cycles with every tile cached, no two glyphs of a layer overlapping and at most four bank words a group; about 480 a layer plus fill; overlapping pairs at most 2,016 plus one per group where a third glyph starts | 1,946; one layer 506; overlapping pairs 2,036 against 2,076; narrow glyphs side by side 1,929; with blank entries between them 1,929; one glyph and 31 entries with ink past the screen 1,929, and with 31 blank entries 1,929 (bench, `cache_wrap64`) | the same (`cache_wrap`); narrow glyphs straddling two tiles 1,981 (a probe) | 1,946; one layer 506; overlapping pairs 2,036 against 2,076; narrow glyphs side by side 1,944; narrow glyphs with blank entries between them 1,945 (bench); **2,064** for 31 entries a layer left of x 1920 with their ink past the screen (a probe, run 25) | the same |
| content within the cache bound across the field wrap | every line whole, status bit 1 clear | whole, a late layer holding no other back, bit 1 clear (`cache_wrap64`) | whole, the same (`cache_wrap`) | whole, a late layer holding no other back, bit 1 clear (`cache_wrap64`), with the bench's 280 pixel clocks of blanking | whole, the same (`cache_wrap`) |
| keyer latency | at most 6 pixel clocks, fixed | 4 (bench assertion) | 4 | 4 (bench assertion) | 4 |
| testbench, coverage, mutants | 90% lines and branches | bench, coverage and mutants pass in CI (run 28) | 99.6% and 99.4%; mutants 100% and 100% | 99.64% and 99.52%; 30/30 and 20/20 | 99.64% and 99.35%; 30/30 and 20/20 |
| testbench time | all runs under 40 s together | **98 s** in CI's run of run 28: a miss | **88 s** in run 28's sign-off run and 86 s in CI: a miss | **50.2 s** for the twelve runs in run 25's sign-off run: a miss | **96 s** in run 27's sign-off run, with the extra DRC rules and a GDS merge beside it, and 84 s in CI with nothing beside it: a miss |
| spare cells | a whole group within 150 um of every register | not run (own) | not run (own) | 171 groups; farthest register 133.1 um (own) | 167 groups; farthest register 127.2 um (own) |
| cells | about 31,000; ceiling 68,000 for the derivative | 66,227 synthesized (synthesis's count) | 60,847 synthesized (sign-off's count), 87,970 placed | 66,270 synthesized (sign-off's count), 93,127 placed | 60,885 synthesized (sign-off's count), 89,055 placed |

Every exception, the worst path of each path group and the post-route stage's figures before and after are in the run records.

## Open items

These stay open at releases 2.5 and 3.4. The release notes give each in full.

- Release 3.4's whole sign-off has not been run. The machine runs one whole sign-off at a time, and release 2.5's took the time left in run 28. Its parasitics, slack, clocks, electrical and corners checks pass in a run of their own under 0.1.4 (setup +0.128 ns, hold +0.0225 ns), and so does its RTL check alone, in which every register's next state now matches the RTL. The 165 glyph cache registers that release 3.3's layout failed on no longer differ on the new layout. What made them differ on release 3.3's layout, from its clock tree stage on, was not found. The drop, electromigration, spare reach and hand-off view scripts need that run's power and parasitics, and were not run on release 3.4.
- Release 2.5's whole sign-off run (run 28) failed only its `record` check, because `runs/signoff.csv` still held release 2.4's wire length (6.181 against 6.357 m) and excepted endpoints (20,844 against 20,868). A run of the routing and exceptions checks with `--record` renewed those rows, so the next whole run must give the verdict again.
- Utilization misses on both levels: release 2.5 holds 57.9% of the free core and release 3.4 58.7%, against 52% (own, `signoff/checks/utilization.py`). The cores are held by the grade's core goals and frozen die, and by the derivative's locked die area goal, and were sized before the blitter's repairs added about 2,300 registers. The 18,722 scan flops of release 2.5 alone take 37% of its free core. Both are rows of `signoff/pending`, and CI's floorplan check reports each placed design over the target as that listed miss.
- The bench's twelve runs take more than the 40 s together that sign-off asks for: 88 s for release 2.5 in run 28's sign-off run, beside the derivative's partial checks, and 86 s for the grade and 98 s for the derivative in CI's run of run 28. `cache_wrap` grew from 3.56 to 4.05 ms of simulated time with the two strings of entries past the screen. A row of `signoff/pending`.
- Global routing ends with 12 gcell edges 13 tracks over their adjusted capacity on the grade, all with free tracks, and detailed routing is clean (0 router violations). The derivative's incremental global route stores no congestion marker.
- Neither level has had the release run on a clean checkout (`make signoff SIGNOFF_FLAGS=--release`), and neither has had its whole sign-off or its own scripts under revision 0.1.3. The hand-off views of releases 2.5 and 3.4 have not been written (`make views`). A make target that depends on the kit cell folder (`make views`, `make routed-picture`, `make pad-table`, `make spare-reach`) remakes synthesis and the GDS from the same inputs after any edit of the Makefile, because that folder depends on the Makefile by date.
- The prefetch rule takes a field's line count from the field before it. Where two fields differ in length, a tile row that begins on a longer field's last line is not prefetched, and where a shorter field never reaches the counted last line the next field's first tile row is not prefetched. 1080i has 540 active lines in both fields, so this does not arise there.
- The locked `dr12` case fails at 7.407 ns and runs at 8.333 ns as an extra bench for the grade; `dr12_135` covers its corners.
- The link reset check leaves out the pixel FIFO's words and the line reader's group data, and takes a reset input that enters logic directly as held once it arrives before the earliest change of a cleared register.
- The bench's SRAM select check sees an idle select only while the word it reads has not been written.
- Sign-off's RTL check rests 207 of 59,137 compare points on 20,000 random cycles for release 2.5 and 212 of 62,144 for release 3.4 (run 28). Release 3.3 reported 165 registers as differing (run 25).
- The own drop and electromigration script judges vias and the narrowest segments at one cut or the narrowest width.
- The cells stand against the plan's 31,000 (figures above). The Liberty views leave out `-through` and `-to` exceptions, and the SPEF views keep sign-off's `*DATE` line.
- The derivative's workload keeps 30 keys, since a flush of 64 takes longer than a field to render. The scan converter is not fenced as the plan put it.
- Releases 2.0 to 2.4 and 3.0 to 3.3, which are released and stay as they are, keep their faults: releases 2.0 and 3.0 the field wrap and lane faults, releases 2.1 and 3.1 the late layer's hold on the prefetch and the narrow glyphs' rate, and releases 2.2 and 3.2 the stall on skipped string entries (2,164 cycles for narrow glyphs with a blank entry between them), and releases 2.3, 2.4 and 3.3 the stall on entries whose ink lies past the screen (2,065 cycles) and, on release 2.4, the host link reset's assertion edge (−0.366 ns). Release 2.0's layout also keeps two tie nets behind inverters, and release 3.0 misses the spare reach by 0.4 um (150.4 um against 150 um).

## Releases

| release | commit | run | what changed | verdict |
|---|---|---|---|---|
| 2.5 | 3b78b80 (RTL), 5df96c5 (flow) | 28 | the 135 MHz grade laid out again with lanes that run ahead of the walker to the entry it reads, so that entries with ink past the screen hold back no pass, and registered descriptor writes for the host link reset's assertion edge | **not signed off**: the whole run under 0.1.4 passed 31 checks and failed `record` on two stale figures, then renewed (run 28); utilization (own) misses |
| 3.4 | 3b78b80 (RTL), 5df96c5 (flow) | 28 | the derivative laid out again with the same changes | **not signed off**: whole sign-off not run; its timing, clock, electrical and RTL checks pass in runs of their own (run 28); utilization (own) misses |
| 2.4 | d8bd813 (RTL), dc7b3ad (flow) | 27 | the 135 MHz grade laid out again with a post-route stage that splits clock nets over their slew limit | **not signed off**: SIGNOFF PASS under 0.1.4, 32 checks (run 27); own scripts 8 of 9 (utilization) and the host link reset assertion −0.366 ns miss and are listed |
| 3.3 | d8bd813 (RTL), 814c60f (flow) | 25 | the derivative laid out again with walkers that read four entries ahead and pass over blank entries and entries past the screen without their descriptors, and a post-route stage that gives a slow SRAM input a stronger driver | **not signed off**: SIGNOFF FAIL under 0.1.4, 29 checks passed and `rtl` failed (run 25); the kit's extra DRC rules 0 markers (`make drc-extra RELEASE=3.3`, run 26); own scripts' planted faults 9 of 9 (run 26); own scripts 8 of 9, utilization the miss |
| 2.3 | d8bd813 (RTL), 814c60f (flow) | 25 | the 135 MHz grade laid out again with the same mends | **not signed off**: SIGNOFF PASS under 0.1.4, 31 checks (run 25); the kit's extra DRC rules 0 markers (`make drc-extra`); own scripts 7 of 9, utilization and clock-path slew the misses, and the host link reset's assertion edge misses by 0.366 ns; own scripts' planted faults 9 of 9 (run 26) |
| 3.2 | 0dd74e0 (RTL), 9d77158 (flow) | 24 | the derivative laid out again with each layer turning its prefetch at the field wrap on its own and the walkers reading the next entry ahead | **not signed off**: SIGNOFF PASS under 0.1.4, 30 checks (run 24); the kit's extra DRC rules 0 markers (`make drc-extra`); own scripts 8 of 9, utilization the miss, and their planted faults 9 of 9 |
| 2.2 | 0dd74e0 (RTL), 9d77158 (flow) | 24 | the 135 MHz grade laid out again with the same mends | **not signed off**: SIGNOFF PASS under 0.1.4, 31 checks (run 24); the kit's extra DRC rules 0 markers (`make drc-extra`); own scripts 8 of 9, utilization the miss, and their planted faults 9 of 9 |
| 3.1 | 9ac83a0 | 22, 23 | the derivative laid out again with the prefetch at the field wrap and the lanes' four-word read-ahead mended, the clock inputs at the board's 0.5 ns edge, and the derivative's density boxes 40 um down the banks' sides | **not signed off**: SIGNOFF PASS under 0.1.4 and under 0.1.3, 30 checks each (run 23, on run 22's layout); hand-off views read back 5 of 5; own scripts 8 of 9, utilization the miss |
| 2.1 | 9ac83a0 | 22 | the 135 MHz grade laid out again from `rtl/` with the same mends, its tie nets whole through global placement | **not signed off**: SIGNOFF PASS under 0.1.4, 31 checks (run 22); under 0.1.3 the layout, timing and power checks pass (20 of 21, the goal of the bench figure not measured in that run); own scripts 8 of 9, utilization the miss |
| 3.0 | 9412241 | 21 | the derivative with a 64-tile cache (16 sets, eight 1024x64 coverage banks) at 120 MHz on a 3,232 um die with release 2.0's pads in the same order | **not signed off**: SIGNOFF PASS under cell Liberty 0.1.3 and 0.1.4, 31 checks each, frozen pin order, die area goal met; own scripts 9 of 9 and the link reset assertion under each; views read back 5 of 5; the kit's 272 extra DRC rules 0 markers; spare reach 150.4 um against 150 um, run after the release run (a listed miss) |
| 2.0 | 8e4b3b9 | 18 | the 135 MHz speed grade on release 1.3's die, pads and pin order | SIGNOFF PASS under cell Liberty 0.1.3 and 0.1.4, 30 checks each; own scripts 9 of 9 under each; the tie net check written for release 3.0 later finds two tie nets behind inverters |
| 1.3 | 3941229 | 17 | metal-only ECO on release 1.2's spare cells for a broken reference | SIGNOFF PASS under 0.1.3 and 0.1.4; own scripts 8 of 8 under each |
| 1.2 | d317150 | 16 | functional ECO that fixes the starved line, and 133 spare-cell groups | SIGNOFF PASS under 0.1.3 and 0.1.4 |
| 1.1 | 059e218 | 15 | library ECO for cell Liberty 0.1.4 | SIGNOFF PASS under 0.1.3 and 0.1.4 |
| 1.0 | 4f2139b | 13 | first release | SIGNOFF PASS under 0.1.3 |

This tree builds releases 2.5 and 3.4. `make signoff` picks the level by `RELEASE`, and builds release 2.5 when none is given; `RELEASE=3.4` takes every target to the derivative. Releases 2.4 and 3.3 rebuild at commit 76d30a8, release 2.3 at commit 8708aca, releases 2.2 and 3.2 at commit 9889b81 and releases 2.1 and 3.1 at commit bd7ea06 (`make signoff RELEASE=3.2` and so on there). Releases 1.0 to 3.0 rebuild exactly at commit c921f6b (`make signoff RELEASE=1.3` and so on there): run 22 rebuilt releases 2.0 and 3.0 there with their released checksums (`final.def` 01291662 and 68e2ce31). The stages of the 120 MHz line, the library, functional and metal-only ECO scripts, their patches and unchanged-netlist script stay in `flow/` and `tests/cases/`, outside `make signoff` and CI, and run at that commit. Release 2.0's and 3.0's text of every RTL file changed since stands in `release/`.

## RTL freeze

The RTL of the 120 MHz line was frozen at commit 4dab5e9, and the outline that the utilization rule gave then (a core of 2,240 um in a die of 3,000 um) holds for releases 1.0 to 1.3. The grade's core of 2,260 um and the derivative's core of 2,492.8 um in a die of 3,232 um come from the same rule at the freezes of releases 2.0 (commit 941653b) and 3.0 (commit a2880ce), held by the locked die area goals and by goals in `signoff/okenite135.toml`. Releases 2.1 to 2.5 and 3.1 to 3.4 keep those outlines (see Open items). `rtl/` holds one design: without the define it is the 135 MHz grade (8 cache sets), and with `OKENITE_CACHE_SETS=16` (`design64.json`) the derivative. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, and is listed here with it.

| commit | change | reason |
|---|---|---|
| 3b78b80 | `rtl/blit_walker.sv`: the lanes take `records_clear`, true once the string is read or while the group lies left of the origin of the entry being read, in place of `records_done`; `rtl/blit_lane.sv`: a dry lane passes such a group, and a closing glyph holds its group only when a following glyph can start in it; `rtl/blitter.sv`: the code bits load from registered descriptor writes | four layers of one narrow glyph and 31 entries with ink past the screen composed in 2,065 cycles against 2,016: the failing bench run `cache_wrap` (`offscreen_cycles reads 2065, expected 1920 to 2016`); the host link reset's assertion edge missed 7.407 ns by 0.366 ns through the parser's write strobe, which fed the 64 code bits (`make reset-assertion`, run 27) |
| d8bd813 | `rtl/blitter.sv`: one bit for each glyph code, set when the host writes a descriptor with no words, and `rtl/blit_walker.sv`: an entry whose code has that bit, or whose `x_q` is 7680 or more, is passed over as it is read, without its descriptor (`rtl/okenite_core.sv` takes the outline writes to the blitter) | one glyph and 31 blank entries on each of four layers composed in 2,064 cycles against 2,016, because every entry cost a descriptor read (directed runs of the bench) |
| fd59326 | `rtl/blit_walker.sv`: a queue of four string entries read ahead of the glyph in hand, with their descriptors asked for one after another and their inks kept in the queue | a blank entry between narrow glyphs stalled the walker: the failing bench run `cache_wrap` (`blank_cycles reads 2164, expected 1920 to 2016`) |
| 0dd74e0 | `rtl/blitter.sv`: near a field's end each layer turns to tile row 0 of the next field on its own, once it has reached its own state on the field's last line. `rtl/blit_walker.sv`: the walker reads the next string entry and asks for its descriptor while a glyph waits for its ink or for a lane. `rtl/blit_lane.sv`: a lane looks up the first tile of the glyph that the walker holds for it while its queue is full | a layer entering on a field's last line held every layer's turn back, and glyphs were missing on lines 0 and 1 of the next field; four layers of narrow glyphs side by side composed in 2,376 cycles against 2,016: the failing bench run `cache_wrap` (`field 12 line 1 pixel 642 : key 000 ... expected key 1f9`, `narrow_cycles reads 2376, expected 1920 to 2016`) |
| 32da5cd | `rtl/blit_lane.sv`: up to four bank words granted and not yet used, in flight or in a four-word return buffer, where one word waited a whole bank read | one layer composed in 1,471 cycles against about 480 a layer plus fill, and four layers of overlapping pairs in 2,604 against 2,016 plus one for each group where a third glyph starts; the failing bench run `cache_wrap` (`one_layer_cycles reads 1471, expected 480 to 520`) |
| 8a60aab | `rtl/blitter.sv`: near a field's end the line ahead stays on the field's last line until every layer has reached the tile row it shows there, and only then turns to tile row 0 of the next field | content within the bound lost tiles at the field wrap: the failing bench run `cache_wrap` (field 11 line 32 missing two glyphs, status bit 1 set) |
| a2880ce | the glyph cache's size as one configuration: 16 sets of 4 ways, a 6-bit slot and a 10-bit bank address, the set hash folding the key into 4-bit groups, and `rtl/sram_1024x64.sv` behind each coverage bank (`glyph_cache`, `okenite_core`, `coverage_bank`, `scan_converter`, `blit_walker`, `blit_lane`, `blitter`, `okenite_chip`) | the derivative (release 3.0) and review finding DR-21; nothing else changed |
| da0bf4f | `rtl/packet_parser.sv`: `inval_valid` and `cache_flush` clear on a clock edge. `rtl/output_event_receiver.sv`: the line end, field start and underrun pulses clear on a clock edge | the link resets' assertion edge, timed with preset and clear arcs on (review finding DR-19), missed 7.407 ns by 0.830 ns into the glyph cache and by 0.434 ns into the walkers on the grade's first routed layout |
| ba80fb5 | `rtl/blitter.sv`: a line end in the cycle of line 0's last write sets status bit 2, as for an unfinished line 0 | the failing bench run `dr12_135` at 7.407 ns: `irq 0 with select 3, expected 1` in its field 6 |
| 941653b | `rtl/packet_parser.sv`: the read enable takes the host link reset | the host link reset's assertion edge reached the commit and status registers through the FIFO read side 0.554 ns after the 7.407 ns period |
| 2c1b0ad | `rtl/output_pixel.sv`: a line that starts without its group 0 is counted in `owed_first` (two bits, held at 3), and the first group that arrives for it later is dropped between lines, so the next line starts with its own group 0 | the failing bench run `underrun` (pending row bench_underrun of releases 1.0 and 1.1): after a starved line the next line showed 6 lit pixels against the model's 227, and every later line of the field starved |
| fd82e74 | `rtl/output_reader.sv`: a handover that cuts a stream before its group 0 reaches the pixel FIFO leaves a stand-in first group with the cut line's line-0 flag (`cut_first`, `cut_line0`). `rtl/blitter.sv`: a line end that finds line 0 unfinished also hands line 1 over, with no group written, in the next cycle (`show_again`) | the failing bench runs `dr11` (field 2 line 4 pixel 9, key 000 against 27e) and `dr12` (`irq` raised before line 1, video first wrong at field 2 line 2 pixel 9) on release 1.2's RTL: after a `vid_de` glitch or a line 0 cut short, every later line of the field starved |

The first and second changes above are carried into the layout of the 120 MHz line as a functional ECO (release 1.2) and a metal-only ECO on release 1.2's spare cells (release 1.3). The next three are built into release 2.0 and the first commit (a2880ce) into release 3.0. The next two are built into releases 2.1 and 3.1, 0dd74e0 into releases 2.2 and 3.2, fd59326 and d8bd813 into releases 2.3, 2.4 and 3.3, and the newest (3b78b80) into releases 2.5 and 3.4.

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform files under `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, Rumur for the protocol models, and the sign-off command `signoff`, which judges the design. The synthesis, layout, simulation and equivalence tools, with their versions and which step each runs, are named in [tools/README.rst](tools/README.rst).

CI (`.ci/run`) installs pytest and NumPy, stops at once if a design tool of the machine is missing (`make tool-check`), and then runs the test command:

    make ci

Its steps run in order, and the first failure ends the run: `signoff run signoff/okenite64.toml --only lock,design,bench,coverage,mutants` (the derivative's bench at 8.333 ns) and the same for `signoff/okenite135.toml` (the grade at 7.407 ns), the reference model's tests (`python3 -m pytest -q model`), the glyph cache's unit testbench (`make unit`), both levels' flows through placement side by side (`make ci-place`: synthesis, floorplan, scan swap, grid, global placement, scan stitching, spare groups, reset trees and detailed placement), the floorplan and scan check on each placed design with its own settings (`make ci-floorplan`, which reports a utilization over the target as a listed miss while the level's row stands in `signoff/pending`), the same check failing on planted faults and on the derivative's placed design with an empty pending list, the equivalence proofs of both placed netlists against `rtl/` (`make equiv-grade`, `make equiv-derivative`, the derivative at 16 sets), the grade's proof finding a changed gate (`make equiv-fault`), and `signoff run --early` on both placed designs (`make early-grade`, `make early-derivative`). In a clean clone of commit da94bc5, with an empty home, it passed 12 of 12 steps in 29 minutes (run 28), beside release 2.5's sign-off run; its bench runs took 98 s for the derivative and 86 s for the grade together.

`make signoff` builds a level from a clean build folder to GDS and signs it off. `RELEASE` picks the level, and release 2.5 is built when none is given. For release 2.5 it runs `make grade` in `build/flow135`: synthesis of `rtl/` at 7.407 ns with the kit's cell Liberty, the stages with the grade's settings in `flow/grade135.tcl`, the spare groups (`flow/spares.tcl`) and reset trees (`flow/reset_tree.tcl`) as stages of their own before detailed placement, a post-route stage on sign-off's parasitics, which splits clock nets over their slew limit and repairs timing, with the figures before and after it, the worst clock tree pin slew among them, in `build/flow135/eco/figures.rst` (`make eco-tree-slew-fault` shows its table failing on the routed layout ahead of the split), and a check of every tie net in the final stage. For each cell revision it then runs the whole sign-off of the level's configuration through `signoff/okenite135_main.toml` or `signoff/okenite64_main.toml`, which leave the kit's extra DRC rules out (`SIGNOFF_FLAGS=--release` for the release bars, `--record` to write the figures to `runs/signoff.csv`), measures power and drop on the cold-cache line as well (`make power-cold`), runs the project's own scripts in `signoff/checks/` (`make own-checks`; `make checks-faults` shows each failing on its planted fault), times the link resets' assertion edge (`make reset-assertion`; `make reset-assertion-fault` fails at a 5 ns core period) and writes the worst path of each path group and the endpoints of each exception to `build/reports/CELLS/path_groups.rst` (`make path-groups`; `make path-groups-fault` shows it failing on a bad group). Each revision's output goes to `build/signoff-CELLS.log`. It then runs the kit's extra DRC rules on the level's GDS in a sign-off run of their own (`make drc-extra`, `signoff/drc_extra135.toml` or `signoff/drc_extra64.toml`, over an hour on one core). Last it measures every register's distance to a whole spare group (`make spare-reach`; `make spare-reach-fault` fails at 100 um) and writes the hand-off views to `build/views/` (`make views`: GDS, abstract LEF, netlist, Liberty and sign-off's SPEF at the slow, typical and fast corners, both modes' SDC, the pad order table, and the drop and electromigration reports of both marked lines), reads each back (`make views-readback`) and lists every file with its size, checksum and commit in `build/views/MANIFEST.csv`.

`make signoff RELEASE=3.4` builds the 64-tile derivative with `make derivative` in `build/flow64` (synthesis of `rtl/` with `OKENITE_CACHE_SETS=16`, the same stages with the settings in `flow/derivative64.tcl`; `make derivative-place` and `make derivative-route` stop earlier) and signs off `signoff/okenite64.toml`. Its two cell revisions run one after the other. In run 25 the whole runs of both levels side by side took the machine's 47 GB twice, and the kernel stopped the derivative's run each time, so the two levels must run one after the other, with at most the extra DRC rules beside one of them. Its views go to `build/views64/` and its reports to `build/reports/okenite64/`. Both levels' frozen pin checks start from `flow/frozen/`, the die, pad ring and pins of release 2.0's and 3.0's final layouts, written by `flow/pins_def.py` at commit c921f6b. `make check-ties` checks the tie nets of `TIES_DEF` (the level's final layout) and `make check-ties-fault` shows it failing on planted faults. `make sram-select-fault` shows the bench's SRAM select check failing on three planted faults. The targets that run for one revision take `CELLS=kit` (the default) or `CELLS=platform`. Other targets: `make grade-place`, `make grade-route`, `make picture`, `make routed-picture` and `make model` (the protocol models, outside CI).

`build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the integration notes, the glyph cache protocol, the design review table, the pad order table and the release notes |
| `rtl/` | SystemVerilog, one module per file; the top is `okenite_chip` |
| `release/` | the released text of RTL files changed since, and each earlier release's RTL file list |
| `model/` | the bit-exact reference model and the generator of the bench's cases |
| `models/` | Murphi models of the glyph cache protocol and lookup pipeline |
| `tb/` | the self-checking top-level testbench, the SRAM models with their select check, and the glyph cache's unit testbench |
| `tests/cases/` | generated bench inputs and expected outputs, and planted faults for the checks |
| `constraints/` | SDC for the functional and scan shift modes, and the 135 MHz grade's functional mode (the derivative uses the 120 MHz constraints) |
| `flow/` | the layout stages in OpenROAD commands, the 135 MHz grade's settings, spare groups, reset trees, link reset assertion and spare reach, the derivative's settings, the post-route stage, the floorplan and tie checks, the frozen pins of releases 2.0 and 3.0 with their generator, the path group report and the hand-off views; the library, functional and metal-only ECO stages of the 120 MHz line with their patches, the unchanged-netlist script and the Liberty comparison, which run at commit c921f6b |
| `tools/` | the tool include, the synthesis script and tool notes |
| `signoff/` | the sign-off configuration, the locked limits, the pending list and the own scripts |
| `runs/` | the table of runs and a record of each run that decided something |
