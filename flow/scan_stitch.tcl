# okenite-cg scan insertion, part two: stitch the chains by place
#
# Chain k enters on the pad of host_data[k] and leaves on the A1 pin of the scan mux
# before vid_fill[k]. Chain 0 holds the host domain, chain 1 the pixel domain, and
# chains 2 to 15 share the core domain in equal lengths, so no chain crosses clocks.

source flow/setup.tcl
source flow/scan_trace.tcl
load_stage place_global

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Order registers along a serpentine of 50 um stripes from north to south, west to east
# on even stripes and back on odd ones.
proc serpentine {insts} {
    global die_top
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set stripe [expr {int(($die_top - $y) / 50.0)}]
        set along [expr {$stripe % 2 ? -$x : $x}]
        lappend keyed [list $stripe $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

# registers by domain
set registers {host {} pixel {} core {}}
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set domain [domain_of $inst]
    dict set domains [$inst getName] $domain
    dict lappend registers $domain $inst
}

# chains
# The core serpentine is cut into 14 equal pieces. The northernmost piece goes to the
# core scan input that sits highest on the west edge, and so on down.
set chains [dict create 0 [serpentine [dict get $registers host]] 1 [serpentine [dict get $registers pixel]]]
set core_inputs {}
for {set chain 2} {$chain < 16} {incr chain} {
    lappend core_inputs [list $chain [lindex [centre [$block findInst u_pad_host_data_$chain]] 1]]
}
set core_inputs [lmap entry [lsort -real -decreasing -index 1 $core_inputs] {lindex $entry 0}]
set ordered [serpentine [dict get $registers core]]
set count [llength $ordered]
set pieces [llength $core_inputs]
for {set piece 0} {$piece < $pieces} {incr piece} {
    set first [expr {$piece * $count / $pieces}]
    set last [expr {($piece + 1) * $count / $pieces - 1}]
    dict set chains [lindex $core_inputs $piece] [lrange $ordered $first $last]
}

set report [open $build_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    set insts [dict get $chains $chain]
    set scan_in_pad [$block findInst u_pad_host_data_$chain]
    set scan_in [[$scan_in_pad findITerm p2c] getNet]
    set mux [$block findInst "g_fill_mux\\\[$chain\\\].u_mux.u_cell"]
    if {$mux eq "NULL"} {
        error "no scan mux before vid_fill\[$chain\]"
    }

    # Run each chain in the direction that gives shorter wires to its scan pads.
    set in_place [centre $scan_in_pad]
    set out_place [centre $mux]
    set forward [expr {[distance $in_place [centre [lindex $insts 0]]] + [distance [centre [lindex $insts end]] $out_place]}]
    set backward [expr {[distance $in_place [centre [lindex $insts end]]] + [distance [centre [lindex $insts 0]] $out_place]}]
    if {$backward < $forward} {
        set insts [lreverse $insts]
    }

    # A chain must not end on a first synchronizer stage, which the crossing checks take
    # for a flop that may go metastable. Move the last register that is none to the end.
    set end [expr {[llength $insts] - 1}]
    while {$end >= 0 && [first_stage [lindex $insts $end] $domains]} {
        incr end -1
    }
    if {$end < 0} {
        error "chain $chain holds only first synchronizer stages"
    }
    set insts [concat [lreplace $insts $end $end] [list [lindex $insts $end]]]

    set previous $scan_in
    foreach inst $insts {
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The scan mux input was tied low until now. Drop the tie cell once nothing reads it.
    set scan_out [$mux findITerm A1]
    set tie [$scan_out getNet]
    $mux setDoNotTouch 0
    $scan_out disconnect
    $scan_out connect $previous
    $mux setDoNotTouch 1
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
    }

    set domain [dict get $domains [[lindex $insts 0] getName]]
    puts "scan chain $chain: $domain domain, [llength $insts] registers"
    puts $report "chain $chain $domain [llength $insts] host_data\[$chain\] vid_fill\[$chain\]"
    foreach inst $insts {
        puts $report "  [$inst getName]"
    }
}
close $report

save_stage scan_stitch
