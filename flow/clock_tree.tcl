# okenite-cg clock trees, early taps and timing repair behind them

set corners {slow fast}
source flow/setup.tcl
source flow/timing.tcl
source tools/layout_options.tcl
load_stage placed

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Pins of fixed cells are moved with their mark lifted for the moment.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne ""} {
        $iterm connect $net
    }
    $inst setDoNotTouch 1
}

# taps off the trees
# The forwarded clock's pad mux and the SRAM clock pins come off the clock nets while the
# trees are built, so that each tree balances its registers alone. Both go back on at an
# earlier point of their tree below.
set pixel_root [[[$block findInst u_pad_pix_clk] findITerm p2c] getNet]
set core_root [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set forward_pin [[$block findInst u_mux_vid_clk.u_cell] findITerm A0]
move_pin $forward_pin ""
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins [$inst findITerm A_CLK]
        move_pin [$inst findITerm A_CLK] ""
    }
}

# trees
# The tree is built from drive strengths up to 8. A 16-drive inverter high in the core
# tree drew 50 uA through its supply pin, and the Metal1 rail beside it reached 79% of
# the current limit at 1.25 times the peak power, over the 70% target.
estimate_parasitics -placement
set_dont_use {sg13g2_inv_16 sg13g2_buf_16}
clock_tree_synthesis -sink_clustering_size 8 {*}$clock_tree_options
unset_dont_use {sg13g2_inv_16 sg13g2_buf_16}

# pixel tree delay
# vid_clk_out leaves from the root of the pixel tree, right behind the pix_clk pad, and
# the tree below it is delayed until the video output registers are clocked 2 ns (slow
# corner) after that tap. The forwarded clock then leads its data, so falling data can't
# change at the pins before the clock edge at the fast corner (the specification,
# section Floorplan and clocking). The delay cells stand at the root, so the insertion
# to every pixel register grows alike and stays under its 3.5 ns.
set tree_inputs {}
foreach iterm [$pixel_root getITerms] {
    if {[$iterm isInputSignal]} {
        lappend tree_inputs "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
move_pin $forward_pin $pixel_root

proc forward_lead {} {
    estimate_parasitics -placement
    set tap [rise_arrival u_mux_vid_clk.u_cell/A0 pix_clk slow]
    set registers [dict values [register_latencies pix_clk slow]]
    expr {[mean $registers] - ([lindex $tap 0] + [lindex $tap 1]) / 2.0}
}

set forward_target 2.0
set lead [forward_lead]
puts [format "pixel tree: lead of the tree over the tap %.3f ns before delay" $lead]
set delays 0
foreach cell {sg13g2_dlygate4sd3_1 sg13g2_buf_2} {
    while 1 {
        set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins $tree_inputs] \
            -buffer_name pix_clk_delay -net_name pix_clk_delay]
        set next [forward_lead]
        if {$next > $forward_target + 0.05} {
            remove_buffers [list $delay]
            set lead [forward_lead]
            break
        }
        set lead $next
        incr delays
    }
}
puts [format "pixel tree: %d delay cells, lead %.3f ns" $delays $lead]

# SRAM clock taps
# Each SRAM clock pin is driven by a buffer of its own, which stands beside a net of the
# core tree and takes its clock there. The net is picked among the tree's nets that lie
# ahead of every clock gate and carry the clock unturned, near the SRAM, so that the pin
# is clocked about 0.5 ns (slow corner) before the mean register leaf. The read data then
# has 0.5 ns more before its register, and the SRAM inputs need less hold buffering. The
# buffer keeps the wire to the SRAM off the tree. Coverage banks of another size may
# take their clock earlier still (bank_clock_lead).
estimate_parasitics -placement
set core_mean [mean [dict values [register_latencies core_clk slow]]]
set tree_nets {}
set search [list $core_root]
while {[llength $search]} {
    set net [lindex $search 0]
    set search [lrange $search 1 end]
    set driver [$net getFirstOutput]
    if {$net ne $core_root} {
        set arrival [rise_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" core_clk slow]
        if {$arrival ne ""} {
            lassign [$driver getAvgXY] found x y
            lappend tree_nets [list $net [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}] $x $y]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend search [$output getNet]
                }
            }
        }
    }
}

proc sram_latency {iterm} {
    estimate_parasitics -placement
    set arrival [rise_arrival "[[$iterm getInst] getName]/A_CLK" core_clk slow]
    expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}
}

# A buffer beside the tree net's driver takes the clock there and drives the SRAM pin, an
# 8-drive one where the pin lies beyond sram_tap_reach.
proc hang_sram {iterm net x y} {
    global block dbu sram_tap_reach
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set master sg13g2_buf_4
    if {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) > $sram_tap_reach} {
        set master sg13g2_buf_8
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_clock_tap]
    set output [odb::dbNet_create $block ${name}_clock]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $output setSigType CLOCK
    move_pin $iterm $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc unhang_sram {iterm buffer} {
    set output [[$buffer findITerm X] getNet]
    move_pin $iterm ""
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

proc load_count {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The buffer and its wire are first taken as 0.2 ns, then as measured on the last try.
# Up to three nets are tried for each SRAM, and the best one is kept. A net that already
# drives eight loads, Liberty's fanout limit, takes no tap.
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set lead $sram_clock_lead
    if {[[[$iterm getInst] getMaster] getName] eq $bank_sram} {
        set lead $bank_clock_lead
    }
    set sram_target [expr {$core_mean - $lead}]
    set buffer_delay 0.2
    set tried {}
    set best ""
    for {set try 0} {$try < 3} {incr try} {
        set choice ""
        foreach candidate $tree_nets {
            lassign $candidate net arrival x y
            if {$net in $tried || [load_count $net] >= 8} continue
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set cost [expr {abs($arrival + $buffer_delay - $sram_target) + $distance * 0.0005}]
            if {$choice eq "" || $cost < [lindex $choice 0]} {
                set choice [list $cost {*}$candidate]
            }
        }
        lassign $choice cost net arrival x y
        lappend tried $net
        set buffer [hang_sram $iterm $net $x $y]
        set latency [sram_latency $iterm]
        unhang_sram $iterm $buffer
        set buffer_delay [expr {$latency - $arrival}]
        set error [expr {abs($latency - $sram_target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net $x $y $latency]
        }
        if {$error < 0.03} break
    }
    lassign $best error net x y latency
    hang_sram $iterm $net $x $y
    puts [format "SRAM tap: %s from %s, lead %.3f ns" [[$iterm getInst] getName] [$net getName] \
        [expr {$core_mean - $latency}]]
}

# timing behind the tree
# Setup repair also pads the hold misses that it meets. Where a miss comes from a shared
# input, such as a reset pad in shift mode, it pads the register's D pin, and the hold
# repair after it then pads the shared net as well, which leaves the first cells on the
# register's setup path for nothing. A grade can repair hold first.
time_both_modes
estimate_parasitics -placement
if {$hold_before_setup} {
    repair_timing -hold -hold_margin $early_hold_margin
}
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin $early_hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_taps slow
report_clock_taps fast
foreach scene {slow fast shift_slow shift_fast} {
    report_corner_slacks $scene
}
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end

save_stage cts
