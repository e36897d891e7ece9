# okenite-cg: clock-path slew limits as the timer holds them, and the slew at every clock tree pin

source signoff/checks/load_layout.tcl

# limits
# write_sdc gives each limit on a clock as a -clock_path or -data_path line of its own,
# however the constraints wrote it.
set written $::env(CHECK_OUTPUT)
write_sdc -no_timestamp -digits 4 $written
set stream [open $written]
set limited 0
while {[gets $stream line] >= 0} {
    if {[string match "set_max_transition*" $line]} {
        puts "limit $line"
        if {[string match "*-clock_path*" $line]} {
            set limited 1
        }
    }
}
close $stream

# Every pin that a clock reaches, on buffers, gates, muxes, pads and registers. The outer
# pin of a pad and its bond pad, which carry the board's slew, are not part of the tree.
if {$limited} {
    foreach instance [get_cells *] {
        set master [[sta::sta_to_db_inst $instance] getMaster]
        set pad [expr {[$master isPad] || [$master isCover]}]
        foreach pin [get_pins -of_objects $instance] {
            if {![sta::is_clock $pin] || $pad && [get_property $pin lib_pin_name] eq "pad"} {
                continue
            }
            set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
            puts "slew [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $clocks"
        }
    }
}
puts "measured"
