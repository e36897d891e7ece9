# okenite-cg: worst path of each path group, and the endpoints that each exception reaches

# Each path exception is recorded as it is set, with the command as the file writes it,
# so that its reach can be searched later and its reason found in the file. The timer
# reads the command of every frame as a list, so the wrapper holds no {*}.
set exceptions {}
proc recorded {command real args} {
    set written ""
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame cmd] && [string match "$command *" [dict get $frame cmd]]} {
            set written [dict get $frame cmd]
            break
        }
    }
    lappend ::exceptions [list $command $written $args]
    uplevel 1 [linsert $args 0 $real]
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    set origin [namespace origin $command]
    rename $origin ${origin}_unrecorded
    interp alias {} $origin {} recorded $command ${origin}_unrecorded
    if {"::$command" ne $origin} {
        rename ::$command {}
        interp alias {} ::$command {} $origin
    }
}

source signoff/checks/load_layout.tcl

set check $::env(PATH_GROUPS_CHECK)

proc emit {args} {
    puts [join $args \t]
}

# The netlist name of a pin or port, without the cell type that synthesis appends to
# register names.
proc shown {pin} {
    regsub {\$_[A-Z0-9_]+(/|$)} [get_full_name $pin] {\1} name
    return $name
}

proc is_sram {instance} {
    string match RM_IHPSG13_* [get_property $instance ref_name]
}

# What kind of endpoint a pin is: a register's D, SCD or RESET_B, a clock gate's enable,
# an SRAM pin, an output port, or the cell and pin of anything else.
proc endpoint_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set instance [get_cells -of_objects $pin]
    if {[is_sram $instance]} {
        return SRAM
    }
    set name [get_property $pin lib_pin_name]
    set cell [get_property $instance ref_name]
    if {$name in {D SCD RESET_B} && [string match sg13g2_sdf* $cell]} {
        return $name
    }
    if {$name eq "GATE" && [string match sg13g2_*lgcp* $cell]} {
        return GATE
    }
    return "$cell/$name"
}

# Cells on the data path between the start and end points, buffers and pads included.
proc logic_depth {end} {
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach pin [list [get_property $end startpoint] [[$end path] pin]] {
        if {![get_property $pin is_port]} {
            dict unset cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    dict size $cells
}

proc search {delay arguments} {
    sta::find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 {*}$arguments
}

# objects of the groups
proc registers {clock} {
    lmap cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        if {[is_sram $cell]} continue
        set cell
    }
}
proc named_registers {clock pattern} {
    lmap cell [registers $clock] {
        if {![regexp $pattern [get_full_name $cell]]} continue
        set cell
    }
}
set srams [lmap cell [get_cells *] {
    if {![is_sram $cell]} continue
    set cell
}]
set host_inputs [get_ports {host_data[*] host_valid}]
set host_outputs [get_ports {host_ready irq}]
set video_inputs [get_ports {vid_de vid_fld}]
set video_outputs [get_ports {vid_key[*] vid_fill[*]}]
set scan_inputs [get_ports {host_data[*]}]
set reset_pads [get_ports {rst_n host_rst_n pix_rst_n}]
set reset_pins [all_registers -async_pins]

# The lookup key register feeds the hash and the compare. The tag store and the
# write-back register are read through the set's multiplexer. The lookup ends in the
# result, write-back and request registers.
set lookup_keys [named_registers core_clk {^u_core\.u_blitter\.lookup_key\[}]
set lookup_starts [concat $lookup_keys [named_registers core_clk {^u_core\.u_glyph_cache\.(g_set\[|write_back_)}]]
set lookup_ends [named_registers core_clk {^u_core\.u_glyph_cache\.(result_|alloc_fail|write_back_|push_)}]
set lookup_hits [named_registers core_clk {^u_core\.u_glyph_cache\.result_hit}]

# path groups
# Each is a name, the endpoint kinds it takes and the search that finds its paths.
# Crossings start at registers only, and ports that cross into another domain are in the
# port groups.
set groups {}
proc group {name kinds args} {
    lappend ::groups [list $name $kinds $args]
}
group "core registers" {D SCD GATE} -from [registers core_clk] -to [get_clocks core_clk]
group "pixel registers" {D SCD GATE} -from [registers pix_clk] -to [get_clocks pix_clk]
group "host registers" {D SCD GATE} -from [registers host_clk] -to [get_clocks host_clk]
group "SRAM read" {D} -from $srams
group "SRAM inputs" {SRAM} -to $srams
group "tag lookup" {D} -from $lookup_starts -to $lookup_ends
group "tag lookup, key to hit" {D} -from $lookup_keys -to $lookup_hits
group "host to core" {D SCD GATE RESET_B} -from [registers host_clk] -to [get_clocks core_clk]
group "core to host" {D SCD GATE RESET_B} -from [registers core_clk] -to [get_clocks host_clk]
group "pixel to core" {D SCD GATE RESET_B} -from [registers pix_clk] -to [get_clocks core_clk]
group "core to pixel" {D SCD GATE RESET_B} -from [registers core_clk] -to [get_clocks pix_clk]
group "host inputs" {D GATE} -from $host_inputs
group "host outputs" {port} -to $host_outputs
group "video inputs" {D SCD GATE} -from $video_inputs
group "video outputs" {port} -to $video_outputs
group "scan chain heads" {SCD} -from $scan_inputs
group "reset pads into logic" {D GATE} -from $reset_pads
group "reset recovery and removal" {RESET_B} -to $reset_pins

if {[info exists ::env(PATH_GROUPS_EDIT)]} {
    source $::env(PATH_GROUPS_EDIT)
}

# Setup at the slow corner, hold at the fast one. A group without hold paths has them
# cut when its late paths all end on a set_max_delay.
foreach group $groups {
    lassign $group name kinds arguments
    set empty [lmap {option objects} $arguments {
        if {[llength $objects]} continue
        set option
    }]
    if {[llength $empty]} {
        emit error $name "[join $empty {, }] matches nothing"
        continue
    }
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set worst ""
    set endpoints {}
    foreach end [search $delay $arguments] {
        set pin [[$end path] pin]
        if {[endpoint_kind $pin] ni $kinds} continue
        dict set endpoints [get_full_name $pin] 1
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst ne ""} {
        emit group $name $check [format %.3f [expr {[$worst slack] * 1e9}]] [logic_depth $worst] \
            [shown [get_property $worst startpoint]] [shown [[$worst path] pin]] [dict size $endpoints] \
            [expr {[$worst is_path_delay] ? "bound" : "clock"}]
        continue
    }
    set late [lmap end [search max $arguments] {
        if {[endpoint_kind [[$end path] pin]] ni $kinds} continue
        set end
    }]
    set bounded [lmap end $late {
        if {![$end is_path_delay]} continue
        set end
    }]
    if {$check eq "hold" && [llength $late] && [llength $bounded] == [llength $late]} {
        emit group $name $check cut
    } else {
        emit error $name "finds no path"
    }
}

# Reach of each exception
# A set_false_path -hold reaches what its late paths reach, which the late search finds.
# Every endpoint is counted once for each exception that reaches it, whatever ranks first.
proc described {arguments} {
    set words {}
    foreach argument $arguments {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $argument 0] -> type]} {
            lappend words $argument
            continue
        }
        set names [lmap object $argument {
            expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}
        }]
        if {[llength $names] > 3} {
            lappend words "[llength $names] [string tolower $type]s"
        } else {
            lappend words [join $names " "]
        }
    }
    join $words " "
}

if {$check eq "setup"} {
    set excepted {}
    set index 0
    foreach exception $exceptions {
        lassign $exception command written arguments
        incr index
        emit exception $index $command $written [described $arguments]
        set filters {}
        for {set at 0} {$at < [llength $arguments]} {incr at} {
            if {[regexp {^-(rise_|fall_)?(from|to|through)$} [lindex $arguments $at]]} {
                lappend filters [lindex $arguments $at] [lindex $arguments [incr at]]
            }
        }
        if {$command eq "set_false_path" && "-hold" ni $arguments} {
            emit error "exception $index" "a set_false_path that cuts setup leaves no path to count"
            continue
        }
        set delay [expr {$command eq "set_min_delay" || ($command eq "set_multicycle_path" && "-hold" in $arguments) ? "min" : "max"}]
        set reached {}
        foreach end [search $delay $filters] {
            set pin [[$end path] pin]
            dict set reached [get_full_name $pin] [endpoint_kind $pin]
            dict set excepted [get_full_name $pin] 1
        }
        set kinds {}
        dict for {pin kind} $reached {
            dict incr kinds $kind
        }
        dict for {kind count} $kinds {
            emit reach $index $kind $count
        }
    }
    emit excepted [dict size $excepted]
}

puts measured
