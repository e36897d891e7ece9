# okenite-cg: slew at every pin of the clock trees, against the limit that the timer holds there

source signoff/checks/load_layout.tcl

# limits as read
# write_sdc gives each limit on a clock as a -clock_path or -data_path line of its own,
# however the constraints wrote it.
set written $::env(CHECK_OUTPUT)
write_sdc -no_timestamp -digits 4 $written
set stream [open $written]
while {[gets $stream line] >= 0} {
    if {[string match "set_max_transition*" $line]} {
        puts "limit $line"
    }
}
close $stream

# limits as held
# The timer holds every pin to the tightest of its Liberty limit and those of the
# constraints, the clock-path limits of the clocks that reach it among them. Its report
# of every pin gives that limit beside the pin's worse slew.
sta::redirect_string_begin
report_check_types -max_slew -max_count 100000000 -digits 4
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> name limit slew slack]} {
        if {![info exists held($name)] || $slack < [lindex $held($name) 2]} {
            set held($name) [list $limit $slew $slack]
        }
    }
}

# The vid_clk_out pad drives the board's 5 pF straight from its pad pin, through its bond
# pad to the port, and the three clock inputs arrive with the board's 0.5 ns edge at the
# outer pins of their pads. The board sets the slew on these nets, which are held to the
# pads' own limits instead, so they are left out.
set board {}
foreach port {vid_clk_out core_clk pix_clk host_clk} {
    set board_net [get_nets -of_objects [get_ports $port]]
    lappend board {*}[lmap pin [get_pins -of_objects $board_net] {get_full_name $pin}] $port
}
foreach name $board {
    puts "board $name"
}

proc pin_kind {instance pin} {
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master isBlock]} {
        return sram
    }
    if {[$master isPad]} {
        return pad
    }
    if {[$master isCover]} {
        return bond_pad
    }
    switch -glob [$master getName] {
        sg13g2_buf_* {return buffer}
        sg13g2_inv_* {return inverter}
        sg13g2_*lgcp_* {return clock_gate}
        sg13g2_mux* {return mux}
        sg13g2_dlygate* {return delay}
        sg13g2_antenna* {return antenna}
    }
    if {[get_property $pin is_register_clock]} {
        return register
    }
    return other
}

proc report_pin {kind name clocks} {
    global held board
    if {$name in $board} {
        return
    }
    set clocks [lmap clock $clocks {get_name $clock}]
    if {[info exists held($name)]} {
        lassign $held($name) limit slew
    } else {
        set limit none
        set slew none
    }
    puts "slew $kind $name $limit $slew $clocks"
}

# tree pins
# Every pin that a clock reaches as a clock: tree cells, gates, muxes, pads, bond pads,
# antenna diodes and the clock pins of registers and SRAMs. Pins that case analysis holds
# carry none.
set srams {}
foreach instance [get_cells *] {
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master isBlock]} {
        dict incr srams [$master getName]
    }
    foreach pin [get_pins -of_objects $instance] {
        if {![sta::is_clock $pin]} continue
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} continue
        report_pin [pin_kind $instance $pin] [get_full_name $pin] $clocks
    }
}
foreach port [get_ports *] {
    set clocks [get_property $port clocks]
    if {[llength $clocks]} {
        report_pin port [get_full_name $port] $clocks
    }
}
dict for {master count} $srams {
    puts "srams $master $count"
}
puts "measured"
