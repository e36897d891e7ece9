# okenite-cg: one layout at one corner and mode, timed as sign-off times it

set corners [list $::env(TIMING_CORNER)]
source flow/setup.tcl
set mode $::env(TIMING_MODE)
set label "$::env(TIMING_CELLS) $mode $::env(TIMING_CORNER)"

read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $func_sdc : "constraints/$mode.sdc"}]
set_propagated_clock [all_clocks]

# Worst slack of every endpoint, setup and hold. Ports are the board's checks and are
# reported apart from the registers, SRAMs and clock gates.
proc endpoint_slacks {delay} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -digits 4
    set text [sta::redirect_string_end]
    set slacks {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} \
                $line -> endpoint required arrival slack]} {
            if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
                dict set slacks $endpoint $slack
            }
        }
    }
    if {[dict size $slacks] == 0} {
        error "no timed endpoint in $::env(TIMING_DEF) at $::env(TIMING_CORNER) in $::env(TIMING_MODE)"
    }
    return $slacks
}

foreach {delay check} {max setup min hold} {
    set worst(internal) ""
    set worst(port) ""
    set misses 0
    set ends {}
    dict for {endpoint slack} [endpoint_slacks $delay] {
        set kind [expr {[string first / $endpoint] < 0 ? "port" : "internal"}]
        if {$worst($kind) eq "" || $slack < [lindex $worst($kind) 0]} {
            set worst($kind) [list $slack $endpoint]
        }
        if {$kind eq "internal"} {
            lappend ends [list $slack $endpoint]
        }
    }
    puts [format "timing %s %s %.4f ns at %s" $label $check {*}$worst(internal)]
    puts [format "timing %s output_%s %.4f ns at %s" $label $check {*}$worst(port)]
    foreach end [lrange [lsort -real -index 0 $ends] 0 19] {
        puts [format "endpoint %s %s %.4f ns %s" $label $check {*}$end]
    }
}

# the forwarded clock's pad input against the clock-path limit
set pin [get_pins u_pad_vid_clk_out/c2p]
set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
puts [format "timing %s clock_slew %.4f ns at u_pad_vid_clk_out/c2p" $label $slew]

# every other pin of the clock trees against the clock-path limit, pads and bond pads
# left out: the board sets the slew on their nets
set worst_slew 0.0
set worst_pin ""
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isPad] || [$master isCover]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
if {$worst_pin eq ""} {
    error "no clock tree pin in $::env(TIMING_DEF)"
}
puts [format "timing %s tree_slew %.4f ns at %s" $label $worst_slew $worst_pin]
puts "timing $label measured"
