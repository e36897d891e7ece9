include = ["signoff/okenite.limits.toml", "signoff/cells_$cells.toml", "signoff/layout_$layout.toml"]
name = "okenite-$cells"
design = "design.json"

# The power window: the workload's busy line (four layers of hits while prefetched misses
# render), whose power is the higher of its two marked lines; -D window=cold_line takes
# the cold-cache line, whose core supplies carry more current.
[vars]
window = "busy_line"
# The core cells' Liberty: "platform" reads the flow platform's, revision 0.1.3 of 13 June
# 2025, which every stage up to release 1.0 was built with; "kit" reads the kit's own,
# revision 0.1.4 of 4 November 2025. Each file cells_NAME.toml names them by corner.
cells = "platform"
# The layout: release 1.3's metal-only ECO, "eco_function" for release 1.2's functional
# ECO, "eco_library" for release 1.1's library ECO, or "final" for release 1.0's final stage. Each file layout_NAME.toml holds what belongs
# to that layout alone, the synthesized netlist that it is proved against among them.
layout = "eco_metal"

[files]
def = "build/flow/$layout.def"
gds = "build/flow/$layout.gds"

# The SRAM cells simulate with the bench's own models, which check that a selected SRAM
# reads or writes and never reads a word that the run has not written.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

# the pad ring's cells and bond pads beside the kit's core cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan flops and chain wiring come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped and stitched in the layout"

[power]
workload = "test=workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

# crossings between the three clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_fifo.rd_gray", "u_core.u_host_fifo.wr_gray", "u_core.u_output_stage.u_pixel_fifo.rd_gray", "u_core.u_output_stage.u_pixel_fifo.wr_gray", "u_core.u_output_stage.u_pixel.field_toggle", "u_core.u_output_stage.u_pixel.line_end_toggle", "u_core.u_output_stage.u_pixel.underrun_toggle", "u_core.u_output_stage.u_pixel.field_bit", "u_core.u_parser.irq_level"]
reason = "Gray-coded FIFO pointers; event toggles; the field bit, which changes one pixel clock before its toggle and holds until the next field start; the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_fifo.storage", "u_core.u_output_stage.u_pixel_fifo.storage"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n", "pix_rst_n"]
modes = ["func"]
reason = "reset pads, each into reset synchronizers only"

# The output pads' Liberty limits (2.1 pF and 1.2 ns at the slow corner) lie below the
# 5 pF board load of the specification, while their delay tables reach 15 pF.
[[timing.macro_pin]]
name = ["u_pad_host_ready/pad", "u_pad_irq/pad", "u_pad_vid_clk_out/pad", "u_pad_vid_key_*/pad", "u_pad_vid_fill_*/pad"]
reason = "the board load of 5 pF lies beyond the output pads' own limits but inside their tables"

# The outline from the utilization rule, fixed at RTL freeze (the specification, section
# Floorplan and clocking). The core is on the site and row grid inside 2,240 um.
[[goal]]
figure = "die_width_um"
min = 3000
max = 3000
[[goal]]
figure = "die_height_um"
min = 3000
max = 3000
[[goal]]
figure = "core_width_um"
min = 2239
max = 2240
[[goal]]
figure = "core_height_um"
min = 2237
max = 2240

# The 64-tile derivative's caption of 64 keys within its bound (four in every set at 16
# sets), judged at 8 sets: here every set takes eight of its keys, so glyphs stay missing
# and status bit 1 and the failed-allocation counter (at 255) are expected.
[[extra_bench]]
top = "okenite_tb"
files = ["tb/okenite_tb.sv"]
plusargs = ["+test=caption64_on32"]
