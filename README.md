# okenite-cg

okenite-cg is a broadcast character generator that keys anti-aliased outline-font text over 1080i video. A host loads glyph outlines, strings and settings as packets over a 16-bit port. The chip renders glyph tiles into a coverage cache, composites up to four text layers one line ahead of the video, and drives 10-bit key and 20-bit 4:2:2 fill with a forwarded pixel clock at a fixed latency from the keyer's reference. It is one flat IHP SG13G2 chip, with no partition, so flat timing across a hierarchy does not apply: a 120 MHz core (slow corner), 11 SRAMs of 512x64, 84 pads and 52,815 synthesized cells.

![Routed chip](doc/routed.png)

Release 1.2 is commit d317150, a functional ECO on release 1.1's layout. It fixes the one function miss that releases 1.0 and 1.1 carried, a starved video line that misaligned every later line of its field, and places spare-cell groups for later metal-only changes. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit rebuilt releases 1.0 and 1.1 exactly from the released RTL, ran the ECO and ended SIGNOFF PASS under both cell revisions (run 16, `runs/016-release-1.2.rst`). `RELEASE=1.1` and `RELEASE=1.0` stop every target at those releases' final stages. Their layouts rebuild exactly from this tree, and their sign-off stands in runs 15 and 13 on their own commits. The RTL of today no longer matches their netlists, so they are not signed off again from this tree. What stays open stands under Release 1.2 below.

## Release 1.2

| | |
|---|---|
| commit | d317150 |
| run | 16: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout, 115 minutes |
| start | release 1.1's layout, rebuilt exactly from `release/1.1/rtl.f`: `eco_library.def` sha256 3e0f64f5..., its netlist 4f087e2a... (run 15's) |
| RTL change | `rtl/output_pixel.sv` (commit 2c1b0ad, section RTL freeze): a line that starts without its group 0 is counted, and the group 0 that arrives late is dropped, so the next line starts with its own |
| change | `make eco-function` (`flow/eco_function.tcl`, `flow/eco_function_repair.tcl`): 13 endpoints given new logic from 44 gates, 2 registers and a fanout buffer, 28 gates removed, 1 hold buffer from the repair on extracted parasitics, 0 released cells resized or moved; 133 spare groups of 13 cells each (1,729 cells, 29,199 um2) |
| unchanged | `flow/eco_unchanged.py`: outside the change record, the spares and the fillers, 73,964 cells keep their names, masters and nets, 0 misses (`make eco-unchanged-fault` plants a moved pin, a changed master and a new cell on an untouched net, and each fails it) |
| verdict, cell Liberty 0.1.3 (platform) | `SIGNOFF PASS okenite-platform: 30 passed; not applicable: lock, rebuilt, levels, faults` |
| verdict, cell Liberty 0.1.4 (kit) | `SIGNOFF PASS okenite-kit: 30 passed; not applicable: lock, rebuilt, levels, faults` (lock compares nothing in a clone; it passes in CI) |
| frozen | against release 1.1's final layout: pins, pin order, outline, placement and clock tree kept, with the 28 removed gates, the 2 new registers and the spare flops as listed exceptions; logic not kept, because the RTL changed |
| own scripts | 8 of 8 under each revision |
| hand-off | `build/views/`, timed with revision 0.1.4; each view read back, 5 of 5; manifest in `build/views/MANIFEST.csv` |

The bench's `underrun` run is now one of the sign-off runs. It starves a line by cutting the line before it 6 pixel clocks short of the next, and checks that the line after is the model's and that the starved line sets status bit 3 (testbench README). On the released RTL it fails at line 2, pixel 5 (key 0x115 against 0x199). The ECO's worst slacks agree with sign-off's to within 0.2 ps for hold and 6.6 ps for setup at every mode and corner under both revisions (`make eco-correlation`, run 16).

Open at the release, each with its figure:

- One control mutant survives, 19 of 20 caught: the outline store's SRAM selected while idle (`rtl/outline_store.sv`, line 42). No pin shows it (testbench README).
- Hold at the fast corner is +0.0203 ns under revision 0.1.4 and +0.0778 ns under 0.1.3, as in release 1.1: the repair margin of 20 ps and no more under 0.1.4.
- The clock pin nearest the clock-path limit of 0.232 ns is the host clock pad's core-side pin, 0.2156 ns under revision 0.1.4, as in release 1.1. The forwarded clock leaves through its buffer 11 to 43 ps later than in release 1.0. The output window against `vid_clk_out` is +1.343 ns setup (slow) and +0.351 ns hold (fast) under 0.1.4 (release 1.1: +1.339 and +0.350 ns).
- The ECO's one-corner timing sessions read output setup at the typical corner 6.6 ps (0.1.4) and 4.6 ps (0.1.3) above sign-off, inside the 20 ps allowed, as in release 1.1. Those sessions leave out sign-off's on-chip variation and port settings, which the repair pass sets; the difference was not traced further.
- The cold-cache line's worst Metal1 supply segment at 1.25 times the power reads 69.7% of the current limit under 0.1.4 (69.0% under 0.1.3; release 1.1: 57.9%), under the 70% target. It is a short link of the drop solver's mesh to a node at (503.5, 2100.9) that release 1.1's mesh did not have, carrying 44.6 uA at the line's power; no drawn supply shape covers it, so the own script judges it at the layer's minimum width. The spare tie cell `spare_24_tie_low_a` now stands 1 um from it, where a filler stood (record of run 16).
- The spare groups are left out of the own utilization check's 52% bound (51.2% without them, 52.1% with them; the specification, section Spare cells, gives the reason).
- The branch that holds `owed_first` at 3 is the one new branch that the runs leave uncovered, since no run starves four lines in a row before their first groups arrive (coverage 99.7% of lines, 99.3% of branches).
- 52,815 synthesized cells against the plan's 31,000, and 75,646 placed with the spares. Global routing left 8 tracks over capacity beside the SRAMs in run 13, and both ECOs rerouted only their own nets, with clean detailed routing.
- The Liberty views leave out `-through` and `-to` exceptions, and the SPEF views keep sign-off's `*DATE` line (both as in release 1.1).
- The stages up to release 1.1 still time with revision 0.1.3 where they did, so that those releases rebuild exactly. Release 1.2's new logic is synthesized with 0.1.4.

## Release 1.1

| | |
|---|---|
| commit | 059e218 |
| run | 15: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout, 100 minutes |
| start | release 1.0's final layout, rebuilt exactly: `final.def` sha256 92552b99..., its netlist b015ef6b..., its GDS without time stamps cfe94449... in two builds |
| change | `make eco-library` (`flow/eco_library.tcl`): 32 hold buffers, a buffer before the `vid_clk_out` pad, 1 cell resized, 0 moved, 76 nets rerouted; `[frozen]` keeps logic, pins, pin order, outline, clock tree and placement against release 1.0 |
| verdict, cell Liberty 0.1.3 (platform) | `SIGNOFF PASS okenite-platform: 30 passed; not applicable: lock, rebuilt, levels, faults` |
| verdict, cell Liberty 0.1.4 (kit) | `SIGNOFF PASS okenite-kit: 30 passed; not applicable: lock, rebuilt, levels, faults` (lock compares nothing in a clone; it passes in CI) |
| own scripts | 8 of 8 under each revision |
| hand-off | `build/views/`, timed with revision 0.1.4 (the kit's own, which a chip that takes this block signs off with); each view read back, 5 of 5; `make views CELLS=platform` gives revision 0.1.3's |

Sign-off reads whichever cell Liberty its configuration names: `-D cells=platform` takes the flow platform's copy, revision 0.1.3 of 13 June 2025, and `-D cells=kit` the kit's own (`libs.ref`), revision 0.1.4 of 4 November 2025 (`signoff/cells_platform.toml`, `signoff/cells_kit.toml`). Under 0.1.4, release 1.0 missed hold at the fast corner by 9.5 ps on the scan inputs of 10 registers, because that revision gives input pins a range of capacitance and the timer loads each side of a check with the bound that works against it (run 14). The ECO stage extracts and times every mode and corner as sign-off does, and its worst slacks agree with sign-off's to within 0.2 ps for hold and 7 ps for setup, at every mode and corner under both revisions (run 15).

Open at the release, each with its figure:

- After a line starved of pixel groups, the next lines are misaligned until the next field start: 6 lit pixels against the model's 227 on the line after. Only blanking of 6 pixel clocks, under the interface's 64, was seen to cause it (`signoff/pending`, row bench_underrun).
- One control mutant survives, 19 of 20 caught: the outline store's SRAM selected while idle (`rtl/outline_store.sv`, line 42). No pin shows it, and sign-off keeps the bench out of the design (testbench README).
- Hold at the fast corner is +0.020 ns under revision 0.1.4 and +0.078 ns under 0.1.3 (release 1.0: −0.0095 and +0.055 ns). The ECO repaired to 20 ps against sign-off's figures, so 0.1.4 leaves that margin and no more.
- The clock pin nearest the clock-path limit of 0.232 ns is now the host clock pad's core-side pin, 0.2156 ns under revision 0.1.4 and 0.2116 ns (the pixel clock pad's) under 0.1.3. The forwarded clock's pad input, 0.2308 ns in release 1.0, reads 0.123 ns behind its new buffer.
- The forwarded clock leaves through a buffer that the data does not pass, 11 ps (fast) to 43 ps (slow) later than in release 1.0. The output window against `vid_clk_out` is +1.339 ns setup (slow) and +0.350 ns hold (fast) under 0.1.4 (release 1.0: +1.340 and +0.375 ns).
- Global routing left 8 tracks over the adjusted capacity on 8 gcell edges beside the SRAMs (run 13). The ECO rerouted only its own nets, and detailed routing is clean.
- The chip has 52,749 synthesized cells against the plan's 31,000, mostly the flip-flops of the shadow string tables, the palette and the FIFOs, and 73,897 placed (release 1.0: 73,864).
- The Liberty views leave out path exceptions with `-through` or `-to` (tools/README.rst). The scan chain heads `host_data[1]` to `host_data[15]` then keep arcs to `pix_clk` and `core_clk` that only the chip's own SDC bounds, so a top that does not read it must bound them itself.
- The SPEF views are sign-off's extraction and carry its `*DATE` line, so a rebuild matches them by checksum only without that line. The GDS is written without time stamps.
- Every stage up to release 1.0's final one still times with revision 0.1.3, so that the released layout rebuilds exactly. A full build after a change to the RTL or the floorplan is to read 0.1.4 from synthesis on (the specification, section Cell Liberty).

## Release 1.0

| | |
|---|---|
| commit | 4f2139b |
| run | 13: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout, 66 minutes |
| verdict | `SIGNOFF PASS okenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` (lock compares nothing in a clone; it passes in CI) |
| own scripts | 8 of 8 pass: scan shift, reset X-propagation, pixel insertion, utilization, drop and electromigration on both marked lines, TopMetal2 spacing, clock slew |
| hand-off | `build/views/`: GDS, LEF, Liberty and SPEF at three corners, netlist, both modes' SDC, pad order, drop and electromigration reports, manifest; each view read back (`build/views/readback.txt`) |

What is signed off is the whole chip at the release bars: the testbench on the RTL and both netlists, coverage and mutants counted by the chip's own bench, equivalence, crossings, setup, hold, recovery and removal in both modes at three corners on extracted wires, slew, capacitance and fanout, placement, routing, antennas, the grid and its static drop, DRC and LVS. The integration notes (`doc/integration.rst`) give the board and bring-up view of the same figures.

Release 1.0 was signed off with the platform's cell Liberty alone (revision 0.1.3). Its open items are those of release 1.1 with release 1.0's figures in parentheses, and one more: under the kit's revision 0.1.4 its hold at the fast corner reads −0.0095 ns, which release 1.1 repairs.

## RTL freeze

The RTL is frozen at commit 4dab5e9, the last change to `rtl/`. The layout is built on the outline that the utilization rule gives from then on (the specification, section Floorplan and clocking): a core of 2,240 um and a die of 3,000 um, held by the locked die area goal and by goals in `signoff/okenite.toml`. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, and is listed here with it.

| commit | change | reason |
|---|---|---|
| 2c1b0ad | `rtl/output_pixel.sv`: a line that starts without its group 0 is counted in `owed_first` (two bits, held at 3), and the first group that arrives for it later is dropped between lines, so the next line starts with its own group 0 | the failing bench run `underrun` (pending row bench_underrun of releases 1.0 and 1.1): after a starved line the next line showed 6 lit pixels against the model's 227, and every later line of the field starved |

The change is carried into the layout as a functional ECO (release 1.2), not a new layout, and the outline stays. The released text of the changed file stands in `release/1.1/`, and `release/1.1/rtl.f` lists the RTL that releases 1.0 and 1.1 are built from.

## Targets

Figures are from run 16, the release 1.2 run on commit d317150, at the slow corner unless stated, under the kit's cell Liberty (revision 0.1.4) with the platform's (0.1.3) after it where they differ. Figures named as own come from the project's scripts in `signoff/checks/` on the same layout. Release 1.1's figures are in the record of run 15, release 1.0's in that of run 13, and `runs/` holds each run.

| target | limit | measured, 0.1.4; 0.1.3 | run |
|---|---|---|---|
| core clock at the slow corner | 120 MHz, setup slack ≥ 0 | setup +0.672; +1.070 ns (func); shift +3.348; +3.378 ns, the reset pads' 20 ns bound with the recovery time (sign-off's shift figure; setup checks alone +4.231 ns under 0.1.4); hold +0.020; +0.078 ns (fast, both modes); recovery +1.606 ns, removal +0.059 ns (fast, 0.1.4) | run 16 |
| clocks | built trees, clock-pin slew ≤ 150 ps at typical | skew 0.424; 0.423 ns, latency 2.83 ns, slew 59; 57 ps | run 16 |
| clock-path slew | 0.232 ns at every tree pin, each corner and mode (derived in the specification) | 0.2156 ns at worst (host clock pad's core-side pin, 0.1.4); the forwarded clock's pad input 0.123 ns; every pin of every tree read at each corner and mode (own) | run 16 |
| video outputs against `vid_clk_out` | 8.75 ns before the edge, no change before it | output setup +1.343; +1.387 ns (slow), output hold +0.351; +0.365 ns (fast) (release 1.1: +1.339 and +0.350 ns under 0.1.4) | run 16 |
| pixel clock insertion | at most 3.5 ns | 2.383 / 1.487 / 0.992 ns at slow / typical / fast (own, 0.1.4) | run 16 |
| die area | at most 9,000,000 um2 (3,000 um square, fixed at RTL freeze) | 9,000,000 um2 | run 16 |
| core utilization | 52% of the core left by SRAMs, halos and pads | 51.2% without the spare groups, 52.1% with them (own), on a 2,240 um core and 3,000 um die | run 16 |
| power | the higher of the workload's two marked lines | 52.9; 52.6 mW on the busy line (sign-off window); 46.7 mW on the cold-cache line (0.1.4) | run 16 |
| static IR drop at 1.25 × peak | 2% per rail (1.6% at sign-off power) | 0.214%; 0.212% busy, 0.222% cold-cache line at sign-off (0.1.4); at 1.25 × at most 0.28% (own) | run 16 |
| electromigration at 1.25 × peak | 70% of the limit at 125 C | 69.7% worst segment (VDD, Metal1, cold-cache line, 0.1.4), 59.1% on the busy line, no segment over (own; run 16's record gives the cause of the rise from 57.9%) | run 16 |
| TopMetal2 wide-line spacing | 5 um | no place closer (own) | run 16 |
| DRC, LVS, antenna, routing | clean | clean (0 router violations, 0 DRC markers of the main rules, LVS clean, 0 antenna violations) | run 16 |
| scan | every chain shifts on the final netlist | 16 chains of 171 to 1,135 registers, the pixel chain 246 with the ECO's registers (own) | run 16 |
| control outputs after reset | none unknown | none in 21,935 samples, RTL and final netlist (own) | run 16 |
| starved line | the next line shows its own group 0 | the bench's `underrun` run passes on the RTL and both netlists | run 16 |
| blit rate, four full-width layers at odd x | at most 2,016 cycles | 1,946 cycles (FIGURE blit_cycles) | run 16 |
| keyer latency | at most 6 pixel clocks, fixed | 4 on every line (bench assertion) | run 16 |
| testbench, coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | 99.7% and 99.3%; 30/30 and 19/20 | run 16 |
| testbench time | all runs under 40 s together | 26.6 s (0.1.4) and 29.0 s (0.1.3) of simulation for the nine runs | run 16 |
| spare cells | a group within about 150 um of every register | 133 groups, farthest register 150.1 um away | run 16 |
| cells | about 31,000 | 52,815 synthesized, 75,646 placed with 1,729 spare cells | run 16 |

Every exception, the worst path of each path group and the ECOs' figures before and after are in the records of runs 14, 15 and 16.

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform files under `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, Rumur for the protocol models, and the sign-off command `signoff`, which judges the design. The synthesis, layout, simulation and equivalence tools, with their versions and which step each runs, are named in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/okenite.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the glyph cache's unit testbench (`make unit`), the flow through placement with the floorplan and scan check, the equivalence proof of the placed netlist against the RTL, and `signoff run --early` on the placed design.

`make signoff` rebuilds every stage from a clean build folder to GDS: release 1.0's stages with the post-route ECO stage (`make eco`; `make eco-fault` plants a setup and a hold miss on the routed design and requires the stage to repair both), then the library ECO of release 1.1 (`make eco-library`, with its figures before and after in `build/flow/eco_library/figures.rst`), and last the functional ECO of release 1.2 (`make eco-function`: synthesis of today's RTL with revision 0.1.4, the patch, the spare groups, the repair on extracted parasitics, the figures before and after in `build/flow/eco_function/figures.rst` and the comparison of the unchanged netlist in `build/flow/eco_function/unchanged.rst`; `make eco-unchanged-fault` shows that comparison failing on three planted changes). The stages up to release 1.1 read the RTL that `release/1.1/rtl.f` lists. For each cell revision in turn it runs the whole sign-off (`SIGNOFF_FLAGS=--release` for the release bars, `--record` to write the figures to `runs/signoff.csv`), measures power and drop on the cold-cache line as well (`make power-cold`), runs the project's own scripts in `signoff/checks/` (`make own-checks`; `make checks-faults` shows each failing on its planted fault) and writes the worst path of each path group and the endpoints of each exception to `build/reports/CELLS/path_groups.rst` (`make path-groups`; `make path-groups-fault` shows it failing on a bad group). Last it writes the hand-off views to `build/views/` (`make views`: GDS, abstract LEF, netlist, Liberty and sign-off's SPEF at the slow, typical and fast corners, both modes' SDC, the pad order table, and the drop and electromigration reports of both marked lines). `make views` reads each view back with sta, OpenROAD and KLayout (`make views-readback`, report in `build/views/readback.txt`) and lists every file with its size, checksum and commit in `build/views/MANIFEST.csv`. `make pad-table` writes `doc/pad_order.rst` from the final layout, and `make views` fails while that file differs from the layout. After `make signoff`, `make eco-correlation` sets the release's ECO figures against both sign-off runs in `build/flow/eco_function/correlation.rst` (`build/flow/eco_library/` with `RELEASE=1.1`) and fails beyond 5 ps of hold or 20 ps of setup (`make eco-library-fault` shows both of the stage's tables failing on the released layout's figures). The targets that run for one revision take `CELLS=kit` (the default) or `CELLS=platform`, and `RELEASE=1.1` or `RELEASE=1.0` stops every target at that release's final stage. Other targets: `make place` (the flow through detailed placement), `make picture`, `make routed-picture` and `make model` (the protocol models, outside CI).

`build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the integration notes, the glyph cache protocol, the design review table and the pad order table |
| `rtl/` | SystemVerilog, one module per file; the top is `okenite_chip` |
| `release/` | the released text of RTL files changed since, and each release's RTL file list |
| `model/` | the bit-exact reference model and the generator of the bench's cases |
| `models/` | Murphi models of the glyph cache protocol and lookup pipeline |
| `tb/` | the self-checking top-level testbench and the glyph cache's unit testbench |
| `tests/cases/` | generated bench inputs and expected outputs, and planted faults for the checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout stages in OpenROAD commands, the post-route, library and functional ECO stages with the patch and unchanged-netlist scripts, the Liberty comparison, the path group report and the hand-off views |
| `tools/` | the tool include, the synthesis script and tool notes |
| `signoff/` | the sign-off configuration, the locked limits, the pending list and the own scripts |
| `runs/` | the table of runs and a record of each run that decided something |
