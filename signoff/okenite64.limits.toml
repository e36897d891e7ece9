# okenite-cg, 64-tile derivative: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 68000                    # ceiling: twice the derivative's 34,000-cell estimate (31,000 and about 3,000 for the cache's second eight sets)

[limits]
ir_drop_pct = 1.6                # 2% at 1.25 times the peak workload's power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.405]

[[timing.clock]]
name = "vid_clk_out"
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.405]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# host port
[[timing.port]]
name = ["host_data*", "host_valid"]
modes = ["func"]
input_ns = [2.0, 12.0]
against = "pin"

[[timing.port]]
name = ["host_ready", "irq"]
modes = ["func"]
output_ns = [0.0, 11.0]
against = "pin"

# video port
[[timing.port]]
name = ["vid_de", "vid_fld"]
modes = ["func"]
input_ns = [0.0, 8.75]
against = "pin"

[[timing.port]]
name = ["vid_key*", "vid_fill*"]
modes = ["func"]
output_ns = [0.0, 8.75]
against = "pin"

# scan shift, every pad
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# board load, every output pad
[[timing.port]]
name = "*"
load_ff = 5000

[[goal]]
figure = "bench_blit_cycles"
max = 2016

# outline, set at the derivative's RTL freeze by the 52% utilization rule: a die of 3,232 um square
[[goal]]
figure = "die_area_um2"
max = 10445824
