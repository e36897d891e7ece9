# okenite-cg reset trees

set corners {slow typ fast}
source flow/setup.tcl
load_stage spares

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Each domain's synchronized reset leaves its synchronizer through the test bypass mux
# (u_cell) and reaches thousands of clear pins and link-reset loads. Left to the repair
# pass it becomes a chain of about twenty buffers. Here every net gets a balanced tree
# instead: the loads are split by position, the wider side first, into clusters of at
# most eight (the Liberty fanout limit), each cluster gets a buffer at its centre, and
# the buffers become the loads of the next level up until eight or fewer remain on the
# synchronizer's net.
set reset_muxes {
    core u_core.u_core_reset.u_cell
    host u_core.u_host_reset.u_cell
    host_link u_core.u_host_link_reset.u_cell
    pix u_core.u_pix_reset.u_cell
    pix_link u_core.u_pix_link_reset.u_cell
}
set cluster_size 8

proc load_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Clusters of at most cluster_size loads, each {iterm x y}, by halving along the wider side.
proc clusters {loads} {
    global cluster_size
    set count [llength $loads]
    if {$count <= $cluster_size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$wide >= $tall ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set groups [expr {($count + $cluster_size - 1) / $cluster_size}]
    set first [expr {$groups / 2}]
    set split [expr {int(round($count * double($first) / $groups))}]
    concat [clusters [lrange $sorted 0 [expr {$split - 1}]]] [clusters [lrange $sorted $split end]]
}

# Each buffer is sized by the spread of its loads: a small cluster of registers takes a
# 2-drive buffer, and one whose loads lie across a unit or the core a 4- or 8-drive one.
# The link resets' few loads lie far apart, and on 2-drive leaves their trees reached
# 1.6 ns at the slow corner with a 1 ns slew at the last load.
proc cluster_master {cluster} {
    set xs [lmap load $cluster {lindex $load 1}]
    set ys [lmap load $cluster {lindex $load 2}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    if {$span <= 150.0} {
        return sg13g2_buf_2
    } elseif {$span <= 400.0} {
        return sg13g2_buf_4
    }
    return sg13g2_buf_8
}

set trees {}
set buffers_out {}
foreach {domain mux_name} $reset_muxes {
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} {
        error "no reset synchronizer mux $mux_name"
    }
    set root [[$mux findITerm X] getNet]
    set kept [$root isDoNotTouch]
    $root setDoNotTouch 0

    # The buffers that placement put on the net come out first.
    set loads {}
    set removed 0
    set search [list $root]
    while {[llength $search]} {
        set net [lindex $search 0]
        set search [lrange $search 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                lappend search [[$inst findITerm X] getNet]
                lappend buffers_out $inst
                continue
            }
            lappend loads [list $iterm {*}[load_point $iterm]]
        }
    }
    foreach load $loads {
        set iterm [lindex $load 0]
        if {[$iterm getNet] ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    foreach inst $buffers_out {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    set buffers_out {}
    set sinks [llength $loads]

    # The synchronizer and its bypass mux move to the middle of their loads. Placement
    # puts them near the reset pad and the clock, which left the link resets' trees
    # 1.4 to 1.8 ns deep on the first layouts, against their budget of 1.0 ns.
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set middle_x [expr {round($sum_x / $sinks)}]
    set middle_y [expr {round($sum_y / $sinks)}]
    regsub {\.u_cell$} $mux_name {} synchronizer
    foreach inst [$block getInsts] {
        if {$inst eq $mux || [string match "$synchronizer.stage_*" [$inst getName]]} {
            $inst setLocation $middle_x $middle_y
            $inst setPlacementStatus PLACED
        }
    }
    set level 0
    set buffers 0
    while {[llength $loads] > $cluster_size} {
        set next {}
        set index 0
        foreach cluster [clusters $loads] {
            set name reset_${domain}_l${level}_$index
            set buffer [odb::dbInst_create $block [$db findMaster [cluster_master $cluster]] $name]
            set net [odb::dbNet_create $block ${name}_net]
            set sum_x 0.0
            set sum_y 0.0
            foreach load $cluster {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $net
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {round($sum_x / [llength $cluster])}]
            set y [expr {round($sum_y / [llength $cluster])}]
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $root
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
            incr buffers
        }
        set loads $next
        incr level
    }

    # A strong buffer beside the mux drives the top of the tree, so that the mux, which
    # the flow keeps as it is, drives one short wire.
    set top [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] reset_${domain}_top]
    set top_net [odb::dbNet_create $block reset_${domain}_top_net]
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $top_net
    }
    [$top findITerm A] connect $root
    [$top findITerm X] connect $top_net
    lassign [[$mux findITerm X] getAvgXY] found x y
    $top setLocation $x $y
    $top setPlacementStatus PLACED
    incr buffers
    $root setDoNotTouch $kept
    puts [format "reset %-9s %6d loads, %d placement buffers removed, %d levels, %d buffers, %d loads on the synchronizer" \
        $domain $sinks $removed $level $buffers [llength $loads]]
    lappend trees $domain $mux_name $level
}

detailed_placement
check_placement -verbose

# insertion delay and slew
# From the bypass mux's output to the latest and the earliest load of each tree on
# placement estimates, at each corner, with the slew at that load. The latest and
# earliest paths through the tree are the recovery and removal paths, or for a link
# reset, paths on into its logic.
proc path_through {pin delay corner} {
    sta::redirect_string_begin
    report_checks -through [get_pins $pin] -path_delay $delay -scenes $corner -fields {slew} -format full -digits 3
    set text [sta::redirect_string_end]
    set root ""
    set last ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> slew delay time name]} {
            if {$name eq $pin} {
                set root $time
            } elseif {$root ne "" && $last eq ""} {
                # the first pin past the tree's own buffers is its load
                if {![string match reset_* $name]} {
                    set last [list $time $slew $name]
                }
            }
        }
    }
    if {$root eq "" || $last eq ""} {
        error "no $delay path through $pin at $corner"
    }
    lassign $last time slew name
    list [expr {$time - $root}] $slew $name
}
estimate_parasitics -placement
foreach {domain mux_name levels} $trees {
    foreach corner {slow typ fast} {
        lassign [path_through $mux_name/X max $corner] late late_slew late_pin
        lassign [path_through $mux_name/X min $corner] early early_slew early_pin
        puts [format "reset %-9s %-4s insertion %.3f to %.3f ns, slew %.3f ns at the latest load (%s)" \
            $domain $corner $early $late $late_slew $late_pin]
    }
}

save_stage reset_tree
