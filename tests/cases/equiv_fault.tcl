# Fault for the equivalence check: the gate nearest the host_ready register that has a
# twin of another function with the same pins (AND and OR, NAND and NOR, A21OI and
# O21AI) becomes that twin, so host_ready differs a clock later.
# make equiv-fault runs it inside flow/write_netlist.tcl (NETLIST_EDIT)

set block [ord::get_db_block]

set twins {
    and2 or2_1   or2 and2_1   xor2 or2_1   nand2 nor2_1   nor2 nand2_1   xnor2 nand2_1
    and3 or3_1   or3 and3_1   nand3 nor3_1   nor3 nand3_1
    and4 or4_1   or4 and4_1   nand4 nor4_1   nor4 nand4_1
    a21oi o21ai_1   o21ai a21oi_1
}

proc twin_of {inst} {
    global twins
    if {[regexp {^sg13g2_([a-z0-9]+)_[0-9]+$} [[$inst getMaster] getName] -> family]
        && [dict exists $twins $family]} {
        return sg13g2_[dict get $twins $family]
    }
    return ""
}

# A fault near an output pad, so that the check finds a trace within a few clocks.
set register [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_core.u_host_port.host_ready*]
if {$register eq ""} {
    error "no host_ready register in the placed design"
}

# Search the logic before its D pin, nearest gates first, and stop at registers, pads and
# macros.
set queue [list [[[$block findInst $register] findITerm D] getNet]]
set seen {}
set gate ""
while {[llength $queue] && $gate eq ""} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $seen [$inst getName]] || [$master isPad] || [$master isBlock] || [$master isSequential]} continue
        dict set seen [$inst getName] 1
        if {[twin_of $inst] ne ""} {
            set gate $inst
            break
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend queue [$pin getNet]
            }
        }
    }
}
if {$gate eq ""} {
    error "no gate before $register has a twin"
}

set master [[$gate getMaster] getName]
$gate swapMaster [[ord::get_db] findMaster [twin_of $gate]]
puts "fault: [$gate getName] before $register is now [[$gate getMaster] getName], was $master"
