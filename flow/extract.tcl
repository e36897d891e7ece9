# okenite-cg: parasitics of a routed layout at nominal RC

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lefs {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists ::env(EXTRACT_MACROS)]} {
    lappend lefs {*}$::env(EXTRACT_MACROS)
}
foreach lef $lefs {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(EXTRACT_DEF)

# via resistances
# The technology LEF leaves Via3's resistance commented out, so it takes the 20 ohm of
# Via1, Via2 and Via4. The others are the LEF's own.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
