# Fault case: the pixel clock pad drives every sink of its tree directly, as before the tree was built.

set block [ord::get_db_block]
set root [[[$block findInst u_pad_pix_clk] findITerm p2c] getNet]
set nets [list $root]
set sinks {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|clkbuf|inv|dlygate)} [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend nets [$pin getNet]
                }
            }
        } elseif {$net ne $root} {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
}
