# okenite-cg

okenite-cg is a broadcast character generator that keys anti-aliased outline-font text over 1080i video. A host loads glyph outlines, strings and settings as packets over a 16-bit port. The chip renders glyph tiles into a coverage cache, composites up to four text layers one line ahead of the video, and drives 10-bit key and 20-bit 4:2:2 fill with a forwarded pixel clock at a fixed latency from the keyer's reference. It is one flat IHP SG13G2 chip, with no partition, so flat timing across a hierarchy does not apply: 11 SRAMs, 84 pads and about 53,000 synthesized cells. Release 2.0 is the 135 MHz speed grade of the core (slow corner), a full rebuild on the same die, pads and pin order as the 120 MHz line of releases 1.0 to 1.3, which stays released and rebuilds from this tree. Release 3.0 is a derivative with twice the glyph cache (64 tiles behind eight 1024x64 coverage banks, 58,261 cells) at 120 MHz on a larger die of 3,232 um with the same pads in the same order.

![Routed chip, release 2.0](doc/routed.png)

![Routed derivative, release 3.0](doc/routed64.png)

## Targets

Each column gives one release's figures from its release run, named with its commit: release 3.0 is run 21 on commit 9412241, release 2.0 run 18 on 8e4b3b9, release 1.3 run 17 on 3941229. Figures are at the slow corner unless stated, under the kit's cell Liberty (revision 0.1.4) with the platform's (0.1.3) after it where they differ. Figures named as own come from the project's scripts in `signoff/checks/` and `flow/` on the same layout. Earlier releases and their figures are in the [release notes](doc/release_notes.rst).

| target | limit or goal | release 3.0, 64 tiles, 120 MHz (run 21) | release 2.0, 135 MHz (run 18) | release 1.3, 120 MHz (run 17) |
|---|---|---|---|---|
| core clock at the slow corner | setup slack ≥ 0 at 120 MHz (8.333 ns) or 135 MHz (7.407 ns) | setup +0.270; +0.391 ns (func); shift +2.078; +2.185 ns | setup +0.093; +0.291 ns (func); shift +1.080; +1.164 ns | setup +0.672; +1.070 ns (func); shift +3.336; +3.367 ns |
| hold at the fast corner | ≥ 0, and at least 20 ps above it under 0.1.4 for releases 2.0 and 3.0 | +0.032; +0.041 ns, both modes | +0.031; +0.058 ns, both modes | +0.020; +0.078 ns, both modes |
| post-route stage against sign-off | within 5 ps of hold and 20 ps of setup | within 0.4 ps of hold and 4.6 ps of setup at every mode and corner under both revisions (`make eco-correlation`) | within 0.6 ps and 1.5 ps | within 0.2 ps and 6.6 ps |
| clocks | built trees, clock-pin slew ≤ 150 ps at typical | core tree 2.82 to 3.20 ns, skew 0.382 ns (flow); slew 59; 58 ps | skew 0.346 ns, latency 3.27 ns, slew 57; 55 ps | skew 0.423 ns, latency 2.83 ns, slew 61 ps |
| clock-path slew | 0.232 ns at every tree pin, each corner and mode | 0.2216 ns at worst (own) | 0.2161 ns at worst (own) | 0.2156 ns at worst (own) |
| video outputs against `vid_clk_out` | 8.75 ns before the edge, no change before it | output setup +1.448 ns (slow), output hold +0.305 ns (fast) | output setup +1.462; +1.493 ns, output hold +0.302; +0.316 ns | output setup +1.343; +1.387 ns, output hold +0.351; +0.365 ns |
| pixel clock insertion | at most 3.5 ns | 2.273 / 1.408 / 0.930 ns at slow / typical / fast (own) | 2.283 / 1.418 / 0.938 ns (own) | 2.384 / 1.487 / 0.992 ns (own) |
| link resets' assertion edge | one core period, trees at most 2.0 ns | host link +1.162 ns, tree 0.59 ns after its mux; pixel link +3.019 ns, tree 1.35 ns (`make reset-assertion`) | host link +0.088 ns, tree 1.70 ns; pixel link +2.034 ns, tree 1.05 ns | not timed (misses by 0.390 and 0.481 ns with preset and clear arcs on) |
| crossing bounds | at most one core period | 8.333 ns (own) | 7.407 ns (own) | 8.333 ns (own) |
| die area | 3,000 um square for releases 1.x and 2.0; 3,232 um square (10,445,824 um2) for release 3.0 | 10,445,824 um2, pin order as release 2.0 (frozen) | 9,000,000 um2, pins and pin order as release 1.3 (frozen) | 9,000,000 um2 |
| core utilization | 52% of the core left by SRAMs, halos and pads, spare groups left out | 51.9% on a 2,492.8 um core, 53.1% with the spare groups (own) | 50.3% on 2,260 um, 51.5% with them (own) | 51.2% on 2,240 um, 52.1% with them (own) |
| power | the higher of the workload's two marked lines | 55.7; 55.4 mW busy line, 49.8; 49.4 mW cold-cache line | 57.3; 57.0 mW busy line, 51.9 mW cold-cache line | 52.9; 52.6 mW busy line, 46.8 mW cold-cache line |
| static IR drop at 1.25 × peak | 2% per rail (1.6% at sign-off power) | 0.228% busy, 0.247% cold-cache line at sign-off; at most 0.31% at 1.25 × (own) | 0.242% and 0.247% at sign-off; at most 0.31% (own) | 0.214% at sign-off; at most 0.28% (own) |
| electromigration at 1.25 × peak | 70% of the limit at 125 C | 37.7% worst segment (VDD, Metal1, busy line) (own) | 40.1% (VSS, TopMetal1, cold-cache line) (own) | 36.8% (VSS, TopMetal1, cold-cache line) (own) |
| TopMetal2 wide-line spacing | 5 um | no place closer (own) | no place closer (own) | no place closer (own) |
| DRC, LVS, antenna, routing, electrical | clean | 0 router violations, 0 DRC markers of the main rules, LVS clean, 0 antenna violations, no pin over its slew limit; the kit's 272 extra rules 0 markers (run 21) | clean; the kit's 272 extra rules 0 markers (run 19) | clean; extra rules 0 markers |
| tie nets | one tie each, no buffer behind it, loads within 80 um | 4,366 ties for 14,078 loads, farthest 76.8 um (`make check-ties`) | two tie nets behind inverters, a load 417 um away (not a release bar then) | not checked |
| global route | no overflow | 1 gcell edge 1 track over, with free tracks; detailed routing clean | 1 edge 1 track over; detailed routing clean | 8 tracks over on 8 edges (run 13) |
| scan | every chain shifts on the final netlist | 16 chains of 171 to 1,210 registers (own) | 16 chains of 171 to 1,135 registers (own) | 16 chains of 171 to 1,137 registers (own) |
| control outputs after reset | none unknown | none in 21,935 samples, RTL and final netlist (own) | the same | the same |
| blit rate, four full-width layers at odd x | at most 2,016 cycles | 1,946 cycles | 1,946 cycles | 1,946 cycles |
| keyer latency | at most 6 pixel clocks, fixed | 4 (bench assertion) | 4 | 4 |
| testbench, coverage, mutants | 90% lines and branches | 99.74% and 99.48%; 30/30 and 20/20 | 99.74% and 99.48%; 30/30 and 19/20 | 99.74% and 99.47%; 30/30 and 19/20 |
| testbench time | all runs under 40 s together | 35.4 s (0.1.4) and 33.2 s (0.1.3) of simulation for the twelve runs | 36.9 s and 37.9 s | 30.1 s and 32.1 s |
| spare cells | a whole group within 150 um of every register | 169 groups of 16 cells; farthest register 150.4 um from a whole group, 0.4 um over (own, `make spare-reach RELEASE=3.0`, run after the release run) | 161 groups of 11 cells, farthest register 124.5 um (own) | 133 groups, 24 cells used |
| cells | about 31,000; ceiling 68,000 for release 3.0 | 58,261 synthesized, 84,731 placed | 52,966 synthesized, 77,048 placed | 52,728 synthesized |

Every exception, the worst path of each path group and the post-route stage's figures before and after are in the run records.

## Open items

Release 3.0 closed the first pass's misses (run 21): the tie nets, the global route from 29 edges over to one, the worst setup path's delay cells, the post-route stage's comparison with sign-off, the derivative's own scripts and hand-off views, and the memory that two sign-off runs side by side took. These stay open, and the release notes give each in full:

- Release 3.0 misses the spare reach by 0.4 um: one register of the blitter (`g_walker[2]` lane 0, `head_start[6]`) stands 150.4 um from the centre of its nearest whole spare group, against 150 um. The spare stage placed the groups with every register within 125.0 um before legalization, and detailed placement and the density boxes moved the registers after it. Its own script was not part of the release run and was run on the same layout after it. `make signoff` now runs it for releases 2.0 and 3.0, and fails release 3.0 on it until a layout fixes it. The density boxes that reach 120 um down the banks' sides cause it: with 40 um, a layout of run 21 kept 133.8 um and one more gcell edge over (run 21).
- Global routing of release 3.0 ends with one gcell edge one track over its adjusted capacity, beside bank 1's east side. Detailed routing is clean. Three attempts on the density at the SRAM pin edges' ends took it from 29 to 1 and moved it from place to place (run 21). Release 2.0 keeps one such edge beside bank 4.
- Release 2.0's final layout keeps two tie nets behind inverters, one with a load 417 um from its tie, which the tie check written for release 3.0 finds. Its slews were within their limits at sign-off, and the released layout stays as it is.
- The locked `dr12` case fails at 7.407 ns and runs at 8.333 ns as an extra bench for release 2.0; `dr12_135` covers its corners.
- The link reset check leaves out the pixel FIFO's words and the line reader's group data, and takes a reset input that enters logic directly as held once it arrives before the earliest change of a cleared register.
- The bench's SRAM select check sees an idle select only while the word it reads has not been written.
- Sign-off's RTL check rests 155 of 54,896 compare points on 20,000 random cycles for release 3.0 (157 for release 2.0).
- The own drop and electromigration script judges vias and the narrowest segments at one cut or the narrowest width.
- The cells stand at 58,261 (release 3.0) and 52,966 (release 2.0) against the plan's 31,000. The Liberty views leave out `-through` and `-to` exceptions, and the SPEF views keep sign-off's `*DATE` line.
- The derivative's workload keeps 30 keys, since a flush of 64 takes longer than a field to render. The scan converter is not fenced as the plan put it, and the equivalence fault case of `make equiv-release-2.0-fault` inverts a pad, as a hash-bit fault ended without an answer.

## Releases

| release | commit | run | what changed | verdict |
|---|---|---|---|---|
| 3.0 | 9412241 | 21 | the derivative with a 64-tile cache (16 sets, eight 1024x64 coverage banks) at 120 MHz on a 3,232 um die with release 2.0's pads in the same order | SIGNOFF PASS under cell Liberty 0.1.3 and 0.1.4, 31 checks each, frozen pin order, die area goal met; own scripts 9 of 9 and the link reset assertion under each; views read back 5 of 5; the kit's 272 extra DRC rules 0 markers; spare reach 150.4 um against 150 um, run after the release run (a listed miss) |
| 2.0 | 8e4b3b9 | 18 | the 135 MHz speed grade on release 1.3's die, pads and pin order | SIGNOFF PASS under cell Liberty 0.1.3 and 0.1.4, 30 checks each; own scripts 9 of 9 under each |
| 1.3 | 3941229 | 17 | metal-only ECO on release 1.2's spare cells for a broken reference | SIGNOFF PASS under 0.1.3 and 0.1.4; own scripts 8 of 8 under each |
| 1.2 | d317150 | 16 | functional ECO that fixes the starved line, and 133 spare-cell groups | SIGNOFF PASS under 0.1.3 and 0.1.4 |
| 1.1 | 059e218 | 15 | library ECO for cell Liberty 0.1.4 | SIGNOFF PASS under 0.1.3 and 0.1.4 |
| 1.0 | 4f2139b | 13 | first release | SIGNOFF PASS under 0.1.3 |

`make signoff` picks the release by `RELEASE`, and builds release 2.0 when none is given. `RELEASE=3.0` takes every target to the derivative, and `RELEASE=1.3`, `1.2`, `1.1` and `1.0` to those releases of the 120 MHz line. Every release rebuilds exactly from this tree: run 21 rebuilt releases 1.0 to 2.0 with run 18's checksums, and each release's sign-off stands in its own run on its own commit.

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

`make signoff` builds a release from a clean build folder to GDS and signs it off. `RELEASE` picks the release, and release 2.0 is built when none is given. For release 2.0 it runs `make grade` in `build/flow135`: synthesis of `rtl/` at 7.407 ns with the kit's cell Liberty, release 1.0's stages with the grade's settings in `flow/grade135.tcl`, the spare groups (`flow/spares.tcl`) and reset trees (`flow/reset_tree.tcl`) as stages of their own before detailed placement, and a post-route stage on sign-off's parasitics with the figures before and after it in `build/flow135/eco/figures.rst`. Beside it, `make -j2 layout` rebuilds release 1.3's layout, whose pins and pin order the grade's frozen table keeps. Then, for each cell revision, it runs the whole sign-off of the release's configuration (`SIGNOFF_FLAGS=--release` for the release bars, `--record` to write the figures to `runs/signoff.csv`), measures power and drop on the cold-cache line as well (`make power-cold`), runs the project's own scripts in `signoff/checks/` (`make own-checks`; `make checks-faults` shows each failing on its planted fault), times the link resets' assertion edge (`make reset-assertion`; `make reset-assertion-fault` fails at a 5 ns core period) and writes the worst path of each path group and the endpoints of each exception to `build/reports/CELLS/path_groups.rst` (`make path-groups`; `make path-groups-fault` shows it failing on a bad group). Each revision's output goes to `build/signoff-CELLS.log`. Last it writes the hand-off views to `build/views/` (`make views`: GDS, abstract LEF, netlist, Liberty and sign-off's SPEF at the slow, typical and fast corners, both modes' SDC, the pad order table, and the drop and electromigration reports of both marked lines), reads each back (`make views-readback`) and lists every file with its size, checksum and commit in `build/views/MANIFEST.csv`. `make spare-reach` measures every register's distance to a whole spare group on release 2.0, or on the derivative with `RELEASE=3.0` (`make spare-reach-fault` fails at 100 um), and `make drc-extra` runs the kit's extra DRC rules on the release's GDS.

`make signoff RELEASE=3.0` builds the 64-tile derivative with `make derivative` in `build/flow64` (synthesis of `rtl/` with `OKENITE_CACHE_SETS=16`, release 2.0's stages with the settings in `flow/derivative64.tcl`, the post-route stage, a check of every tie net and the GDS; `make derivative-place` and `make derivative-route` stop earlier) and release 2.0's layout for the frozen pad order, and signs off `signoff/okenite64.toml`. One of its sign-off runs holds about 18 GB, so its two cell revisions run one after the other, and nothing else big should run beside them. Its views go to `build/views64/` and its reports to `build/reports/okenite64/`. `make check-ties` checks the tie nets of `TIES_DEF` and `make check-ties-fault` shows it failing on planted faults. `make sram-select-fault` shows the bench's SRAM select check failing on three planted faults.

`RELEASE=1.3`, `RELEASE=1.2`, `RELEASE=1.1` and `RELEASE=1.0` take every target to that release of the 120 MHz line instead: `make signoff RELEASE=1.3` rebuilds release 1.0's stages, the library ECO of release 1.1 (`make eco-library`), the functional ECO of release 1.2 (`make eco-function`) and the metal-only ECO of release 1.3 (`make eco-metal`) and signs off `signoff/okenite.toml`, and `make eco-correlation`, `make eco-unchanged-fault` and `make eco-library-fault` serve those ECOs as before. The stages up to release 1.1 read the RTL that `release/1.1/rtl.f` lists, and release 1.2's and 1.3's syntheses `release/1.2/rtl.f` and `release/1.3/rtl.f`. The targets that run for one revision take `CELLS=kit` (the default) or `CELLS=platform`. Other targets: `make place` (release 1.0's flow through detailed placement), `make grade-place`, `make grade-route`, `make picture`, `make routed-picture` and `make model` (the protocol models, outside CI).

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
