# okenite-cg: one layout at one corner and mode in the timer, for the own checks

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

# parasitics
# Sign-off writes the SPEF of a flat layout with the divider | where a name holds a slash.
# The timer must then read it with that divider, which only OpenSTA's own command sets.
if {[info exists ::env(CHECK_SPEF)]} {
    set stream [open $::env(CHECK_SPEF)]
    set divider /
    while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $stream
    if {$divider eq "/"} {
        read_spef $::env(CHECK_SPEF)
    } elseif {[info commands sta::set_path_divider] ne ""} {
        sta::set_path_divider $divider
        read_spef $::env(CHECK_SPEF)
        sta::set_path_divider /
    } else {
        error "$::env(CHECK_SPEF) divides names with $divider, which this timer cannot read"
    }
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# constraints, as on the built tree, or with ideal clocks on a placement that has no tree
set ideal [expr {[info exists ::env(CHECK_IDEAL_CLOCKS)] && $::env(CHECK_IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal}]
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
if {!$ideal} {
    set_propagated_clock [all_clocks]
}
