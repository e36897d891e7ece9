# okenite-cg: libraries and paths for every layout stage

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD_DIR)]} {
    set build_dir $::env(FLOW_BUILD_DIR)
}
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# Settings that a speed grade or derivative may change, in the file that FLOW_GRADE
# names: the functional constraints, the hold margin of the repairs ahead of the
# post-route stage, stages of its own between the released ones, the core and a shift of
# the east SRAM column, the post-route stage's parasitics, margins and forwarded clock
# buffer, an SRAM of another size for the coverage banks with the lead of its clock, and
# the distance beyond which an SRAM clock tap takes a stronger buffer, whether tie nets
# stay whole through global placement and how far the routing stage lets a tie stand from
# its loads, whether the clock tree stage repairs hold ahead of setup, and the reach in um
# of the post-route stage's split of clock nets over their slew limit.
set func_sdc constraints/func.sdc
set early_hold_margin 0.1
set stage_inputs {}
set east_column_shift 0.0
set eco_parasitics {}
set eco_setup_margin 0.0
set eco_hold_margin 0.1
set forwarded_clock_buffer 0
set sram_clock_lead 0.5
set bank_sram {}
set bank_clock_lead $sram_clock_lead
set sram_tap_reach Inf
set whole_tie_nets 0
set tie_reach 60.0
set hold_before_setup 0
set clock_split_reach 200.0
if {[info exists ::env(FLOW_GRADE)]} {
    source $::env(FLOW_GRADE)
}
set sram_masters [list $sram]
if {$bank_sram ne ""} {
    lappend sram_masters $bank_sram
}

# Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry the grid.
set signal_layers {Metal1 Metal5}

set_thread_count 8

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}

# Stages from the clock tree on repair hold at the fast corner too. They name their
# corners before sourcing this file, since corners can't be added once a library is read.
set corner_libraries [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C] \
    typ [list sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C]]
foreach master $sram_masters {
    dict lappend corner_libraries slow ${master}_slow_1p08V_125C
    dict lappend corner_libraries typ ${master}_typ_1p20V_25C
    dict lappend corner_libraries fast ${master}_fast_1p32V_m55C
}
if {[info exists corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [dict get $corner_libraries $corner] {
            read_liberty -corner $corner $platform/lib/$library.lib
        }
    }
} else {
    foreach library [dict get $corner_libraries slow] {
        read_liberty $platform/lib/$library.lib
    }
}

# Read the previous stage's DEF, the functional constraints and the wire values. A
# constraint that names nothing only warns in the timer, so any warning while reading
# the constraints stops the stage.
proc load_stage {name} {
    global build_dir platform signal_layers func_sdc
    read_def $build_dir/$name.def
    set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
    sta::redirect_string_begin
    read_sdc $func_sdc
    set messages [sta::redirect_string_end]
    if {[regexp {WARNING|Error} $messages]} {
        puts $messages
        error "$func_sdc does not read cleanly"
    }
    source $platform/setRC.tcl
    keep_fixed_cells

    # Repairs must not take pads, clock gates or the signal-hold cell for buffers.
    set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
}

# Pads, SRAMs, clock gates and the video pad muxes are placed or chosen by hand, so no
# repair may resize, buffer across or remove them. The wire from each video mux to its pad
# stays bare too, so that data and forwarded clock leave through the same cells. DEF does
# not keep these marks.
proc keep_fixed_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isPad] || [$master isBlock] || [$master isCover]
            || [$master getName] in {sg13g2_slgcp_1 sg13g2_mux2_2} && [string match *u_cell [$inst getName]]} {
            $inst setDoNotTouch 1
        }
        if {[$master getName] eq "sg13g2_mux2_2" && [string match *u_cell [$inst getName]]} {
            [[$inst findITerm X] getNet] setDoNotTouch 1
        }

        # The reset trees keep their shape: repairs may buffer their wires, but not
        # resize or remove their buffers.
        if {[regexp {^reset_[a-z_]+_(top|l[0-9]+_[0-9]+)$} [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# Setup slack of each path group (one for each clock, plus the bounded crossings and the
# recovery checks): the worst and the sum of the negative ones, from its endpoint list.
proc report_group_slacks {} {
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 1 -format end
    set text [sta::redirect_string_end]
    set groups [regexp -all -inline -line {^max_delay/setup group (.+)$} $text]
    foreach {line group} $groups {
        sta::redirect_string_begin
        report_checks -path_delay max -path_group [list $group] -group_path_count 1000000 \
            -endpoint_path_count 1 -format end -digits 3
        set text [sta::redirect_string_end]
        set worst ""
        set total 0.0
        set endpoints 0
        foreach line [split $text "\n"] {
            if {[regexp {^\S.*\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> required arrival slack]} {
                incr endpoints
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                }
            }
        }
        if {$worst eq ""} {
            puts [format "slack %-14s no timed endpoints" $group]
        } else {
            puts [format "slack %-14s WNS %8.3f ns  TNS %10.3f ns  endpoints %d" $group $worst $total $endpoints]
        }
    }
}

# The stage that a stage reads: its usual one, unless the grade puts one of its own in
# between.
proc stage_input {stage usual} {
    if {[dict exists $::stage_inputs $stage]} {
        return [dict get $::stage_inputs $stage]
    }
    return $usual
}

# Write this stage's DEF for the next one, and its database.
proc save_stage {name} {
    global build_dir
    write_def $build_dir/$name.def
    write_db $build_dir/$name.odb
}
