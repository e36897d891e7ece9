# Fault case: the first register of chain 3 takes its scan input from its own output, so the
# chain no longer reaches its scan input pad.

set block [ord::get_db_block]
set net [[[$block findInst u_pad_host_data_3] findITerm p2c] getNet]
set first ""
while {$first eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set first $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            set next [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if {$first eq "" && $next eq ""} {
        error "no scan input found behind host_data\[3\]"
    }
    set net $next
}
$first disconnect
$first connect [[[$first getInst] findITerm Q] getNet]
