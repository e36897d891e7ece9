# okenite-cg: thinner logic at the spine ends of the SRAM channels
#
# Sourced at the end of the floorplan stage, with its variables.

# The read and write data of both SRAMs that face a channel leave it through its end at
# the spine, along the SRAM edges. On the first routed layout of the 135 MHz grade the
# global router found its only overflow there, one track on each of five gcell edges at
# the west end of the east column's channels, where the wrapper registers crowd the pin
# edges. Cells in the first 100 um of each channel from the spine are held to half
# density, so that the local wiring leaves room for the wires that pass.
set mouth_depth 100.0
set mouth_density 50
set mouths {}
foreach {inst orientation} $placed {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {$left < $middle} continue

    # the channel in front of the pin edge, as far as the halo of the row across it
    if {$orientation eq "R0"} {
        set edge [expr {[$box yMin] / double($dbu)}]
        set far [expr {$edge - $channel}]
    } else {
        set edge [expr {[$box yMax] / double($dbu)}]
        set far [expr {$edge + $channel}]
    }
    set low [expr {round(min($edge, $far))}]
    set high [expr {round(max($edge, $far))}]
    if {[list $low $high] in $mouths} continue
    lappend mouths [list $low $high]
    create_blockage -region [list $left $low [expr {$left + $mouth_depth}] $high] -max_density $mouth_density
    puts [format "floorplan channel mouth at %.1f %.1f to %.1f %.1f, at most %d%%" \
        $left $low [expr {$left + $mouth_depth}] $high $mouth_density]
}
