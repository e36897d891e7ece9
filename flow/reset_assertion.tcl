# okenite-cg: assertion edge of the link resets, from the project root: SIGNOFF_CONFIG=signoff/okenite135.toml DEF=L.def SPEF=slow.spef SDC=constraints/func135.sdc LIBS="CELLS.lib PADS.lib SRAMS.lib" $LAYOUT flow/reset_assertion.tcl

# Both link resets are asserted on a core_clk edge, so that the registers they clear never
# change the running core inside a setup window. The edge runs from the synchronizer
# through its reset tree to the clear pins, and through each cleared register into the
# logic behind it, which must settle before the next core_clk edge. The timer ends every
# path at a clear pin unless its preset and clear arcs are on.
set ::sta_preset_clear_arcs_enabled 1

# LEF of the cells, pads and every SRAM master that the sign-off configuration names
if {[catch {exec python3 -c {
import sys
sys.path.insert(0, "signoff/checks")
import common
print(*common.lef_paths())
}} lefs]} {
    puts "reset_assertion: FAIL, cannot run: no LEF list from the sign-off configuration: $lefs"
    exit 2
}
set ::env(CHECK_LEFS) $lefs
set ::env(CHECK_LIBS) $::env(LIBS)
set ::env(CHECK_DEF) $::env(DEF)
set ::env(CHECK_SPEF) $::env(SPEF)
set ::env(CHECK_SDC) $::env(SDC)
source signoff/checks/load_layout.tcl

# Every macro master must have a Liberty model. Without one the timer drops the paths into
# that SRAM and says nothing.
set unmodelled {}
foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
        dict incr unmodelled [$master getName]
    }
}
if {[dict size $unmodelled]} {
    puts "reset_assertion: FAIL, cannot run: no Liberty in LIBS for [join [dict keys $unmodelled] {, }]"
    exit 2
}

set period [format %g [get_property [get_clocks core_clk] period]]
puts "core_clk period $period ns, preset and clear arcs [expr {$::sta_preset_clear_arcs_enabled ? {on} : {off}}]"

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# The loads of a reset net, through buffers, inverters and delay cells: clear pins, tree
# cells and any other input, each other input with the level that the asserted reset
# gives it.
proc reset_tree {driver} {
    set clear {}
    set cells {}
    set other {}
    set waiting [list $driver 0]
    while {[llength $waiting]} {
        set waiting [lassign $waiting pin level]
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[get_property $load lib_pin_name] in {RESET_B SET_B}} {
                lappend clear $load
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                lappend cells $cell
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    lappend waiting $output [expr {$level ^ [string match sg13g2_inv* $master]}]
                }
            } elseif {![string match sg13g2_antenna* $master]} {
                dict set other $load $level
            }
        }
    }
    list $clear $cells $other
}

proc worst_of {paths pattern} {
    set first ""
    set count 0
    dict for {name end} $paths {
        if {![regexp $pattern $name]} continue
        incr count
        if {$first eq "" || [$end slack] < [$first slack]} {
            set first $end
        }
    }
    list $first $count
}

proc path_text {end} {
    set start [get_full_name [get_property $end startpoint]]
    format "slack %s ns, arrival %s ns, required %s ns, %s to %s" [ns [$end slack]] [ns [$end data_arrival_time]] \
        [ns [$end data_required_time]] $start [get_full_name [[$end path] pin]]
}

# the two link resets
# The logic that the resets must leave intact is picked out by endpoint name. Two kinds
# of register may take any value in the reset's first cycle and are left out. The pixel
# FIFO's words are read only once the write pointer has passed their entry, and the link
# reset clears both pointers. The line reader's group data are pushed only with
# group_valid, which the reset clears, and are loaded again before it is set.
set ignored {^u_core\.u_output_stage\.(u_pixel_fifo\.storage|u_reader\.group_(keys|fills))}

# The reset tree of each link reset, from the bypass mux to its last clear pin at the slow
# corner (the specification, section Speed grade 135 MHz).
set tree_budget 2.0
set protected {
    "outline store" {^u_core\.u_outline_store\.}
    "shadow registers" {^u_core\.(u_blitter\.u_settings|u_output_stage\.u_palette)\..*shadow}
}
set failed {}
set worst ""
foreach {signal synchronizer} {host_link_rst_n u_core.u_host_link_reset pix_link_rst_n u_core.u_pix_link_reset} {
    set driver [get_pins $synchronizer.u_cell/X]
    lassign [reset_tree $driver] clear cells other
    if {![llength $clear]} {
        puts "reset_assertion: FAIL, $signal reaches no clear pin from [get_full_name $driver]"
        exit 2
    }

    # tree insertion delay
    # Arrivals of the falling, asserting edge, from the core_clk edge at its pad and from
    # the synchronizer's mux.
    set start [get_property $driver arrival_max_fall]
    set arrivals [lsort -real [lmap pin $clear {get_property $pin arrival_max_fall}]]
    set earliest [lsort -real [lmap pin $clear {get_property $pin arrival_min_fall}]]
    puts [format "tree %s: %d clear pins, %d tree cells, %d other loads; late arrival %.3f to %.3f ns, early from %.3f ns; after the mux %.3f to %.3f ns" \
        $signal [llength $clear] [llength $cells] [dict size $other] [lindex $arrivals 0] [lindex $arrivals end] \
        [lindex $earliest 0] [expr {[lindex $arrivals 0] - $start}] [expr {[lindex $arrivals end] - $start}]]
    set depth [expr {[lindex $arrivals end] - $start}]
    if {$depth > $tree_budget} {
        lappend failed [format "%s tree %.3f ns over its budget of %.1f ns" $signal $depth $tree_budget]
    }

    # logic that the reset itself holds
    # Where the reset enters logic directly, such as the parser's read enable, that input
    # holds the gate once it is asserted. It is held at its asserted level when it arrives
    # no later than the earliest change that a cleared register can bring to the gate's
    # other inputs. Behind an inverter of the tree the asserted level is 1 and the edge
    # rises. Synthesis put one there on the derivative, whose read enable is an OR of the
    # inverted reset, and before three of release 2.0's pixel link loads.
    dict for {pin level} $other {
        set arrival [get_property $pin [expr {$level ? "arrival_max_rise" : "arrival_max_fall"}]]
        set cell [get_cells -of_objects $pin]
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        set others [lsearch -all -inline -not -exact [lmap input $inputs {get_full_name $input}] [get_full_name $pin]]
        set glitch ""
        if {[llength $others]} {
            foreach end [sta::find_timing_paths -path_delay min -through $clear -to [get_pins $others] \
                    -group_path_count 1 -endpoint_path_count 1] {
                set glitch [ns [$end data_arrival_time]]
            }
        }
        if {$glitch ne "" && $arrival > $glitch} {
            puts [format "reset_assertion: FAIL, %s reaches %s at %.3f ns, after a cleared register's change at %.3f ns" \
                $signal [get_full_name $pin] $arrival $glitch]
            exit 1
        }
        puts [format "  other load %s at %.3f ns, held at %d; earliest change from a clear pin at its other inputs %s" \
            [get_full_name $pin] $arrival $level [expr {$glitch eq "" ? "none" : "$glitch ns"}]]
    }
    dict for {pin level} $other {
        set_case_analysis $level $pin
    }

    # assertion edge
    # The worst path into each endpoint past the clear pins. Paths that end at a clear pin
    # are recovery checks, which sign-off times already. A register that the same reset
    # clears is still held at the next edge, so its inputs are left out.
    set cleared [lmap pin $clear {get_full_name [get_cells -of_objects $pin]}]
    set paths {}
    set left_out {}
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 \
            -from [get_cells $synchronizer.stage_2*] -fall_through $driver -through $clear] {
        set pin [[$end path] pin]
        if {![get_property $pin is_port]} {
            if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} continue
            if {[get_full_name [get_cells -of_objects $pin]] in $cleared} continue
        }
        set name [get_full_name $pin]
        if {[regexp $ignored $name]} {
            dict set left_out $name 1
            continue
        }
        if {![dict exists $paths $name] || [$end slack] < [[dict get $paths $name] slack]} {
            dict set paths $name $end
        }
    }
    if {![dict size $paths]} {
        puts "reset_assertion: FAIL, no path of $signal passes a clear pin; the timer may not have taken its preset and clear arcs"
        exit 2
    }
    lassign [worst_of $paths .] first count
    puts "assertion $signal: $count endpoints past the clear pins, [path_text $first]; [dict size $left_out] FIFO words and line reader data left out"
    foreach {label pattern} $protected {
        lassign [worst_of $paths $pattern] end count
        if {$end eq ""} {
            puts "  $label: no endpoint"
        } else {
            puts "  $label: $count endpoints, [path_text $end]"
        }
    }

    # failing endpoints by unit
    set failing 0
    set counts {}
    set unit_worst {}
    dict for {name end} $paths {
        if {[$end slack] >= 0} continue
        incr failing
        regexp {^[^.]+\.[^.]+} $name unit
        dict incr counts $unit
        if {![dict exists $unit_worst $unit] || [$end slack] < [dict get $unit_worst $unit]} {
            dict set unit_worst $unit [$end slack]
        }
    }
    dict for {unit count} $counts {
        puts "  failing in $unit: $count endpoints, worst [ns [dict get $unit_worst $unit]] ns"
    }
    if {$failing} {
        lappend failed "$signal $failing endpoints"
    }
    if {$worst eq "" || [$first slack] < [$worst slack]} {
        set worst $first
    }
    if {[dict size $other]} {
        unset_case_analysis [dict keys $other]
    }
}

if {[llength $failed]} {
    puts "reset_assertion: FAIL, the assertion edge misses core_clk at $period ns: [join $failed {, }]; worst [path_text $worst]"
    exit 1
}
puts "reset_assertion: PASS, the assertion edge settles within core_clk at $period ns; worst [path_text $worst]"
