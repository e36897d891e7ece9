include = ["signoff/okenite64.limits.toml", "signoff/cells_$cells.toml"]
name = "okenite64-$cells"
# The derivative's own design file: the 64-tile configuration of the RTL, at 8.333 ns.
design = "design64.json"

[vars]
window = "busy_line"
cells = "kit"

# Release 3.4's layout: a full rebuild from synthesis, in build/flow64.
[files]
def = "build/flow64/final.def"
gds = "build/flow64/final.gds"
synth = "build/flow64/synth/okenite.v"

# The same die, 84 pads and pins as release 3.0, which kept release 2.0's sides and pad
# order and spaced the pads anew along each side of the larger die. The pins stand in
# flow/frozen/, taken from release 3.0's final layout.
[frozen]
start = "flow/frozen/okenite64_pins.def"
keep = ["pins", "pin_order"]
reason = "release 3.4 is a full rebuild of the derivative's core inside release 3.0's die and pad ring; only the pins and their order are kept"

# The SRAM cells simulate with the bench's own models, which check that a selected SRAM
# reads or writes and never reads a word that the run has not written.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped and stitched in the layout"

[power]
workload = "test=workload64"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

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

# The clock input pads' outer pins carry the board's 0.5 ns edge, which reads about 0.67 ns
# in the pads' measure, above the clock-path limit that the constraints set on each clock.
# No cell on the chip sets that edge, so they are held to the pads' own Liberty limits.
[[timing.macro_pin]]
name = ["u_pad_core_clk/pad", "u_pad_pix_clk/pad", "u_pad_host_clk/pad"]
reason = "the board drives each clock input with the same 0.5 ns edge as the data inputs, which lies beyond the clock-path slew limit but inside the input pads' own limits"
