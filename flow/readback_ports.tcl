# okenite-cg read-back: one corner's Liberty model on a board, under the functional SDC

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
read_liberty $view_dir/okenite_chip_$corner.lib
read_verilog $::env(VIEW_BOARD)
link_design okenite_board
read_sdc $view_dir/okenite_chip_func.sdc

# worst setup and hold path of each port group, against the clock of its budget
proc report_group {name args} {
    foreach delay {max min} {
        sta::redirect_file_begin $::env(VIEW_REPORTS)/ports_${::corner}_${name}_$delay.json
        report_checks -path_delay $delay {*}$args -format json
        sta::redirect_file_end
    }
}
report_group host_inputs -from [get_ports {host_data[*] host_valid}] -to [get_clocks host_clk]
report_group host_outputs -to [get_ports {host_ready irq}]
report_group video_inputs -from [get_ports {vid_de vid_fld}] -to [get_clocks pix_clk]
report_group video_outputs -to [get_ports {vid_key[*] vid_fill[*]}]
