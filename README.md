# okenite-cg

okenite-cg is a broadcast character generator that keys anti-aliased outline-font text over 1080i video. A host loads glyph outlines, strings and settings as packets over a 16-bit port. The chip renders glyph tiles into a coverage cache, composites up to four text layers one line ahead of the video, and drives 10-bit key and 20-bit 4:2:2 fill with a forwarded pixel clock at a fixed latency from the keyer's reference. It is one flat IHP SG13G2 chip, with no partition, so flat timing across a hierarchy does not apply: a 120 MHz core (slow corner), 11 SRAMs of 512x64, 84 pads and about 52,800 cells.

![Routed chip](doc/routed.png)

The chip is **not signed off**. It has been placed, clock-tree built and routed on the designed floorplan (0 router violations), and a GDS with seal ring exists, but the first whole sign-off run (run 6) gave SIGNOFF FAIL on crossings, fill DRC, pad electrical limits and the port-budget form. Timing, LVS, routing, antenna, grid, power and IR passed there. Open items stand in `signoff/pending`.

## Targets

Layout figures are from run 5 (the routed chip, flow at commit 96e0c34 on the RTL of c7f5867), at the slow corner unless stated, from the router's own extraction. See `runs/` for each run.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at the slow corner | 120 MHz, setup slack ≥ 0 | sign-off: +1.037 ns setup (slow), +0.050 ns hold (fast), both modes; the router's own figures +1.202 and +0.038 ns | runs 5 and 6 |
| pixel and host clocks | 74.25 MHz, 40 MHz | pix_clk +1.273 ns, host_clk +7.642 ns setup; hold +0.104 and +0.158 ns fast; scan shift positive throughout | run 5 |
| video outputs against `vid_clk_out` | 8.75 ns before the edge, no change before it | tap 2.04 ns ahead; setup +1.473 ns slow, hold +0.370 ns fast | run 5 |
| pixel clock insertion | at most 3.5 ns | 2.35 ns (tree report), 2.24 ns (own script, own extraction) | run 3 |
| core utilization | 52% of the core left by SRAMs, halos and pads | 48.8% placed, 52.4% with clock tree and repair buffers | runs 2 and 5 |
| static IR drop at 1.25 × peak | 2% per rail (1.6% at sign-off power) | 0.21% (2.5 mV) at the cold-cache line's 46.0 mW; the busy line is not yet measured | run 6 (sign-off) |
| electromigration at 1.25 × peak | 70% of the limit at 125 C | 56% at 0.15 W of default activity, not the workload's power | own script, estimate |
| blit rate, four full-width layers at odd x | at most 2,016 cycles | 1,946 cycles (FIGURE blit_cycles, top-level bench) | d6acbf2 |
| keyer latency | at most 6 pixel clocks, fixed | 4 on every line (bench assertion) | d6acbf2 |
| testbench, coverage, mutants | 90% lines and branches; 26/30 and 14/20 mutants | 99.7% and 99.5%; 30/30 and 19/20 | d6acbf2 |
| cells | about 31,000 | 52,769 in synthesis (ACC_COLUMNS 16) | run 2, 3a45318 |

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
