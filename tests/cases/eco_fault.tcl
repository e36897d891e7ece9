# Fault for the post-route repair. On the worst core_clk path through logic at the slow
# corner, each cell drops to its smallest size and each buffer becomes a delay cell, until
# setup misses by 0.3 ns or no cell is left to change. Delay cells then go in before the
# path's end point until it misses by 0.3 ns. The hold buffers come off the path into a
# register that loses the most by it at the fast corner.
# make eco-fault runs it inside flow/eco.tcl (ECO_EDIT)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extraction_options

proc smallest_size {master} {
    if {![regexp {^(.+)_([0-9]+)$} $master -> family size]} {
        return $master
    }
    foreach cell [get_lib_cells */${family}_*] {
        if {[regexp "^${family}_(\[0-9\]+)\$" [get_name $cell] -> other] && $other < $size} {
            set size $other
        }
    }
    return ${family}_$size
}

proc path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [lsearch -exact $cells $cell] < 0} {
            lappend cells $cell
        }
    }
    return $cells
}

# The worst core_clk path through logic. An SRAM read path holds no cell to slow down.
proc worst_logic_path {} {
    global sram
    foreach path [find_timing_paths -path_delay max -scenes slow -path_group core_clk \
                      -group_path_count 500 -endpoint_path_count 1] {
        set start [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$start ne "" && [get_property $start ref_name] ne $sram} {
            return $path
        }
    }
    error "no core_clk path starts at a register"
}

# setup
set downsized 0
while 1 {
    set path [worst_logic_path]
    set changed 0
    foreach cell [path_cells $path] {
        set master [get_property $cell ref_name]
        set slower [smallest_size $master]
        if {[string match sg13g2_buf_* $master]} {
            set slower sg13g2_dlygate4sd3_1
        }
        if {$slower ne $master && ![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
            replace_cell $cell [lindex [get_lib_cells */$slower] 0]
            incr changed
        }
    }
    incr downsized $changed
    if {$changed == 0 || [get_property $path slack] < -0.3} break
}

# Where every cell of the path is at its smallest already, delay cells go in before its end.
set endpoint [get_property [worst_logic_path] endpoint]
set delays 0
while {[get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $endpoint] 0] slack] > -0.3
       && $delays < 8} {
    insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0] -load_pins $endpoint \
        -buffer_name eco_fault_delay -net_name eco_fault_delay
    incr delays
}
set path [lindex [find_timing_paths -path_delay max -scenes slow -to $endpoint] 0]
puts [format "fault: %d cells downsized or delayed, %d delay cells added, core_clk setup slack at slow %.3f ns at %s" \
    $downsized $delays [get_property $path slack] [get_full_name $endpoint]]

# hold
# Each path's loss is the delay through its hold buffers, from their input to their output.
set best ""
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max 1.0] {
    set buffers {}
    set loss 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [string match hold* [get_name $cell]] && [get_property $pin direction] eq "output"} {
            lappend buffers $cell
            set loss [expr {$loss + [get_property $point arrival] - $previous}]
        }
        set previous [get_property $point arrival]
    }
    set left [expr {[get_property $path slack] - $loss}]
    set register [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$register eq "" || [get_property $register ref_name] eq $sram} continue
    if {[llength $buffers] && ($best eq "" || $left < [lindex $best 0])} {
        set best [list $left [get_property $path endpoint] $buffers]
    }
}
if {$best eq ""} {
    error "no register path near the worst hold slack has hold buffers"
}
lassign $best left endpoint buffers
set names [lmap cell $buffers {get_name $cell}]
remove_buffers {*}$buffers
set path [lindex [find_timing_paths -path_delay min -scenes fast -to $endpoint] 0]
puts [format "fault: hold buffers %s removed before %s, hold slack at fast %.3f ns" \
    [join $names ", "] [get_full_name $endpoint] [get_property $path slack]]
