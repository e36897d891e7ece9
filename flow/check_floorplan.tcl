# okenite-cg: hold a placed layout to the floorplan and scan targets
#
# The layout's DEF is named by CHECK_DEF (the placed design by default). The check prints
# one line for each miss and ends with an error if there is any. A utilization over the
# target is printed as a listed miss instead when the pending list (signoff/pending, or
# CHECK_PENDING) has the row that CHECK_UTILIZATION_ROW names for the level.

source flow/setup.tcl
source flow/pads.tcl
source flow/scan_trace.tcl

set def $build_dir/placed.def
if {[info exists ::env(CHECK_DEF)]} {
    set def $::env(CHECK_DEF)
}
read_def $def
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0
set listed 0

set pending_file signoff/pending
if {[info exists ::env(CHECK_PENDING)]} {
    set pending_file $::env(CHECK_PENDING)
}

proc pending_row {name} {
    global pending_file
    if {![file readable $pending_file]} {
        return 0
    }
    set stream [open $pending_file]
    set rows [split [read $stream] "\n"]
    close $stream
    foreach row $rows {
        if {[lindex [split $row] 0] eq $name} {
            return 1
        }
    }
    return 0
}

proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

# Overlap of two boxes {x0 y0 x1 y1} in square microns.
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

proc box_of {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set core [box_of [$block getCoreArea]]
set die [box_of [$block getDieArea]]
lassign $core core_left core_bottom core_right core_top

# targets
set halo 20.0
set band 60.0
set north_band 180.0
if {[info exists check_north_band]} {
    set north_band $check_north_band
}
set spine 100.0
set channel 100.0
set utilization_limit 52.0
set row_plan {
    A outline_store {}            R0
    B bank_0        bank_1        MX
    C bank_2        bank_3        R0
    D bank_4        bank_5        MX
    E bank_6        bank_7        R0
    F line_buffer_0 line_buffer_1 MX
}

# SRAMs: found by master, named by unit
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set name [$inst getName]
    if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
        dict set srams bank_$index $inst
    } elseif {[regexp {g_line_buffer\\?\[(\d+)\\?\]} $name -> index]} {
        dict set srams line_buffer_$index $inst
    } elseif {[regexp {u_outline_store} $name]} {
        dict set srams outline_store $inst
    } else {
        miss "SRAM $name belongs to no unit of the plan"
    }
}
if {[dict size $srams] != 11} {
    miss "[dict size $srams] SRAMs found, the plan has 11"
}

# rows, orientation and halos
# Pins face south in R0 and north in MX. A halo is the pinless edges grown by 20 um.
set halos {}
set previous_bottom ""
set previous_orientation ""
foreach {row west east orientation} $row_plan {
    set bottoms {}
    set tops {}
    foreach {key column} [list $west west $east east] {
        if {$key eq "" || ![dict exists $srams $key]} continue
        set inst [dict get $srams $key]
        set box [box_of [$inst getBBox]]
        lassign $box left bottom right top
        if {[$inst getOrient] ne $orientation} {
            miss "$key in row $row is [$inst getOrient], the plan has $orientation"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            miss "$key is not fixed in place"
        }
        if {$left < $core_left || $right > $core_right || $bottom < $core_bottom || $top > $core_top} {
            miss "$key lies outside the core"
        }
        set middle [expr {($core_left + $core_right) / 2.0}]
        if {$column eq "west" && $right + $halo + $spine / 2.0 > $middle + 0.01} {
            miss "$key leaves less than half the spine west of the middle"
        }
        if {$column eq "east" && $left - $halo - $spine / 2.0 < $middle - 0.01} {
            miss "$key leaves less than half the spine east of the middle"
        }
        if {$left - $halo - $core_left < $band || $core_right - $right - $halo < $band} {
            if {$column eq "west" && $left - $halo - $core_left < $band} {
                miss "$key leaves a west band under $band um"
            }
            if {$column eq "east" && $core_right - $right - $halo < $band} {
                miss "$key leaves an east band under $band um"
            }
        }
        if {[$inst getOrient] eq "R0"} {
            set keepout [list [expr {$left - $halo}] $bottom [expr {$right + $halo}] [expr {$top + $halo}]]
        } else {
            set keepout [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] $top]
        }
        dict set halos $key $keepout
        lappend bottoms $bottom
        lappend tops $top
    }
    if {![llength $bottoms]} continue
    if {[llength [lsort -unique -real $bottoms]] > 1} {
        miss "the strips of row $row are not level"
    }
    set bottom [lindex $bottoms 0]
    set top [tcl::mathfunc::max {*}$tops]
    if {$row eq "A" && $core_top - $top - $halo < $north_band} {
        miss "the north band is under $north_band um"
    }
    if {$previous_bottom ne ""} {
        set gap [expr {$previous_bottom - $top}]
        if {$previous_orientation eq "R0" && $orientation eq "MX" && $gap < $channel} {
            miss "the channel above row $row is [format %.1f $gap] um, under $channel um"
        }
        if {$previous_orientation eq "MX" && $orientation eq "R0" && $gap < 2 * $halo} {
            miss "rows above and at $row stand [format %.1f $gap] um apart, under two halos"
        }
        if {$previous_orientation eq $orientation} {
            miss "row $row has the orientation of the row above it, so their pins can't face"
        }
    }
    set previous_bottom $bottom
    set previous_orientation $orientation
}
if {[dict exists $srams line_buffer_0]} {
    if {[lindex [box_of [[dict get $srams line_buffer_0] getBBox]] 1] - $halo - $core_bottom < $band} {
        miss "the south band is under $band um"
    }
}

# macros are legal
set grid [[ord::get_db_tech] getManufacturingGrid]
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $blocks {
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        miss "[$inst getName] is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $blocks]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
        if {[overlap [box_of [[lindex $blocks $i] getBBox]] [box_of [[lindex $blocks $j] getBBox]]] > 0} {
            miss "[[lindex $blocks $i] getName] overlaps [[lindex $blocks $j] getName]"
        }
    }
}

# keep-outs
# Every halo is covered by placement blockages, and no standard cell enters one.
set blockages [lmap blockage [$block getBlockages] {box_of [$blockage getBBox]}]
dict for {key keepout} $halos {
    set covered 0.0
    foreach blockage $blockages {
        set covered [expr {$covered + [overlap $keepout $blockage]}]
    }
    lassign $keepout x0 y0 x1 y1
    if {$covered < ($x1 - $x0) * ($y1 - $y0) - 1.0} {
        miss "the halo of $key is not covered by blockages"
    }
}
set cell_area 0.0
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    if {[$inst getPlacementStatus] eq "NONE"} {
        miss "[$inst getName] is not placed"
        continue
    }
    set box [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {![string match spare_* [$inst getName]]} {
        set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    dict for {key keepout} $halos {
        if {[overlap $box $keepout] > 0} {
            dict lappend intruders $key [$inst getName]
        }
    }
}
dict for {key names} $intruders {
    miss "[llength $names] cells lie in the halo of $key, such as [lindex $names 0]"
}

# utilization
# Standard cells over the core that the SRAMs and their halos leave, spare groups left
# out as the utilization target has them.
set taken 0.0
dict for {key keepout} $halos {
    set taken [expr {$taken + [overlap $keepout $core]}]
}
set free [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $taken}]
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2)" $utilization $cell_area $free]
if {$utilization > $utilization_limit} {
    set text [format "utilization %.1f%% is over %.0f%%" $utilization $utilization_limit]
    if {[info exists ::env(CHECK_UTILIZATION_ROW)] && [pending_row $::env(CHECK_UTILIZATION_ROW)]} {
        puts "LISTED $text, a miss that $pending_file lists as $::env(CHECK_UTILIZATION_ROW)"
        incr listed
    } else {
        miss $text
    }
}

# pads: side, order and supplies
# Each side's pads must stand in the designed order, none abutting the next.
lassign $die die_left die_bottom die_right die_top
set pads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad] || [[$inst getMaster] getName] eq "sg13g2_Corner"} continue
    if {[[$inst getMaster] getType] eq "PAD_SPACER"} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set side [lindex [lsort -real -index 1 [list \
        [list west [expr {$x - $die_left}]] [list east [expr {$die_right - $x}]] \
        [list south [expr {$y - $die_bottom}]] [list north [expr {$die_top - $y}]]]] 0 0]
    dict lappend pads $side [list [$inst getName] [expr {$side in {north south} ? $x : $y}] $x0 $y0 $x1 $y1]
}
foreach side {west north east south} {
    set placed [lsort -real -index 1 [expr {[dict exists $pads $side] ? [dict get $pads $side] : {}}]]
    set names [lmap entry $placed {lindex $entry 0}]
    set order [list {*}$pad_order($side)]
    if {$names ne $order} {
        miss "the $side pads stand as {$names}, the order is {$order}"
    }
    foreach kind {vdd vss iovdd iovss} {
        if {![llength [lsearch -all -glob $names u_pad_${kind}_${side}_*]]} {
            miss "the $side side has no [string toupper $kind] pad"
        }
    }
    for {set i 1} {$i < [llength $placed]} {incr i} {
        lassign [lindex $placed [expr {$i - 1}]] name_a - ax0 ay0 ax1 ay1
        lassign [lindex $placed $i] name_b - bx0 by0 bx1 by1
        if {($side in {north south} && $bx0 - $ax1 < 0.999) || ($side in {east west} && $by0 - $ay1 < 0.999)} {
            miss "$name_a abuts $name_b"
        }
    }
}
set supply_count {vdd 6 vss 6 iovdd 6 iovss 6}
dict for {kind count} $supply_count {
    set found 0
    dict for {side entries} $pads {
        incr found [llength [lsearch -all -glob [lmap entry $entries {lindex $entry 0}] u_pad_${kind}_*]]
    }
    if {$found != $count} {
        miss "$found [string toupper $kind] pads, the plan has $count"
    }
}

# ports: each on the side of its pad, no higher than Metal5
set top_layer [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
                miss "port [$bterm getName] lies on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_layer} {
            miss "net [$net getName] is wired on [[$shape getTechLayer] getName]"
            break
        }
    }
}
if {[lindex $signal_layers 1] ne "Metal5"} {
    miss "the flow routes signals up to [lindex $signal_layers 1], the plan stops at Metal5"
}

# supplies
# Every supply pin is on a net of its kind.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            miss "[$inst getName]/[[$iterm getMTerm] getName] is on no supply"
        } elseif {[$net getSigType] ne $kind} {
            miss "[$inst getName]/[[$iterm getMTerm] getName] is a $kind pin on [$net getName]"
        }
    }
}

# scan chains
# Trace each chain from its scan input pad to its scan mux, through any buffers. Spare
# groups hold registers that no chain takes.
set domains {}
set flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $master]} {
        miss "[$inst getName] is a flip-flop without scan"
    }
    if {$master ni $scan_masters} continue
    dict set domains [$inst getName] [domain_of $inst]
    incr flops
}
set chain_domain {0 host 1 pixel}
set visited {}
set core_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set expected [expr {[dict exists $chain_domain $chain] ? [dict get $chain_domain $chain] : "core"}]
    set net [[[$block findInst u_pad_host_data_$chain] findITerm p2c] getNet]
    set mux [$block findInst "g_fill_mux\\\[$chain\\\].u_mux.u_cell"]
    set length 0
    set last ""
    set foreign {}
    while 1 {
        set next {}
        set ends 0
        foreach load [loads_of $net] {
            set inst [$load getInst]
            if {[[$load getMTerm] getName] eq "SCD"} {
                lappend next $inst
            } elseif {$inst eq $mux && [[$load getMTerm] getName] eq "A1"} {
                set ends 1
            }
        }
        if {[llength $next] + $ends > 1} {
            miss "chain $chain forks after $length registers"
            break
        }
        set next [lindex $next 0]
        if {$ends} break
        if {$next eq ""} {
            miss "chain $chain stops after $length registers"
            break
        }
        set name [$next getName]
        if {[dict exists $visited $name]} {
            miss "chain $chain runs into $name a second time"
            break
        }
        dict set visited $name $chain
        if {[dict get $domains $name] ne $expected} {
            lappend foreign $name
        }
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {[llength $foreign]} {
        miss "chain $chain, of the $expected domain, holds [llength $foreign] registers of other domains, such as [lindex $foreign 0]"
    }
    if {$last ne "" && [first_stage $last $domains]} {
        miss "chain $chain ends on the first synchronizer stage [$last getName]"
    }
    if {$expected eq "core"} {
        lappend core_lengths $length
    }
    puts "chain $chain: $expected, $length registers"
}
if {[dict size $visited] != $flops} {
    miss "[expr {$flops - [dict size $visited]}] of $flops scan registers are on no chain"
}
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    miss "core chains range from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] registers"
}

if {$misses} {
    error "$misses floorplan or scan misses in $def"
}
if {$listed} {
    puts "floorplan and scan targets met in $def, but for $listed listed miss"
} else {
    puts "floorplan and scan targets met in $def"
}
