# okenite-cg: synthesis of an ECO patch onto the spare groups' cell types
# gatesyn tools/synth_patch.tcl NETLIST TOP SOURCE

lassign $argv netlist top source

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 1

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Only what a spare group holds: NAND2, NOR2, inverter, buffer, MUX2, AND-OR and the
# scan flop, whose plain twin stands in for it here.
set spare_types {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_mux2_1 sg13g2_a21o_1 sg13g2_dfrbpq_1}
set_dont_use [lmap cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name in $spare_types} continue
    set name
}]

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $source
synthesize -effort medium -goal area
report_cell_usage
write_netlist $netlist
