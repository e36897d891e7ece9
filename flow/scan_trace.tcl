# okenite-cg: tracing clock domains and synchronizer stages through the netlist

set clock_pads {u_pad_host_clk host u_pad_pix_clk pixel u_pad_core_clk core}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

# The pin that drives a net, or "" for a net that a port drives.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc buffer_like {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# The instance behind a pin, seen through buffers and inverters.
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![buffer_like $inst]} {
            return $inst
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
                break
            }
        }
    }
    return ""
}

# The pins that a net reaches, seen through buffers and inverters.
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[buffer_like $inst]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend found {*}[loads_of [$pin getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# The clock domain of a register, traced from its clock pin through clock gates to a pad.
proc domain_of {inst} {
    global clock_pads
    set iterm [$inst findITerm CLK]
    while 1 {
        set source [source_of $iterm]
        if {$source eq ""} {
            error "[$inst getName] has no clock pad behind it"
        }
        set name [$source getName]
        if {[dict exists $clock_pads $name]} {
            return [dict get $clock_pads $name]
        }
        if {[[$source getMaster] getName] ne "sg13g2_slgcp_1"} {
            error "[$inst getName] is clocked through $name, which is neither a clock gate nor a clock pad"
        }
        set iterm [$source findITerm CLK]
    }
}

# A first synchronizer stage takes its data straight from a pad or from a register of
# another domain. The domains argument maps register names to their domains.
proc first_stage {inst domains} {
    set source [source_of [$inst findITerm D]]
    if {$source eq ""} {
        return 0
    }
    if {[[$source getMaster] isPad]} {
        return 1
    }
    set name [$source getName]
    expr {[dict exists $domains $name] && [dict get $domains $name] ne [dict get $domains [$inst getName]]}
}
