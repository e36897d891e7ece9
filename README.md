# okenite-cg

okenite-cg is a broadcast character generator that keys anti-aliased outline-font text over 1080i video. A host loads glyph outlines, strings and settings as packets over a 16-bit port. The chip renders glyph tiles into a coverage cache, composites up to four text layers one line ahead of the video, and drives 10-bit key and 20-bit 4:2:2 fill with a forwarded pixel clock at a fixed latency from the keyer's reference. It is one flat IHP SG13G2 chip, with no partition, so flat timing across a hierarchy does not apply: a 120 MHz core (slow corner), 11 SRAMs of 512x64, 84 pads and 52,749 synthesized cells.

![Routed chip](doc/routed.png)

Release 1.0 is commit 4f2139b. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit rebuilt every result to GDS and ended `SIGNOFF PASS okenite: 29 passed` (run 13, `runs/013-release-1.0.rst`), and the project's own scripts passed, 8 of 8. Later commits change records and documents only. What stays open stands under Release 1.0 below.

## Release 1.0

| | |
|---|---|
| commit | 4f2139b |
| run | 13: `make signoff SIGNOFF_FLAGS=--release` on a clean checkout, 66 minutes |
| verdict | `SIGNOFF PASS okenite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` (lock compares nothing in a clone; it passes in CI) |
| own scripts | 8 of 8 pass: scan shift, reset X-propagation, pixel insertion, utilization, drop and electromigration on both marked lines, TopMetal2 spacing, clock slew |
| hand-off | `build/views/`: GDS, LEF, Liberty and SPEF at three corners, netlist, both modes' SDC, pad order, drop and electromigration reports, manifest; each view read back (`build/views/readback.txt`) |

What is signed off is the whole chip at the release bars: the testbench on the RTL and both netlists, coverage and mutants counted by the chip's own bench, equivalence, crossings, setup, hold, recovery and removal in both modes at three corners on extracted wires, slew, capacitance and fanout, placement, routing, antennas, the grid and its static drop, DRC and LVS. The integration notes (`doc/integration.rst`) give the board and bring-up view of the same figures.

Open at the release, each with its figure:

- After a line starved of pixel groups, the next lines are misaligned until the next field start: 6 lit pixels against the model's 227 on the line after. Only blanking of 6 pixel clocks, under the interface's 64, was seen to cause it (`signoff/pending`, row bench_underrun).
- One control mutant survives, 19 of 20 caught: the outline store's SRAM selected while idle (`rtl/outline_store.sv`, line 42). No pin shows it, and sign-off keeps the bench out of the design (testbench README).
- With the kit's newer cell Liberty (`libs.ref`, dated 4 November 2025) in place of the platform's (13 June 2025), which sign-off reads, hold at the fast corner reads −0.0095 ns on the scan inputs of 10 registers, in both modes (sta on run 13's layout and sign-off parasitics, where the platform's gives +0.055 ns). It was not repaired.
- The forwarded clock's mux drives the core-side pin of its output pad at 0.2308 ns against the clock-path limit of 0.232 ns (slow corner). The edge is set by the mux cell and its short wire, so it does not move with the tree.
- Global routing leaves 8 tracks over the adjusted capacity on 8 gcell edges beside the SRAMs (run 13). Detailed routing is clean.
- The chip has 52,749 cells against the plan's 31,000, mostly the flip-flops of the shadow string tables, the palette and the FIFOs.
- The Liberty views leave out path exceptions with `-through` or `-to` (tools/README.rst). The scan chain heads `host_data[1]` to `host_data[15]` then keep arcs to `pix_clk` and `core_clk` that only the chip's own SDC bounds, so a top that does not read it must bound them itself.

## RTL freeze

The RTL is frozen at commit 4dab5e9, the last change to `rtl/`. The layout is built on the outline that the utilization rule gives from then on (the specification, section Floorplan and clocking): a core of 2,240 um and a die of 3,000 um, held by the locked die area goal and by goals in `signoff/okenite.toml`. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, and is listed here with it. None has been made.

## Targets

Figures are from run 13, the release run on commit 4f2139b, at the slow corner unless stated. Figures named as own come from the project's scripts in `signoff/checks/` on the same layout. See `runs/` for each run.

| target | limit | measured | run |
|---|---|---|---|
| core clock at the slow corner | 120 MHz, setup slack ≥ 0 | +1.076 ns setup (func), +4.304 ns (shift); hold +0.055 ns (fast, both modes); recovery +1.739 ns, removal +0.107 ns (fast) | run 13 |
| clocks | built trees, clock-pin slew ≤ 150 ps at typical | skew 0.423 ns, latency 2.83 ns, slew 57 ps | run 13 |
| clock-path slew | 0.232 ns at every tree pin, each corner and mode (derived in the specification) | 0.2308 ns at worst, at the forwarded clock's pad input, and 0.212 ns or less at every other pin; every pin of every tree read at each corner and mode (own) | run 13 |
| video outputs against `vid_clk_out` | 8.75 ns before the edge, no change before it | output setup +1.340 ns (slow), output hold +0.375 ns (fast) | run 13 |
| pixel clock insertion | at most 3.5 ns | 2.331 / 1.443 / 0.953 ns at slow / typical / fast (own) | run 13 |
| die area | at most 9,000,000 um2 (3,000 um square, fixed at RTL freeze) | 9,000,000 um2 | run 13 |
| core utilization | 52% of the core left by SRAMs, halos and pads | 51.2% (own), on a 2,240 um core and 3,000 um die | run 13 |
| power | the higher of the workload's two marked lines | 52.5 mW on the busy line (sign-off window); 46.3 mW on the cold-cache line | run 13 |
| static IR drop at 1.25 × peak | 2% per rail (1.6% at sign-off power) | 0.212% busy, 0.219% cold-cache line at sign-off; at 1.25 × at most 0.27% (own) | run 13 |
| electromigration at 1.25 × peak | 70% of the limit at 125 C | 57.1% worst segment (VDD, Metal1, cold-cache line), 55.5% on the busy line, no segment over (own) | run 13 |
| TopMetal2 wide-line spacing | 5 um | no place closer (own) | run 13 |
| DRC, LVS, antenna, routing | clean | clean (0 router violations, 0 DRC markers, LVS clean, 0 antenna violations) | run 13 |
| scan | every chain shifts on the final netlist | 16 chains of 171 to 1,135 registers (own) | run 13 |
| control outputs after reset | none unknown | none in 21,935 samples, RTL and final netlist (own) | run 13 |
| blit rate, four full-width layers at odd x | at most 2,016 cycles | 1,946 cycles (FIGURE blit_cycles) | run 13 |
| keyer latency | at most 6 pixel clocks, fixed | 4 on every line (bench assertion) | run 13 |
| testbench, coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | 99.7% and 99.5%; 30/30 and 19/20 | run 13 |
| testbench time | all runs under 40 s together | 26.9 s of simulation for the eight runs | run 13 |
| cells | about 31,000 | 52,749 synthesized, 73,864 placed | run 13 |

Every exception, the worst path of each path group and the ECO stage's figures before and after are in the record of run 13.

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform files under `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Python 3 with NumPy and pytest, Rumur for the protocol models, and the sign-off command `signoff`, which judges the design. The synthesis, layout, simulation and equivalence tools, with their versions and which step each runs, are named in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/okenite.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the glyph cache's unit testbench (`make unit`), the flow through placement with the floorplan and scan check, the equivalence proof of the placed netlist against the RTL, and `signoff run --early` on the placed design.

`make signoff` rebuilds every stage from a clean build folder to GDS, the post-route ECO stage included (`make eco`; `make eco-fault` plants a setup and a hold miss on the routed design and requires the stage to repair both). It then runs the whole sign-off (`SIGNOFF_FLAGS=--release` for the release bars, `--record` to write the figures to `runs/signoff.csv`), measures power and drop on the cold-cache line as well (`make power-cold`), runs the project's own scripts in `signoff/checks/` (`make own-checks`; `make checks-faults` shows each failing on its planted fault), writes the worst path of each path group and the endpoints of each exception to `build/reports/path_groups.rst` (`make path-groups`; `make path-groups-fault` shows it failing on a bad group), and writes the hand-off views to `build/views/` (`make views`: GDS, abstract LEF, netlist, Liberty and sign-off's SPEF at the slow, typical and fast corners, both modes' SDC, the pad order table, and the drop and electromigration reports of both marked lines). `make views` reads each view back with sta, OpenROAD and KLayout (`make views-readback`, report in `build/views/readback.txt`) and lists every file with its size, checksum and commit in `build/views/MANIFEST.csv`. `make pad-table` writes `doc/pad_order.rst` from the final layout, and `make views` fails while that file differs from the layout. Other targets: `make place` (the flow through detailed placement), `make picture`, `make routed-picture` and `make model` (the protocol models, outside CI).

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
| `flow/` | the layout stages in OpenROAD commands, the ECO stage, the path group report and the hand-off views |
| `tools/` | the tool include, the synthesis script and tool notes |
| `signoff/` | the sign-off configuration, the locked limits, the pending list and the own scripts |
| `runs/` | the table of runs and a record of each run that decided something |
