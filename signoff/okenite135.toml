include = ["signoff/okenite135.limits.toml", "signoff/cells_$cells.toml"]
name = "okenite135-$cells"
# The grade's own design file: core_clk at 7.407 ns, so that the bench, the netlist
# simulations, coverage, mutants and the power workload run at the grade's clock.
design = "design135.json"

# The power window and the core cells' Liberty, as for the 120 MHz grade (signoff/okenite.toml).
# The grade is built with the kit's revision 0.1.4 from synthesis on and signed off
# under both.
[vars]
window = "busy_line"
cells = "kit"

# Release 2.5's layout: a full rebuild of rtl/ from synthesis at 7.407 ns, in build/flow135.
[files]
def = "build/flow135/final.def"
gds = "build/flow135/final.gds"
synth = "build/flow135/synth/okenite.v"

# The same die, pad ring and pad order as releases 1.3 and 2.0, so that the grade drops
# into the same package and board. The core inside is built anew. The pins stand in
# flow/frozen/, taken from release 2.0's final layout.
[frozen]
start = "flow/frozen/okenite135_pins.def"
keep = ["pins", "pin_order"]
reason = "release 2.5 is a full rebuild of the core at 7.407 ns inside release 2.0's die and pad ring; only the pins and their order are kept"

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
sdc = ["constraints/func135.sdc"]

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

# The clock input pads' outer pins carry the board's 0.5 ns edge, which reads about 0.67 ns
# in the pads' measure, above the clock-path limit that the constraints set on each clock.
# No cell on the chip sets that edge, so they are held to the pads' own Liberty limits.
[[timing.macro_pin]]
name = ["u_pad_core_clk/pad", "u_pad_pix_clk/pad", "u_pad_host_clk/pad"]
reason = "the board drives each clock input with the same 0.5 ns edge as the data inputs, which lies beyond the clock-path slew limit but inside the input pads' own limits"

# Release 1.3's die. The core is 2,260 um, from the utilization rule at the grade's RTL
# freeze (the specification, section Speed grade 135 MHz), on the site and row grid: 597
# rows of 3.78 um are 2,256.66 um high.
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
min = 2259
max = 2260
[[goal]]
figure = "core_height_um"
min = 2256
max = 2260

# The locked dr12 case is timed for core_clk at 8.333 ns, where line 0 ends 4 core cycles
# after its handover, so it runs at that period. Its place among the bench runs is taken
# by dr12_135, which reaches the same corners at 7.407 ns.
[[extra_bench]]
top = "okenite_tb"
files = ["tb/okenite_tb.sv"]
plusargs = ["+test=dr12 +period_ns=8.333"]

# The SRAM select check must fail on a line buffer selected in idle cycles, on an SRAM
# selected with neither read nor write, and on models that do not count themselves.
[[fault]]
name = "sram_select_idle"
patch = "tests/cases/sram_select_idle.patch"
fails = "bench"

[[fault]]
name = "sram_select_bare"
patch = "tests/cases/sram_select_bare.patch"
fails = "bench"

[[fault]]
name = "sram_select_uncounted"
patch = "tests/cases/sram_select_uncounted.patch"
fails = "bench"

# The 64-tile derivative's caption of 64 keys within its bound (four in every set at 16
# sets), judged at 8 sets: here every set takes eight of its keys, so glyphs stay missing
# and status bit 1 and the failed-allocation counter (at 255) are expected.
[[extra_bench]]
top = "okenite_tb"
files = ["tb/okenite_tb.sv"]
plusargs = ["+test=caption64_on32"]
