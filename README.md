# okenite-cg

okenite-cg is a broadcast character generator that keys anti-aliased outline-font text over 1080i video. A host loads glyph outlines, strings and settings as packets over a 16-bit port. The chip renders glyph tiles into a coverage cache, composites up to four text layers one line ahead of the video, and drives 10-bit key and 20-bit 4:2:2 fill with a forwarded pixel clock at a fixed latency from the keyer's reference. It is one flat IHP SG13G2 chip, with no partition, so flat timing across a hierarchy does not apply: a 120 MHz core (slow corner), 11 SRAMs of 512x64, 84 pads and about 52,800 cells.

![Routed chip](doc/routed.png)

The chip is **not signed off**. The second whole sign-off run (run 7, a clean rebuild at 5393d2f) passed every check that judges the design, and failed only on pending rows under which nothing failed any more. Those rows are now removed, but no run on the present tree has given SIGNOFF PASS yet. Of the project's own scripts, utilization misses (52.2% against 52%), and the busy-line power window has not been measured. Open items stand in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 4dab5e9, the last change to `rtl/`. The layout is built on the outline that the utilization rule gives from then on (doc/specification.rst, section Floorplan and clocking): a core of 2,240 um and a die of 3,000 um. A later change to `rtl/` needs a reason from a report, a review finding or a failing test, and is listed here with it. None has been made.

## Targets

Figures are from sign-off run 7 at the slow corner unless stated. Figures named as own come from the project's scripts in `signoff/checks/` on the same layout. See `runs/` for each run.

| target | limit | measured | run |
|---|---|---|---|
| core clock at the slow corner | 120 MHz, setup slack ≥ 0 | +0.686 ns setup (func), +3.53 ns (shift); hold +0.043 ns (fast, both modes) | run 7 |
| clocks | built trees, clock-pin slew ≤ 150 ps at typical | skew 0.332 ns, latency 2.22 ns, slew 66 ps | run 7 |
| video outputs against `vid_clk_out` | 8.75 ns before the edge, no change before it | tap 1.83 ns ahead (slow), hold at the pins +0.356 ns (fast); sign-off slack passes | run 7 |
| pixel clock insertion | at most 3.5 ns | 2.13 ns from the pad (tree report on extracted wires) | run 7 |
| core utilization | 52% of the core left by SRAMs, halos and pads | 52.2% (own) | run 7 |
| static IR drop at 1.25 × peak | 2% per rail (1.6% at sign-off power) | 0.22% at the cold-cache line's 45.7 mW; 0.26% VDD and 0.27% VSS at 1.25 × (own); busy line not measured | run 7 |
| electromigration at 1.25 × peak | 70% of the limit at 125 C | 69.1% worst segment (VDD, Metal1), no segment over (own) | run 7 |
| TopMetal2 wide-line spacing | 5 um | no place closer (own) | run 7 |
| DRC, LVS, antenna, routing | clean | clean (0 router violations) | run 7 |
| blit rate, four full-width layers at odd x | at most 2,016 cycles | 1,946 cycles (FIGURE blit_cycles) | run 7 |
| keyer latency | at most 6 pixel clocks, fixed | 4 on every line (bench assertion) | run 7 |
| testbench, coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | 99.7% and 99.5%; 30/30 and 19/20 | run 7 |
| cells | about 31,000 | 52,719 synthesized (ACC_COLUMNS 16) | run 7 |

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform files under `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with NumPy and pytest, Rumur for the protocol models, and the sign-off command `signoff`, which judges the design. The synthesis, layout, simulation and equivalence tools, with their versions and which step each runs, are named in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/okenite.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the flow through placement with the floorplan and scan check, the equivalence proof of the placed netlist against the RTL, and `signoff run --early` on the placed design. Other targets: `make place` (the flow through detailed placement), `make picture`, `make model` (the protocol models, outside CI) and `make signoff` (every stage from a clean checkout to GDS, then the sign-off command and the project's own scripts).

`build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the glyph cache protocol and the design review table |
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
