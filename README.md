# okenite-cg

okenite-cg is a broadcast character generator that keys anti-aliased outline-font text over 1080i video. A host loads glyph outlines, strings and settings as packets over a 16-bit port. The chip renders glyph tiles into a coverage cache, composites up to four text layers one line ahead of the video, and drives 10-bit key and 20-bit 4:2:2 fill with a forwarded pixel clock at a fixed latency from the keyer's reference. It is one flat IHP SG13G2 chip, with no partition, so flat timing across a hierarchy does not apply: 11 SRAMs of 512x64, 84 pads and about 53,000 synthesized cells. Release 2.0 is the 135 MHz speed grade of the core (slow corner), a full rebuild on the same die, pads and pin order as the 120 MHz line of releases 1.0 to 1.3, which stays released and rebuilds from this tree. Release 3.0 is a derivative with twice the glyph cache (64 tiles behind eight 1024x64 coverage banks) at 120 MHz on a larger die of 3,232 um with the same pads in the same order. Its RTL is frozen and its first full pass is laid out and run through sign-off, which it does not yet pass.

![Routed chip](doc/routed.png)

## Targets

Each figure comes from the run and commit named in its column (release 3.0: run 20, the layout of commit d21e092), at the slow corner unless stated, under the kit's cell Liberty (revision 0.1.4) with the platform's (0.1.3) after it where they differ. Release 2.0, the 135 MHz grade, is run 18 on commit 8e4b3b9; release 1.3, the 120 MHz line, is run 17 on commit 3941229. Figures named as own come from the project's scripts in `signoff/checks/` and `flow/` on the same layout.

| target | limit or goal | release 2.0, 135 MHz (run 18) | release 1.3, 120 MHz (run 17) | release 3.0, 64 tiles, 120 MHz: first pass, not signed off (run 20) |
|---|---|---|---|---|
| core clock at the slow corner | setup slack ≥ 0 at 135 MHz (7.407 ns) or 120 MHz (8.333 ns) | setup +0.093; +0.291 ns (func); shift +1.080; +1.164 ns | setup +0.672; +1.070 ns (func); shift +3.336; +3.367 ns | setup +0.119; +0.268 ns (func); shift +1.816; +1.848 ns |
| hold at the fast corner | ≥ 0, and for release 2.0 at least 20 ps above it under 0.1.4 | +0.031; +0.058 ns, both modes | +0.020; +0.078 ns, both modes | +0.030; +0.042 ns, both modes (fast); +0.029 ns at typical (shift, 0.1.4) |
| post-route stage against sign-off | within 5 ps of hold and 20 ps of setup | within 0.6 ps of hold and 1.5 ps of setup at every mode and corner under both revisions | within 0.2 ps of hold and 6.6 ps of setup | hold within 0.9 ps at every mode and corner under both revisions; setup within 1.1 ps at slow and fast (func) and 6.0 ps (shift), but 110 ps off at typical (func), not traced |
| clocks | built trees, clock-pin slew ≤ 150 ps at typical | skew 0.346 ns, latency 3.27 ns, slew 57; 55 ps | skew 0.423 ns, latency 2.83 ns, slew 61 ps | skew 0.356 ns, latency 4.27 ns, slew 57 ps |
| clock-path slew | 0.232 ns at every tree pin, each corner and mode | 0.2161 ns at worst (pixel clock pad's core-side pin), every pin of every tree at each corner and mode (own) | 0.2156 ns at worst (own) | 0.2167 ns at worst (own) |
| video outputs against `vid_clk_out` | 8.75 ns before the edge, no change before it | output setup +1.462; +1.493 ns (slow), output hold +0.302; +0.316 ns (fast), post-route stage | output setup +1.343; +1.387 ns, output hold +0.351; +0.365 ns | output setup +1.186 ns, output hold +0.405 ns (path groups) |
| pixel clock insertion | at most 3.5 ns | 2.283 / 1.418 / 0.938 ns at slow / typical / fast (own) | 2.384 / 1.487 / 0.992 ns (own) | 2.540 / 1.577 / 1.037 ns (own) |
| link resets' assertion edge | one core period, trees at most 2.0 ns | host link +0.088 ns, tree 1.70 ns; pixel link +2.034 ns, tree 1.05 ns (`make reset-assertion`) | not timed (misses by 0.390 and 0.481 ns at 8.333 ns with preset and clear arcs on) | not timed |
| crossing bounds | at most one core period | 7.407 ns on all four clock pairs (own) | 8.333 ns (own) | 8.333 ns (own) |
| die area | at most 9,000,000 um2 (3,000 um square) | 9,000,000 um2, pins and pin order as release 1.3 (frozen) | 9,000,000 um2 | 10,445,824 um2 (3,232 um square), pin order as release 2.0 (frozen); no goal yet |
| core utilization | 52% of the core left by SRAMs, halos and pads, spare groups left out | 50.3% on a 2,260 um core, 51.5% with the spare groups (own) | 51.2% on a 2,240 um core, 52.1% with them (own) | 51.8% on a 2,492.8 um core, 53.0% with the spare groups (own) |
| power | the higher of the workload's two marked lines | 57.3; 57.0 mW busy line (sign-off window), 51.9 mW cold-cache line | 52.9; 52.6 mW busy line, 46.8 mW cold-cache line | 55.8; 55.5 mW busy line, 50.0; 49.6 mW cold-cache line |
| static IR drop at 1.25 × peak | 2% per rail (1.6% at sign-off power) | 0.242%; 0.239% busy, 0.247% cold-cache line at sign-off; at 1.25 × at most 0.31% (own) | 0.214%; 0.212% at sign-off, at most 0.28% at 1.25 × (own) | 0.237% busy, 0.239% cold-cache line at sign-off; at 1.25 × at most 0.30% (own) |
| electromigration at 1.25 × peak | 70% of the limit at 125 C | 40.1% worst segment (VSS, TopMetal1, cold-cache line), 35.0% on the busy line; VDD Metal1 at most 31.9% (own) | 36.8% worst segment (VSS, TopMetal1, cold-cache line) (own) | 31.8% worst segment (VDD Metal1, cold-cache line) (own) |
| TopMetal2 wide-line spacing | 5 um | no place closer (own) | no place closer (own) | no place closer (own) |
| DRC, LVS, antenna, routing | clean | clean (0 router violations, 0 DRC markers of the main rules, LVS clean, 0 antenna violations); the kit's 272 extra rules 0 markers (run 19) | clean; extra rules 0 markers | 0 router violations, 0 DRC markers of the main rules, LVS clean, 0 antenna violations; extra rules not run; slew over the limit on 16 pins of constant nets (electrical fails) |
| global route | no overflow | one gcell edge one track over, with free tracks; detailed routing clean | 8 tracks over on 8 edges (run 13) | 29 gcell edges 34 tracks over, with free tracks; detailed routing clean |
| scan | every chain shifts on the final netlist | 16 chains of 171 to 1,135 registers (own) | 16 chains of 171 to 1,137 registers (own) | 16 chains of 171 to 1,210 registers (own) |
| control outputs after reset | none unknown | none in 21,935 samples, RTL and final netlist (own) | the same | none in 21,935 samples (own) |
| starved line and broken reference | the next line shows its own group 0; the field right again from the line that the interface names | `underrun`, `dr11`, `dr12_135` and `dr13` pass at 7.407 ns on the RTL and both netlists; `dr12` passes at 8.333 ns | `underrun`, `dr11`, `dr12`, `dr13` pass | `dr11` and `dr12` pass on the RTL and both netlists |
| blit rate, four full-width layers at odd x | at most 2,016 cycles | 1,946 cycles | 1,946 cycles | 1,946 cycles |
| keyer latency | at most 6 pixel clocks, fixed | 4 on every line (bench assertion) | 4 | 4 (bench assertion) |
| testbench, coverage, mutants | 90% lines and branches | 99.74% and 99.48%; 30/30 and 19/20 | 99.74% and 99.47%; 30/30 and 19/20 | 99.74% and 99.48%; 30/30 and 20/20 |
| testbench time | all runs under 40 s together | 36.9 s (0.1.4) and 37.9 s (0.1.3) of simulation for the twelve runs, on a machine shared with the other revision's sign-off | 30.1 s and 32.1 s | 34.4 s (0.1.4) and 43.2 s (0.1.3), the second on a machine shared with a layout rebuild |
| spare cells | a whole group within 150 um of every register | 161 groups of 11 cells, farthest register 124.5 um (own) | 133 groups, 24 cells used, farthest register 318.6 um from a whole group | 163 groups, farthest register 126.3 um (flow) |
| cells | about 31,000 | 52,966 synthesized, 77,048 placed with 2,577 spare cells | 52,728 synthesized | 58,296 synthesized (plan corrected to 58,300, ceiling 68,000), 83,757 placed |

Every exception, the worst path of each path group and the post-route stage's figures before and after are in the record of run 18, and those of the 120 MHz line in runs 14 to 17.

## Open items

These stand at release 2.0, and the release notes give each in full, with those of the 120 MHz line.

- Global routing ends with one gcell edge one track over its adjusted capacity, beside the east halo of bank 4. The router finds a free track there, and detailed routing is clean (run 13 left 8 tracks over on 8 edges). The floorplan moves that took it from five edges to one, and those that did not help, are in the record of run 18.
- The locked `dr12` case is timed in core cycles for 8.333 ns and fails at 7.407 ns (field 2 line 1 pixel 11), where the chip shows what the specification asks for at the corner that then happens. It runs at 8.333 ns as an extra bench, which counts for coverage and mutants but is not judged at a release, and `dr12_135` covers its corners at 7.407 ns among the twelve runs.
- The link reset check leaves out the pixel FIFO's words and the line reader's group data, for the reasons that the specification gives, and takes a reset input that enters logic directly as held once it arrives before the earliest change of a cleared register. The host link tree is 1.70 ns deep (budget 2.0 ns), and its edge keeps +0.088 ns.
- Setup at the slow corner keeps +0.093 ns under revision 0.1.4 (+0.291 ns under 0.1.3), and hold at the fast corner +0.031 ns (+0.058 ns), 11 ps above the 20 ps that the grade keeps.
- The SRAM select check of the bench's SRAM models sees an idle select only while the word it reads has not been written (run 19).
- sign-off's RTL check proves 51,732 of 51,889 compare points and rests 157 on 20,000 random cycles.
- The own drop and electromigration script judges 2,573 VDD and 2,452 VSS segments, mostly vias, at the narrowest width or one cut.
- 52,966 synthesized cells stand against the plan's 31,000. The Liberty views leave out `-through` and `-to` exceptions, and the SPEF views keep sign-off's `*DATE` line.

The derivative's first pass (release 3.0, run 20) leaves these open for its closure:

- Sign-off fails two checks under each cell revision. `electrical`: 16 core pins over their Liberty slew limit at the slow corner in both modes (3.24 ns at worst against 2.51 ns), all on constant-high nets: the first stage's data input of the pixel reset synchronizer and the reset pins of registers that have no reset (scan converter entries, the pixel link synchronizer, the blitter's ink bounds). Repair buffers and inverters of drive 1 (`rebuffer3280`, `rebuffer3782` and others) join each such net over hundreds of microns, where each register should have a tie cell of its own. `record`: the derivative has no row in `runs/signoff.csv`, as it is not released.
- Global routing ends with 29 gcell edges 34 tracks over their adjusted capacity, every one with free tracks, mostly where the spine meets channel B and at bank 1's north-east corner. Detailed routing is clean.
- Utilization is 51.8%, 0.2 points under the rule, and hold at the fast corner +0.030 ns under revision 0.1.4.
- The die area is not yet a goal of the limits, and the link resets' assertion edge and the hand-off views were not run on the derivative.
- The kit's extra DRC rules were not run on its GDS. The view read-back, the link reset assertion script and the grade cost script still read the 512x64's LEF alone.
- The plan put the scan converter in row A's east strip and channel A; fenced there it left placement 1.374 ns short, so the placer's choice stands (east band beside rows B and C). The channels are 189 um on the 2,492.8 um core, against the plan's 177 um at 2,485 um.
- The equivalence fault case of `make equiv-release-2.0-fault` inverts a pad, because a planted change of one hash bit ended without an answer after 263 s.
- The post-route stage reads setup at the typical corner in functional mode 110 ps better than sign-off (+2.493 against +2.383 ns), where release 2.0 agreed within 1.5 ps. This was not traced.
- The twelve bench runs took 43.2 s of simulation in the sign-off run under 0.1.3, which shared the machine with a layout rebuild, and 34.4 s in the one under 0.1.4, against 40 s.
- The workload keeps 30 keys at 64 tiles: a flush of 64 keys takes about 44 lines to render, longer than a 17-line field.

## Releases

| release | commit | run | what changed | verdict |
|---|---|---|---|---|
| 2.0 | 8e4b3b9 | 18 | the 135 MHz speed grade on release 1.3's die, pads and pin order: a full rebuild of today's RTL at 7.407 ns with cell Liberty 0.1.4, a core of 2,260 um, spare groups placed with the logic, balanced reset trees, and three RTL changes for the link resets and status bit 2 | SIGNOFF PASS under cell Liberty 0.1.3 and 0.1.4, 30 checks each, frozen pins and pin order; own scripts 9 of 9 under each; link reset assertion passes under each |
| 1.3 | 3941229 | 17 | metal-only ECO on release 1.2's spare cells: a stand-in first group for a cut stream and a second handover after an unfinished line 0, so that a broken reference disturbs a line or two instead of the rest of the field | SIGNOFF PASS under cell Liberty 0.1.3 and 0.1.4, 30 checks each, frozen base layers; own scripts 8 of 8 under each |
| 1.2 | d317150 | 16 | functional ECO on release 1.1's layout that fixes the starved line and places 133 spare-cell groups | SIGNOFF PASS under cell Liberty 0.1.3 and 0.1.4, 30 checks each; own scripts 8 of 8 under each |
| 1.1 | 059e218 | 15 | library ECO on release 1.0's layout that repairs hold under cell Liberty 0.1.4 and buffers the `vid_clk_out` pad | SIGNOFF PASS under cell Liberty 0.1.3 and 0.1.4, 30 checks each; own scripts 8 of 8 under each |
| 1.0 | 4f2139b | 13 | first release, the whole chip from the RTL frozen at 4dab5e9 | SIGNOFF PASS under cell Liberty 0.1.3 alone, 29 checks; own scripts 8 of 8 (hold −0.0095 ns at fast under 0.1.4, run 14) |

Release 3.0, the 64-tile derivative, is not released. Its first pass (run 20) ends `SIGNOFF FAIL` under both revisions with 29 checks passed (electrical and record fail), and its own scripts pass 9 of 9 under each.

Each release's changes, figures and open items of its time are in the [release notes](doc/release_notes.rst), and the record of its run in `runs/` gives the full account.

`RELEASE=1.3`, `RELEASE=1.2`, `RELEASE=1.1` and `RELEASE=1.0` take every target to those releases of the 120 MHz line. Their layouts rebuild exactly from this tree (runs 18 and 20 checked every checksum, and run 19 signed off release 1.3 again from release 2.0's tree), and their sign-off stands in runs 17, 16, 15 and 13 on their own commits. The 120 MHz sign-off's design file names release 1.3's text of the three files that release 2.0 changed (`release/1.3/`) and release 2.0's text of the files that the derivative changed (`release/2.0/`), as does release 2.0's.

## RTL freeze

The RTL of the 120 MHz line was frozen at commit 4dab5e9, and the outline that the utilization rule gave then (a core of 2,240 um in a die of 3,000 um) holds for releases 1.0 to 1.3. The RTL of release 2.0 is frozen at commit 941653b, the last change to `rtl/`, and its core of 2,260 um comes from the same rule at that freeze (the specification, section Speed grade 135 MHz), held by the locked die area goal and by goals in `signoff/okenite135.toml`. The derivative's RTL (release 3.0) is frozen at commit a2880ce, which made the cache size one configuration of `rtl/` (`OKENITE_CACHE_SETS`, 16 sets in `design64.json`). Its synthesis at 8.333 ns (58,296 cells) and the utilization rule set a core of 2,492.8 um and a die of 3,232 um (the specification, section Derivative with a 64-tile cache). Without the define `rtl/` is release 2.0's design, kept in `release/2.0/` and proved equal by `make equiv-release-2.0`. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, and is listed here with it.

| commit | change | reason |
|---|---|---|
| a2880ce | the glyph cache's size as one configuration: 16 sets of 4 ways, a 6-bit slot and a 10-bit bank address, the set hash folding the key into 4-bit groups, and `rtl/sram_1024x64.sv` behind each coverage bank (`glyph_cache`, `okenite_core`, `coverage_bank`, `scan_converter`, `blit_walker`, `blit_lane`, `blitter`, `okenite_chip`) | the derivative (release 3.0) and review finding DR-21; nothing else changed |
| da0bf4f | `rtl/packet_parser.sv`: `inval_valid` and `cache_flush` clear on a clock edge. `rtl/output_event_receiver.sv`: the line end, field start and underrun pulses clear on a clock edge | the link resets' assertion edge, timed with preset and clear arcs on (review finding DR-19), missed 7.407 ns by 0.830 ns into the glyph cache and by 0.434 ns into the walkers on the grade's first routed layout |
| ba80fb5 | `rtl/blitter.sv`: a line end in the cycle of line 0's last write sets status bit 2, as for an unfinished line 0 | the failing bench run `dr12_135` at 7.407 ns: `irq 0 with select 3, expected 1` in its field 6 |
| 941653b | `rtl/packet_parser.sv`: the read enable takes the host link reset | the host link reset's assertion edge reached the commit and status registers through the FIFO read side 0.554 ns after the 7.407 ns period |
| 2c1b0ad | `rtl/output_pixel.sv`: a line that starts without its group 0 is counted in `owed_first` (two bits, held at 3), and the first group that arrives for it later is dropped between lines, so the next line starts with its own group 0 | the failing bench run `underrun` (pending row bench_underrun of releases 1.0 and 1.1): after a starved line the next line showed 6 lit pixels against the model's 227, and every later line of the field starved |
| fd82e74 | `rtl/output_reader.sv`: a handover that cuts a stream before its group 0 reaches the pixel FIFO leaves a stand-in first group with the cut line's line-0 flag (`cut_first`, `cut_line0`). `rtl/blitter.sv`: a line end that finds line 0 unfinished also hands line 1 over, with no group written, in the next cycle (`show_again`) | the failing bench runs `dr11` (field 2 line 4 pixel 9, key 000 against 27e) and `dr12` (`irq` raised before line 1, video first wrong at field 2 line 2 pixel 9) on release 1.2's RTL: after a `vid_de` glitch or a line 0 cut short, every later line of the field starved |

The first change is carried into the layout as a functional ECO (release 1.2) and the second as a metal-only ECO on release 1.2's spare cells (release 1.3). The last three are built into release 2.0. The released text of each changed file stands in `release/`, whose file lists `release/1.1/rtl.f`, `release/1.2/rtl.f`, `release/1.3/rtl.f` and `release/2.0/rtl.f` name the RTL that releases 1.0 and 1.1, 1.2, 1.3 and 2.0 are built from.

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform files under `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, Rumur for the protocol models, and the sign-off command `signoff`, which judges the design. The synthesis, layout, simulation and equivalence tools, with their versions and which step each runs, are named in [tools/README.rst](tools/README.rst).

CI (`.ci/run`) installs pytest and NumPy, stops at once if a design tool of the machine is missing (`make tool-check`), and then runs the test command:

    make ci

Its steps run in order, and the first failure ends the run: `signoff run signoff/okenite64.toml --only lock,design,bench,coverage,mutants` (the 64-tile derivative's bench at 8.333 ns), the same for `signoff/okenite135.toml` (the 135 MHz grade at 7.407 ns) and `signoff/okenite.toml` (8.333 ns), the reference model's tests (`python3 -m pytest -q model`), the glyph cache's unit testbench (`make unit`), release 1.0's flow through placement with the floorplan and scan check, the same check failing on planted faults, the equivalence proof of that placed netlist against the RTL that `release/1.1/rtl.f` lists, the same proof finding a changed gate, `make equiv-release-2.0` (release 2.0's netlist against `release/2.0/rtl.f` and against `rtl/` at 32 tiles) with its planted fault, and `signoff run --early` on the placed design.

`make signoff` builds release 2.0 from a clean build folder to GDS (`make grade`, in `build/flow135`): synthesis of `rtl/` at 7.407 ns with the kit's cell Liberty, release 1.0's stages with the grade's settings in `flow/grade135.tcl`, the spare groups (`flow/spares.tcl`) and reset trees (`flow/reset_tree.tcl`) as stages of their own before detailed placement, and a post-route stage on sign-off's parasitics with the figures before and after it in `build/flow135/eco/figures.rst`. Beside it, `make -j2 layout` rebuilds release 1.3's layout, whose pins and pin order the grade's frozen table keeps. Then, for both cell revisions side by side, it runs the whole sign-off of `signoff/okenite135.toml` (`SIGNOFF_FLAGS=--release` for the release bars, `--record` to write the figures to `runs/signoff.csv`), measures power and drop on the cold-cache line as well (`make power-cold`), runs the project's own scripts in `signoff/checks/` (`make own-checks`; `make checks-faults` shows each failing on its planted fault), times the link resets' assertion edge (`make reset-assertion`; `make reset-assertion-fault` fails at a 5 ns core period) and writes the worst path of each path group and the endpoints of each exception to `build/reports/CELLS/path_groups.rst` (`make path-groups`; `make path-groups-fault` shows it failing on a bad group). Each revision's output goes to `build/signoff-CELLS.log`. Last it writes the hand-off views to `build/views/` (`make views`: GDS, abstract LEF, netlist, Liberty and sign-off's SPEF at the slow, typical and fast corners, both modes' SDC, the pad order table, and the drop and electromigration reports of both marked lines), reads each back (`make views-readback`) and lists every file with its size, checksum and commit in `build/views/MANIFEST.csv`. `make spare-reach` measures every register's distance to a whole spare group (`make spare-reach-fault` fails at 100 um).

`RELEASE=1.3`, `RELEASE=1.2`, `RELEASE=1.1` and `RELEASE=1.0` take every target to that release of the 120 MHz line instead: `make signoff RELEASE=1.3` rebuilds release 1.0's stages, the library ECO of release 1.1 (`make eco-library`), the functional ECO of release 1.2 (`make eco-function`) and the metal-only ECO of release 1.3 (`make eco-metal`) and signs off `signoff/okenite.toml`, and `make eco-correlation`, `make eco-unchanged-fault`, `make eco-library-fault` and `make drc-extra` serve those ECOs as before. The stages up to release 1.1 read the RTL that `release/1.1/rtl.f` lists, and release 1.2's and 1.3's syntheses `release/1.2/rtl.f` and `release/1.3/rtl.f`. The targets that run for one revision take `CELLS=kit` (the default) or `CELLS=platform`. Other targets: `make place` (release 1.0's flow through detailed placement), `make grade-place`, `make grade-route`, `make picture`, `make routed-picture` and `make model` (the protocol models, outside CI).

`RELEASE=3.0` takes the power, own-check and path group targets to the 64-tile derivative, which `make derivative` builds in `build/flow64` (synthesis of `rtl/` with `OKENITE_CACHE_SETS=16`, release 2.0's stages with the settings in `flow/derivative64.tcl`, the post-route stage and the GDS; `make derivative-place` and `make derivative-route` stop earlier), and `signoff run signoff/okenite64.toml` signs it off. `make sram-select-fault` shows the bench's SRAM select check failing on three planted faults.

`build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the integration notes, the glyph cache protocol, the design review table, the pad order table and the release notes |
| `rtl/` | SystemVerilog, one module per file; the top is `okenite_chip` |
| `release/` | the released text of RTL files changed since, and each release's RTL file list |
| `model/` | the bit-exact reference model and the generator of the bench's cases |
| `models/` | Murphi models of the glyph cache protocol and lookup pipeline |
| `tb/` | the self-checking top-level testbench, the SRAM models with their select check, and the glyph cache's unit testbench |
| `tests/cases/` | generated bench inputs and expected outputs, and planted faults for the checks |
| `constraints/` | SDC for the functional and scan shift modes, and the 135 MHz grade's functional mode (the derivative uses the 120 MHz constraints) |
| `flow/` | the layout stages in OpenROAD commands, the 135 MHz grade's settings, spare groups, reset trees, link reset assertion and spare reach, the derivative's settings, the post-route, library, functional and metal-only ECO stages with the patches and the unchanged-netlist script, the Liberty comparison, the path group report and the hand-off views |
| `tools/` | the tool include, the synthesis script and tool notes |
| `signoff/` | the sign-off configuration, the locked limits, the pending list and the own scripts |
| `runs/` | the table of runs and a record of each run that decided something |
