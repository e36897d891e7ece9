# okenite-cg

okenite-cg is a broadcast character generator that keys anti-aliased outline-font text over 1080i video. A host loads glyph outlines, strings and settings as packets over a 16-bit port. The chip renders glyph tiles into a coverage cache, composites up to four text layers one line ahead of the video, and drives 10-bit key and 20-bit 4:2:2 fill with a forwarded pixel clock at a fixed latency from the keyer's reference. It is one flat IHP SG13G2 chip, with no partition, so flat timing across a hierarchy does not apply: a 120 MHz core (slow corner), 11 SRAMs of 512x64, 84 pads and 52,749 synthesized cells.

![Routed chip](doc/routed.png)

Release 1.1 is commit 059e218, a timing ECO on release 1.0's layout that signs the chip off against the kit's current cell Liberty as well as the platform's. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit rebuilt release 1.0's layout exactly, ran the ECO and ended SIGNOFF PASS under both cell revisions (run 15, `runs/015-release-1.1.rst`), with the project's own scripts 8 of 8 under each. Later commits change records and documents, and move the frozen table into a file of the ECO layout's own, so that release 1.0's layout, which stays buildable from the same tree with `make signoff RELEASE=1.0`, is signed off without it. What stays open stands under Release 1.1 below.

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

Figures are from run 15, the release 1.1 run on commit 059e218, at the slow corner unless stated, under the kit's cell Liberty (revision 0.1.4) with the platform's (0.1.3) after it where they differ. Figures named as own come from the project's scripts in `signoff/checks/` on the same layout. Release 1.0's figures are in the record of run 13, and `runs/` holds each run.

| target | limit | measured, 0.1.4; 0.1.3 | run |
|---|---|---|---|
| core clock at the slow corner | 120 MHz, setup slack ≥ 0 | setup +0.679; +1.076 ns (func); shift +3.389; +3.420 ns, the reset pads' 20 ns bound with the recovery time (sign-off's shift figure; setup checks alone +4.232; +4.304 ns); hold +0.020; +0.078 ns (fast, both modes); recovery +1.609; +1.739 ns, removal +0.059; +0.107 ns (fast) | run 15 |
| clocks | built trees, clock-pin slew ≤ 150 ps at typical | skew 0.424; 0.423 ns, latency 2.83 ns, slew 59; 57 ps | run 15 |
| clock-path slew | 0.232 ns at every tree pin, each corner and mode (derived in the specification) | 0.2156 ns at worst (host clock pad's core-side pin); 0.2116 ns (pixel clock pad's), the forwarded clock's pad input 0.123 ns; every pin of every tree read at each corner and mode (own) | run 15 |
| video outputs against `vid_clk_out` | 8.75 ns before the edge, no change before it | output setup +1.339; +1.383 ns (slow), output hold +0.350; +0.364 ns (fast) | run 15 |
| pixel clock insertion | at most 3.5 ns | 2.382 / 1.487 / 0.991; 2.331 / 1.443 / 0.953 ns at slow / typical / fast (own) | run 15 |
| die area | at most 9,000,000 um2 (3,000 um square, fixed at RTL freeze) | 9,000,000 um2 | run 15 |
| core utilization | 52% of the core left by SRAMs, halos and pads | 51.2% (own), on a 2,240 um core and 3,000 um die | run 15 |
| power | the higher of the workload's two marked lines | 52.9; 52.5 mW on the busy line (sign-off window); 46.7; 46.3 mW on the cold-cache line | run 15 |
| static IR drop at 1.25 × peak | 2% per rail (1.6% at sign-off power) | 0.214%; 0.212% busy, 0.222%; 0.219% cold-cache line at sign-off; at 1.25 × at most 0.28%; 0.27% (own) | run 15 |
| electromigration at 1.25 × peak | 70% of the limit at 125 C | 57.9%; 57.2% worst segment (VDD, Metal1, cold-cache line), 55.9%; 55.5% on the busy line, no segment over (own) | run 15 |
| TopMetal2 wide-line spacing | 5 um | no place closer (own) | run 15 |
| DRC, LVS, antenna, routing | clean | clean (0 router violations, 0 DRC markers, LVS clean, 0 antenna violations) | run 15 |
| scan | every chain shifts on the final netlist | 16 chains of 171 to 1,135 registers (own) | run 15 |
| control outputs after reset | none unknown | none in 21,935 samples, RTL and final netlist (own) | run 15 |
| blit rate, four full-width layers at odd x | at most 2,016 cycles | 1,946 cycles (FIGURE blit_cycles) | run 15 |
| keyer latency | at most 6 pixel clocks, fixed | 4 on every line (bench assertion) | run 15 |
| testbench, coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | 99.7% and 99.5%; 30/30 and 19/20 | run 15 |
| testbench time | all runs under 40 s together | 26.9 s of simulation for the eight runs | run 13 |
| cells | about 31,000 | 52,749 synthesized, 73,897 placed | run 15 |

Every exception, the worst path of each path group and the library ECO's figures before and after are in the records of runs 14 and 15.

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform files under `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, Rumur for the protocol models, and the sign-off command `signoff`, which judges the design. The synthesis, layout, simulation and equivalence tools, with their versions and which step each runs, are named in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/okenite.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the glyph cache's unit testbench (`make unit`), the flow through placement with the floorplan and scan check, the equivalence proof of the placed netlist against the RTL, and `signoff run --early` on the placed design.

`make signoff` rebuilds every stage from a clean build folder to GDS: release 1.0's stages with the post-route ECO stage (`make eco`; `make eco-fault` plants a setup and a hold miss on the routed design and requires the stage to repair both), and then the library ECO of release 1.1 (`make eco-library`, with its figures before and after in `build/flow/eco_library/figures.rst`). For each cell revision in turn it runs the whole sign-off (`SIGNOFF_FLAGS=--release` for the release bars, `--record` to write the figures to `runs/signoff.csv`), measures power and drop on the cold-cache line as well (`make power-cold`), runs the project's own scripts in `signoff/checks/` (`make own-checks`; `make checks-faults` shows each failing on its planted fault) and writes the worst path of each path group and the endpoints of each exception to `build/reports/CELLS/path_groups.rst` (`make path-groups`; `make path-groups-fault` shows it failing on a bad group). Last it writes the hand-off views to `build/views/` (`make views`: GDS, abstract LEF, netlist, Liberty and sign-off's SPEF at the slow, typical and fast corners, both modes' SDC, the pad order table, and the drop and electromigration reports of both marked lines). `make views` reads each view back with sta, OpenROAD and KLayout (`make views-readback`, report in `build/views/readback.txt`) and lists every file with its size, checksum and commit in `build/views/MANIFEST.csv`. `make pad-table` writes `doc/pad_order.rst` from the final layout, and `make views` fails while that file differs from the layout. After `make signoff`, `make eco-correlation` sets the library ECO's figures against both sign-off runs in `build/flow/eco_library/correlation.rst` and fails beyond 5 ps of hold or 20 ps of setup (`make eco-library-fault` shows both of the stage's tables failing on the released layout's figures). The targets that run for one revision take `CELLS=kit` (the default) or `CELLS=platform`, and `RELEASE=1.0` stops every target at release 1.0's final stage. Other targets: `make place` (the flow through detailed placement), `make picture`, `make routed-picture` and `make model` (the protocol models, outside CI).

`build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the integration notes, the glyph cache protocol, the design review table and the pad order table |
| `rtl/` | SystemVerilog, one module per file; the top is `okenite_chip` |
| `model/` | the bit-exact reference model and the generator of the bench's cases |
| `models/` | Murphi models of the glyph cache protocol and lookup pipeline |
| `tb/` | the self-checking top-level testbench and the glyph cache's unit testbench |
| `tests/cases/` | generated bench inputs and expected outputs, and planted faults for the checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout stages in OpenROAD commands, both ECO stages, the Liberty comparison, the path group report and the hand-off views |
| `tools/` | the tool include, the synthesis script and tool notes |
| `signoff/` | the sign-off configuration, the locked limits, the pending list and the own scripts |
| `runs/` | the table of runs and a record of each run that decided something |
