# okenite-cg: tie nets of a layout
#
# Every tie net must have one tie cell, no buffer or inverter behind it, and its loads
# beside it. Reads the DEF named by CHECK_DEF, prints one line for each miss and ends with
# an error if there is any. TIE_REACH sets how far in microns a load may stand from its tie.

source flow/setup.tcl

read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

# Detailed placement's repair_design shares a tie among loads up to about 70 um apart.
set reach 80.0
if {[info exists ::env(TIE_REACH)]} {
    set reach $::env(TIE_REACH)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0

proc miss {text} {
    global misses
    if {$misses < 20} {
        puts "MISS $text"
    }
    incr misses
}

# where a pin stands, its shapes' mean for an SRAM's or a pad's pin
proc place_of {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# A spare cell's tied input is a load like any other: its buffer drives nothing.
set ties 0
set loads 0
set farthest 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    incr ties
    set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    set net [$output getNet]
    if {$net eq "NULL"} {
        miss "[$inst getName] drives nothing"
        continue
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1 || [llength [$net getBTerms]]} {
        miss "[$net getName] has $drivers drivers and [llength [$net getBTerms]] ports"
    }
    lassign [place_of $output] tie_x tie_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_master [[$load getMaster] getName]
        incr loads
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $load_master] && ![string match spare_* [$load getName]]} {
            miss "[$net getName] from [$inst getName] feeds $load_master [$load getName]"
        }
        lassign [place_of $iterm] load_x load_y
        set distance [expr {abs($load_x - $tie_x) + abs($load_y - $tie_y)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $reach} {
            miss [format "%s from %s reaches %s/%s %.1f um away" [$net getName] [$inst getName] \
                [$load getName] [[$iterm getMTerm] getName] $distance]
        }
    }
}

puts [format "ties: %d tie cells, %d loads, farthest load %.1f um (at most %g)" $ties $loads $farthest $reach]
if {$misses} {
    error "$misses tie net misses"
}
