# Fault case: the pixel clock takes six delay cells between its pad and its tree.

set block [ord::get_db_block]
set pad [$block findInst u_pad_pix_clk]
set output [$pad findITerm p2c]
set tree [$output getNet]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$pad getLocation] x y

$output disconnect
set previous [odb::dbNet_create $block pix_clk_detour_0]
$output connect $previous
for {set stage 1} {$stage <= 6} {incr stage} {
    set cell [odb::dbInst_create $block $master pix_clk_delay_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $previous
    set previous [expr {$stage < 6 ? [odb::dbNet_create $block pix_clk_detour_$stage] : $tree}]
    [$cell findITerm X] connect $previous
}
