# okenite-cg: timing of the stages from the clock tree on

# Both modes are timed once the tree stands, with propagated clocks: functional mode at
# the scenes that the corners made, and scan shift at two scenes of its own. Sign-off
# times the shift paths of the reset pads and scan chains, which functional mode holds
# off, so the repairs must see them too.
proc time_both_modes {} {
    global platform corner_libraries func_sdc
    read_sdc -mode func $func_sdc
    read_sdc -mode shift constraints/shift.sdc
    foreach corner {slow fast} {
        set libraries [lmap library [dict get $corner_libraries $corner] {string cat $platform/lib/$library.lib}]
        define_scene shift_$corner -mode shift -liberty $libraries
    }
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

# Early and late arrival of a rising clock edge at a pin, or nothing where that clock
# does not rise there (an inverted net of the tree, say).
proc rise_arrival {pin clock corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 4 $pin
    set text [sta::redirect_string_end]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9\]+\\.\[0-9\]+):(-?\[0-9\]+\\.\[0-9\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Clock arrival midway between early and late at each register of a clock, by pin name.
# SRAMs are not leaves of the tree and are left out.
proc register_latencies {clock corner} {
    set latencies {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::sram_masters} continue
        set arrival [rise_arrival [get_full_name $pin] $clock $corner]
        if {$arrival ne ""} {
            dict set latencies [get_full_name $pin] [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
        }
    }
    return $latencies
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Latency and skew of each tree, the lead of every SRAM clock pin over the core registers,
# the pixel insertion from the pad, and the lead of the vid_clk_out tap over the video
# output registers.
proc report_clock_taps {corner} {
    set block [ord::get_db_block]
    foreach clock {core_clk pix_clk host_clk} {
        set latencies [register_latencies $clock $corner]
        set values [lsort -real [dict values $latencies]]
        set mean($clock) [mean $values]
        puts [format "clock %-5s %-9s registers %5d  latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
            $corner $clock [llength $values] [lindex $values 0] [lindex $values end] $mean($clock) \
            [expr {[lindex $values end] - [lindex $values 0]}]]
        if {$clock eq "pix_clk"} {
            set insertion [tcl::mathfunc::max {*}[lmap pin [dict keys $latencies] {lindex [rise_arrival $pin pix_clk $corner] 1}]]
            puts [format "clock %-5s pix_clk   insertion from the pad, late: %.3f ns" $corner $insertion]
        }
    }

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin "[$inst getName]/A_CLK"
        set arrival [rise_arrival $pin core_clk $corner]
        set latency [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
        puts [format "clock %-5s SRAM %-48s %.3f ns, lead %.3f ns" $corner [$inst getName] $latency \
            [expr {$mean(core_clk) - $latency}]]
    }

    set tap [rise_arrival u_mux_vid_clk.u_cell/A0 pix_clk $corner]
    set tap [expr {([lindex $tap 0] + [lindex $tap 1]) / 2.0}]
    set outputs {}
    foreach pad [$block getInsts] {
        if {![string match {u_pad_vid_key_*} [$pad getName]] && ![string match {u_pad_vid_fill_*} [$pad getName]]} continue
        set mux [[[[$pad findITerm c2p] getNet] getFirstOutput] getInst]
        set register [[[[$mux findITerm A0] getNet] getFirstOutput] getInst]
        if {![[$register getMaster] isSequential]} {
            set register [[[[$register findITerm A] getNet] getFirstOutput] getInst]
        }
        set arrival [rise_arrival [$register getName]/CLK pix_clk $corner]
        lappend outputs [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
    }
    puts [format "clock %-5s vid_clk_out tap %.3f ns, video output registers %.3f to %.3f ns, lead %.3f ns" \
        $corner $tap [tcl::mathfunc::min {*}$outputs] [tcl::mathfunc::max {*}$outputs] \
        [expr {[mean $outputs] - $tap}]]
}

# Worst slack and total negative slack of every path group, setup and hold, at one corner.
proc report_corner_slacks {corner} {
    foreach {delay check} {max setup min hold} {
        sta::redirect_string_begin
        report_checks -path_delay $delay -scenes $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -format end -digits 3
        set text [sta::redirect_string_end]
        set group ""
        set order {}
        foreach line [split $text "\n"] {
            if {[regexp {^m(?:ax|in)_delay/\S+ group (.+)$} $line -> group]} {
                lappend order $group
                set worst($group) ""
                set total($group) 0.0
                set count($group) 0
            } elseif {$group ne "" && [regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> required arrival slack]} {
                incr count($group)
                if {$worst($group) eq "" || $slack < $worst($group)} {
                    set worst($group) $slack
                }
                if {$slack < 0} {
                    set total($group) [expr {$total($group) + $slack}]
                }
            }
        }
        foreach group $order {
            if {$worst($group) eq ""} continue
            puts [format "slack %-5s %-5s %-14s WNS %8.3f ns  TNS %10.3f ns  endpoints %d" \
                $corner $check $group $worst($group) $total($group) $count($group)]
        }
    }
}
