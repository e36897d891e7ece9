# Fault case: the grade's functional constraints with the host-to-core bound of the 120 MHz grade

source constraints/func135.sdc
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
