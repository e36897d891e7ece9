# okenite-cg: setup cost of a core period, from the project root: SIGNOFF_CONFIG=signoff/okenite135.toml DEF=L.def [SPEF=slow.spef] SDC=constraints/func135.sdc LIBS="CELLS.lib PADS.lib SRAMS.lib" $LAYOUT flow/grade_cost.tcl

# The path groups of the report are set up by its own script, which loads the layout and
# prints its lines at setup first. The rows of this script follow them, each with the
# worst slack, the endpoints, those that fail and their summed negative slack.

# LEF of the cells, pads and every SRAM master that the sign-off configuration names
set ::env(CHECK_LEFS) [exec python3 -c {
import sys
sys.path.insert(0, "signoff/checks")
import common
print(*common.lef_paths())
}]
set ::env(CHECK_LIBS) $::env(LIBS)
set ::env(CHECK_DEF) $::env(DEF)
# Without SPEF the layout is timed on placement estimates.
if {[info exists ::env(SPEF)]} {
    set ::env(CHECK_SPEF) $::env(SPEF)
}
set ::env(CHECK_SDC) $::env(SDC)
set ::env(PATH_GROUPS_CHECK) setup
source flow/path_groups.tcl

puts "core_clk period [get_property [get_clocks core_clk] period]"

proc cost {label kinds arguments} {
    set worst {}
    foreach end [search max $arguments] {
        set pin [[$end path] pin]
        if {$kinds ne "any" && [endpoint_kind $pin] ni $kinds} continue
        set name [get_full_name $pin]
        if {![dict exists $worst $name] || [$end slack] < [[dict get $worst $name] slack]} {
            dict set worst $name $end
        }
    }
    if {![dict size $worst]} {
        emit cost $label "finds no path"
        return
    }
    set failing 0
    set total 0.0
    set first ""
    dict for {name end} $worst {
        set slack [$end slack]
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        if {$first eq "" || $slack < [$first slack]} {
            set first $end
        }
    }
    emit cost $label [format %.3f [expr {[$first slack] * 1e9}]] [dict size $worst] $failing \
        [format %.3f [expr {$total * 1e9}]] [shown [get_property $first startpoint]] [shown [[$first path] pin]]
}

# report groups
foreach group $groups {
    lassign $group name kinds arguments
    cost $name $kinds $arguments
}
cost "every endpoint" any {}

# scan converter's flattener
set flattener [named_registers core_clk {^u_core\.u_scan_converter\.u_flattener\.}]
puts "flattener registers [llength $flattener]"
cost "into the flattener" {D SCD GATE} [list -to $flattener]
cost "out of the flattener" {D SCD GATE} [list -from $flattener]

# each SRAM's read registers
foreach sram [lsort -dictionary [lmap cell $srams {get_full_name $cell}]] {
    cost "read of $sram" {D} [list -from [get_cells $sram]]
}

# every failing endpoint
foreach end [search max {-slack_max 0}] {
    emit failing [format %.3f [expr {[$end slack] * 1e9}]] [shown [get_property $end startpoint]] [shown [[$end path] pin]]
}
puts "grade_cost done"
