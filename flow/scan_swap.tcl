# okenite-cg scan insertion, part one: every flip-flop becomes its scan twin
#
# The layout tool has no scan commands, and OpenROAD's scan_replace crashes on IHP once
# the power grid exists, so the flops are swapped here, before the grid. The chains are
# stitched by place after global placement.

source flow/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# scan enable
# Every scan enable pin hangs on the scan_en pad. Placement buffers the net later.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

# Until the chains are stitched, each flop shifts its own output back in.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    if {![dict exists $pins Q]} {
        set net [odb::dbNet_create $block "${name}_scan_q"]
        [$inst findITerm Q] connect $net
        dict set pins Q $net
    }
    [$inst findITerm SCD] connect [dict get $pins Q]
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

save_stage scan_swap
