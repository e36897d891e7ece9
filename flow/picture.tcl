# okenite-cg: picture of a placed design

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70
        RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)

# The supply mesh would hide the cells and the instance names would cover the 1024x64
# banks, so both are left out of the picture.
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
