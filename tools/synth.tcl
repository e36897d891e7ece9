# okenite-cg synthesis
# gatesyn tools/synth.tcl NETLIST REPORT_DIR SDC RTL_FILES...
# Verilog defines come from SYNTH_DEFINES in the environment, as NAME=VALUE words.

lassign $argv netlist report_dir sdc
set rtl_files [lrange $argv 3 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

set_thread_count 8

# libraries, slow corner
# The first Liberty file sets the units, so the standard cells come first and the macros last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $srams {
    read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
}

# Without the technology LEF the library's wire load model is used, which
# more than doubles the estimated wire delay on this kit.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Pad cells would otherwise be taken as buffers.
set_dont_use {sg13g2_IOPad* sg13g2_sighold}

# registers
# Every register of the source keeps its own flip-flop, so the register
# checks at sign-off can pair them by name, and no flop holds a complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top okenite_chip {*}$defines {*}$rtl_files
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

# Clock gates and video pad muxes are cells that the wrappers instantiate as u_cell. The
# gates stay even where always enabled, and every video pad keeps the same mux cell.
set_dont_touch [get_cells -hierarchical *u_cell]

synthesize -effort medium
report_results
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cells.txt
report_checks -path_count 20 > $report_dir/paths.txt
write_netlist $netlist
