# okenite-cg: functional mode

# The core period and its setup uncertainty (3% of the period, rounded up): 120 MHz, unless
# a speed grade's file has set both before reading this one. Every bound that follows the
# core period is derived from core_period below.
if {![info exists core_period]} {
    set core_period 8.333
    set core_setup_uncertainty 0.250
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pix_clk -period 13.468 [get_ports pix_clk]
create_clock -name host_clk -period 25.0 [get_ports host_clk]

# The keyer samples key and fill on vid_clk_out, which is pix_clk forwarded through the same
# mux and pad type as the data. Its latency is traced through that path, so the video outputs
# are timed against the clock as it leaves the chip.
create_generated_clock -name vid_clk_out -source [get_ports pix_clk] -divide_by 1 [get_ports vid_clk_out]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 0.405 [get_clocks {pix_clk vid_clk_out}]
set_clock_uncertainty -setup 0.750 [get_clocks host_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# clock tree slew
# The slow-corner equivalent of 150 ps at the register clock pins at the typical corner
# (the specification, section Floorplan and clocking). vid_clk_out gets no limit. It is
# defined on the port, so its only pins are on the board side of the output pad, which
# drives the 5 pF board load and is held to the pad's own tables. The board side of the
# three clock input pads carries the board's 0.5 ns edge, which no tree on the chip sets,
# so those pads' outer pins are held to the pads' own Liberty limits instead. The timer
# still reports these pad pins and their bond pads over the clock-path limit.
set_max_transition -clock_path 0.232 [get_clocks {core_clk pix_clk host_clk}]

# mode
# Scan shift and the test bypasses are off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc

# Every port budget is the specification's at the pins, so it counts from its clock's
# edge at the clock pad, not from the registers behind the tree.
set host_edge {-clock host_clk}
set pix_edge {-clock pix_clk}
set core_edge {-clock core_clk}

# host port
set host_inputs [get_ports {host_data[*] host_valid}]
set host_outputs [get_ports {host_ready irq}]
set_input_delay {*}$host_edge -max 12.0 $host_inputs
set_input_delay {*}$host_edge -min 2.0 $host_inputs
set_output_delay {*}$host_edge -max 11.0 $host_outputs
set_output_delay {*}$host_edge -min 0.0 $host_outputs

# video references
set_input_delay {*}$pix_edge -max 8.75 [get_ports {vid_de vid_fld}]
set_input_delay {*}$pix_edge -min 0.0 [get_ports {vid_de vid_fld}]

# video outputs, at the pins against the forwarded clock
set video_outputs [get_ports {vid_key[*] vid_fill[*]}]
set_output_delay -clock vid_clk_out -max 8.75 $video_outputs
set_output_delay -clock vid_clk_out -min 0.0 $video_outputs

# scan chain heads
# host_data[1] to host_data[15] also enter the pixel and core scan chains, but only at the
# scan inputs of their first registers, which scan_en holds off in functional use. These
# paths keep a loose bound and no hold check.
set pix_scan_input [get_ports {host_data[1]}]
set core_scan_inputs [get_ports {host_data[2] host_data[3] host_data[4] host_data[5] host_data[6] host_data[7] host_data[8] host_data[9] host_data[10] host_data[11] host_data[12] host_data[13] host_data[14] host_data[15]}]
set_max_delay 20.0 -ignore_clock_latency -from $pix_scan_input -to [get_clocks pix_clk]
set_false_path -hold -from $pix_scan_input -to [get_clocks pix_clk]
set_max_delay 20.0 -ignore_clock_latency -from $core_scan_inputs -to [get_clocks core_clk]
set_false_path -hold -from $core_scan_inputs -to [get_clocks core_clk]

# reset pads
# The three reset pads are asynchronous. Each enters its reset synchronizers and, through
# their test bypass gates, the reset trees behind them. Release is synchronized, so the
# bound of 20 ns only keeps these paths finite. The input delays only tie each pad to the
# clock of its own domain.
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay {*}$host_edge 0.0 [get_ports host_rst_n]
set_input_delay {*}$pix_edge 0.0 [get_ports pix_rst_n]
set reset_pads [get_ports {rst_n host_rst_n pix_rst_n}]
set_max_delay 20.0 -ignore_clock_latency -from $reset_pads
set_false_path -hold -from $reset_pads

# forwarded clock
# vid_clk_out carries pix_clk, not data. Timing it as an output of pix_clk with no delay
# bounds its way through the tree, mux and pad to one pixel period.
set_output_delay -clock pix_clk -max 0.0 [get_ports vid_clk_out]
set_output_delay -clock pix_clk -min 0.0 [get_ports vid_clk_out]

# clock domain crossings
# Every path between two of the three clocks passes a Gray-coded FIFO pointer, a two-flop
# synchronizer, or data that is held until a synchronized toggle or pointer says it is stable.
# Each is bounded by one core period, the faster end's, so that no bit of a pointer or held
# word arrives a whole core cycle after the others, and has no hold check.
foreach {launch capture} {host_clk core_clk  core_clk host_clk  pix_clk core_clk  core_clk pix_clk} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
