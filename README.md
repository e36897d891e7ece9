# okenite-cg

okenite-cg is a broadcast character generator that keys anti-aliased outline-font text over 1080i video. A host loads glyph outlines, strings and settings as packets over a 16-bit port. The chip renders glyph tiles into a coverage cache, composites up to four text layers one line ahead of the video, and drives 10-bit key and 20-bit 4:2:2 fill with a forwarded pixel clock at a fixed latency from the keyer's reference. It is one flat IHP SG13G2 chip, with no partition, so flat timing across a hierarchy does not apply: a 120 MHz core (slow corner), 11 SRAMs of 512x64, 84 pads and about 52,800 cells.

![Routed chip](doc/routed.png)

The chip is **signed off** at commit 3627ed4: `make signoff` on a clean checkout of that commit rebuilt every result to GDS and ended `SIGNOFF PASS okenite: 28 passed` (run 9, `runs/009-signoff-pass.rst`), and the project's own scripts passed, 8 of 8. Later commits change records and documents, and add the outline to the sign-off configuration as goals, which pass on run 9's layout (`--only placement,goals`). What is still open stands in `signoff/pending` and under Known weaknesses below.

## RTL freeze

The RTL is frozen at commit 4dab5e9, the last change to `rtl/`. The layout is built on the outline that the utilization rule gives from then on (the specification, section Floorplan and clocking): a core of 2,240 um and a die of 3,000 um, held by goals in `signoff/okenite.toml`. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, and is listed here with it. None has been made.

## Targets

Figures are from sign-off run 9 (commit 3627ed4) at the slow corner unless stated. Figures named as own come from the project's scripts in `signoff/checks/` on the same layout. See `runs/` for each run.

| target | limit | measured | run |
|---|---|---|---|
| core clock at the slow corner | 120 MHz, setup slack ≥ 0 | +1.088 ns setup (func), +3.876 ns (shift); hold +0.055 ns (fast, both modes) | run 9 |
| clocks | built trees, clock-pin slew ≤ 150 ps at typical | skew 0.309 ns, latency 2.18 ns, slew 67 ps | run 9 |
| video outputs against `vid_clk_out` | 8.75 ns before the edge, no change before it | tap 2.07 ns ahead (slow); output setup +1.354 ns (slow), output hold +0.453 ns (fast) | run 9 |
| pixel clock insertion | at most 3.5 ns | 2.339 / 1.501 / 1.038 ns at slow / typical / fast (own) | run 9 |
| die area | at most 9,000,000 um2 (3,000 um square, fixed at RTL freeze) | 9,000,000 um2 | run 9 |
| core utilization | 52% of the core left by SRAMs, halos and pads | 50.7% (own), on a 2,240 um core and 3,000 um die | run 9 |
| power | the higher of the workload's two marked lines | 52.5 mW on the busy line (sign-off window); 46.1 mW on the cold-cache line | run 9 |
| static IR drop at 1.25 × peak | 2% per rail (1.6% at sign-off power) | 0.211% busy, 0.223% cold-cache line at sign-off; at 1.25 × at most 0.28% (VSS, cold-cache line, own) | run 9 |
| electromigration at 1.25 × peak | 70% of the limit at 125 C | 64.0% worst segment (VDD, Metal1, cold-cache line), 60.2% on the busy line, no segment over (own) | run 9 |
| TopMetal2 wide-line spacing | 5 um | no place closer (own) | run 9 |
| DRC, LVS, antenna, routing | clean | clean (0 router violations, 0 DRC markers) | run 9 |
| scan | every chain shifts on the final netlist | 16 chains of 171 to 1,135 registers (own) | run 9 |
| control outputs after reset | none unknown | none in 21,935 samples, RTL and final netlist (own) | run 9 |
| blit rate, four full-width layers at odd x | at most 2,016 cycles | 1,946 cycles (FIGURE blit_cycles) | run 9 |
| keyer latency | at most 6 pixel clocks, fixed | 4 on every line (bench assertion) | run 9 |
| testbench, coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | 99.7% and 99.5%; 30/30 and 19/20 | run 9 |
| cells | about 31,000 | 52,749 synthesized (ACC_COLUMNS 16), 72,524 placed | run 9 |

The own clock-slew script found no `set_max_transition -clock_path` in the constraints, so it measured nothing. The clock-pin slew target is judged by sign-off's clocks check.

## Known weaknesses

- The chip has 52,749 cells against the plan's 31,000, mostly the flip-flops of the shadow string tables, the palette and the FIFOs.
- One control mutant survives: the outline store's SRAM selected while idle. No pin shows it, and sign-off keeps the bench out of the design (testbench README).
- After a line starved of pixel groups, which only blanking shorter than the interface allows was seen to cause, the next lines are misaligned until the next field start (`signoff/pending`, row bench_underrun).
- The bench's eight runs took 44 s together in run 9 on a loaded machine, over the 40 s that keep gatesim and mutants quick.
- Global routing leaves 3 tracks over the adjusted capacity near the SRAM pin edges, all with free tracks; detailed routing is clean.
- The Liberty views leave out path exceptions with `-through` or `-to` (tools/README.rst). The scan chain heads `host_data[1]` to `host_data[15]` then keep arcs to `pix_clk` and `core_clk` that only the chip's own SDC bounds, so a top that does not read it must bound them itself.

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform files under `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with NumPy and pytest, Rumur for the protocol models, and the sign-off command `signoff`, which judges the design. The synthesis, layout, simulation and equivalence tools, with their versions and which step each runs, are named in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/okenite.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the glyph cache's unit testbench (`make unit`), the flow through placement with the floorplan and scan check, the equivalence proof of the placed netlist against the RTL, and `signoff run --early` on the placed design. Other targets: `make place` (the flow through detailed placement), `make picture`, `make model` (the protocol models, outside CI) and `make signoff`. That last one rebuilds every stage from a clean build folder to GDS, runs the whole sign-off, measures power and drop on the cold-cache line as well (`make power-cold`), runs the project's own scripts in `signoff/checks/` (`make own-checks`; `make checks-faults` shows each failing on its planted fault) and writes the hand-off views to `build/views/` (`make views`: GDS, abstract LEF, netlist, Liberty and sign-off's SPEF at the slow, typical and fast corners, both modes' SDC, the pad order table, and the drop and electromigration reports of both marked lines). `make views` reads each view back with sta, OpenROAD and KLayout (`make views-readback`, report in `build/views/readback.txt`) and lists every file with its size, checksum and commit in `build/views/MANIFEST.csv`. `make pad-table` writes `doc/pad_order.rst` from the final layout, and `make views` fails while that file differs from the layout. `make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to `runs/signoff.csv`.

`build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the glyph cache protocol, the design review table and the pad order table |
| `rtl/` | SystemVerilog, one module per file; the top is `okenite_chip` |
| `model/` | the bit-exact reference model and the generator of the bench's cases |
| `models/` | Murphi models of the glyph cache protocol and lookup pipeline |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | generated bench inputs and expected outputs, and planted faults for the checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout stages in OpenROAD commands |
| `tools/` | the tool include, the synthesis script and tool notes |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
