# okenite-cg: scan shift mode

# clocks
# The tester runs every clock pad at 25 MHz during shift.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# clock tree slew
# The same limit as in functional mode (the specification, section Floorplan and clocking),
# with the clock input pads' outer pins held to the pads' own limits as there.
set_max_transition -clock_path 0.232 [get_clocks {core_clk pix_clk host_clk}]

# mode
# Shift holds scan_en high. test_mode forces every clock gate open and hands each reset pad
# straight to its registers, past the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# Every port budget is the tester's at the pins, so it counts from its clock's edge at
# the clock pad, not from the registers behind the tree.
set host_edge {-clock host_clk}
set pix_edge {-clock pix_clk}
set core_edge {-clock core_clk}

# scan chains
# Chain k enters on host_data[k] and leaves on vid_fill[k]. Chain 0 holds the host domain,
# chain 1 the pixel domain and chains 2 to 15 the core domain, so each pair of pads is timed
# on the clock of its own chain.
set core_scan_inputs [get_ports {host_data[2] host_data[3] host_data[4] host_data[5] host_data[6] host_data[7] host_data[8] host_data[9] host_data[10] host_data[11] host_data[12] host_data[13] host_data[14] host_data[15]}]
set core_scan_outputs [get_ports {vid_fill[2] vid_fill[3] vid_fill[4] vid_fill[5] vid_fill[6] vid_fill[7] vid_fill[8] vid_fill[9] vid_fill[10] vid_fill[11] vid_fill[12] vid_fill[13] vid_fill[14] vid_fill[15]}]

set_input_delay {*}$host_edge -max 10.0 [get_ports {host_data[0]}]
set_input_delay {*}$host_edge -min 0.0 [get_ports {host_data[0]}]
set_output_delay {*}$host_edge -max 10.0 [get_ports {vid_fill[0]}]
set_output_delay {*}$host_edge -min 0.0 [get_ports {vid_fill[0]}]
set_input_delay {*}$pix_edge -max 10.0 [get_ports {host_data[1]}]
set_input_delay {*}$pix_edge -min 0.0 [get_ports {host_data[1]}]
set_output_delay {*}$pix_edge -max 10.0 [get_ports {vid_fill[1]}]
set_output_delay {*}$pix_edge -min 0.0 [get_ports {vid_fill[1]}]
set_input_delay {*}$core_edge -max 10.0 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 10.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

# other host pads
set_input_delay {*}$host_edge -max 10.0 [get_ports host_valid]
set_input_delay {*}$host_edge -min 0.0 [get_ports host_valid]
set_output_delay {*}$host_edge -max 10.0 [get_ports {host_ready irq}]
set_output_delay {*}$host_edge -min 0.0 [get_ports {host_ready irq}]

# other video pads
# The video pad muxes pass a constant during shift, so these outputs only keep the tester's budget.
set video_outputs [get_ports {vid_key[*] vid_fill[16] vid_fill[17] vid_fill[18] vid_fill[19] vid_clk_out}]
set_input_delay {*}$pix_edge -max 10.0 [get_ports {vid_de vid_fld}]
set_input_delay {*}$pix_edge -min 0.0 [get_ports {vid_de vid_fld}]
set_output_delay {*}$pix_edge -max 10.0 $video_outputs
set_output_delay {*}$pix_edge -min 0.0 $video_outputs

# reset pads
# With test_mode high the reset pads drive their registers directly. Each keeps the tester's
# budget on the clock of its own domain.
set_input_delay {*}$core_edge -max 10.0 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_n]
set_input_delay {*}$host_edge -max 10.0 [get_ports host_rst_n]
set_input_delay {*}$host_edge -min 0.0 [get_ports host_rst_n]
set_input_delay {*}$pix_edge -max 10.0 [get_ports pix_rst_n]
set_input_delay {*}$pix_edge -min 0.0 [get_ports pix_rst_n]
set reset_pads [get_ports {rst_n host_rst_n pix_rst_n}]
# The paths into the reset pins of the registers and into the first stage of each link reset
# synchronizer stay asynchronous, with a bound and no hold check. The bound names those pins
# with -through, because -to would also bound the assertion edge, which no check times. The
# clock gate enables and data inputs that the link resets reach through the commit logic keep
# the port budget, or the crossing bound below where the pad belongs to another domain.
set reset_pins [concat [all_registers -async_pins] [get_pins {u_core.u_host_link_reset.stage_1*/D u_core.u_pix_link_reset.stage_1*/D}]]
set_max_delay 20.0 -ignore_clock_latency -from $reset_pads -through $reset_pins
set_false_path -hold -from $reset_pads -through $reset_pins

# clock domain crossings
# The functional crossings carry nothing during shift, because every register takes its scan
# input and test_mode holds every clock gate open. The same goes for the pixel reset pad,
# whose link reset reaches core clock gates and registers through the commit logic. The
# crossings keep a bound of half the shift period, which leaves room for the 10 ns port
# budgets of scan inputs that also feed another domain's input registers.
foreach {launch capture} {host_clk core_clk  core_clk host_clk  pix_clk core_clk  core_clk pix_clk} {
    set_max_delay 20.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
