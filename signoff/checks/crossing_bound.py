#!/usr/bin/env python3
"""Every max-delay bound between two clocks, as the timer holds it, within the core clock's period."""

import argparse

import common

# The bounds and periods do not depend on the corner, so one corner is read.
CORNER = "slow_1p08V_125C"

# The timer's script, written into the check's build folder for each run
SCRIPT = r"""# okenite-cg: periods and max-delay bounds as the timer holds them

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
if {[info exists ::env(CHECK_NETLIST)]} {
    read_verilog $::env(CHECK_NETLIST)
    link_design okenite_chip
} else {
    read_def $::env(CHECK_DEF)
}
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}

foreach clock [all_clocks] {
    puts "period [get_name $clock] [get_property $clock period]"
}

# bounds as written
# write_sdc gives each exception as the timer keeps it, after later commands have
# overridden or merged earlier ones. Its file is read back in an interpreter of its own,
# where only set_max_delay and the object finders do anything.
write_sdc -no_timestamp -digits 6 $::env(CHECK_OUTPUT)
set reader [interp create]
$reader eval {
    proc unknown {args} {}
    foreach {finder kind} {get_clocks clock get_ports port get_pins pin get_cells cell get_nets net} {
        proc $finder {args} [string map [list KIND $kind] {
            lmap name [lindex $args end] {string cat KIND: $name}
        }]
    }
    proc flat {objects} {
        set found {}
        foreach object $objects {
            if {[llength $object] > 1} {
                lappend found {*}[flat $object]
            } else {
                lappend found $object
            }
        }
        return $found
    }
    proc set_max_delay {args} {
        set ends [dict create from {} to {} through {}]
        set value ""
        for {set at 0} {$at < [llength $args]} {incr at} {
            set word [lindex $args $at]
            if {[regexp {^-(?:rise_|fall_)?(from|to|through)$} $word -> end]} {
                dict lappend ends $end {*}[flat [lindex $args [incr at]]]
            } elseif {![string match -* $word]} {
                set value $word
            }
        }
        puts "bound $value\t[dict get $ends from]\t[dict get $ends to]\t[dict get $ends through]"
    }
}
$reader eval [list source $::env(CHECK_OUTPUT)]
puts measured
"""


def session(arguments, mode, sdc):
    """(periods, bounds) of one mode: {clock: ns} and [(ns, from, to, through)] of every set_max_delay."""
    folder = common.folder("crossing_bound")
    script = folder / "crossing_bound.tcl"
    script.write_text(SCRIPT)
    environment = {
        "CHECK_LEFS": " ".join(str(path) for path in common.lef_paths()),
        "CHECK_LIBS": " ".join(str(path) for path in common.liberty_paths(CORNER)),
        "CHECK_SDC": " ".join(str(common.existing(path)) for path in sdc),
        "CHECK_OUTPUT": str(folder / f"{mode}.sdc"),
    }
    if arguments.netlist:
        environment["CHECK_NETLIST"] = str(common.existing(arguments.netlist))
    else:
        environment["CHECK_DEF"] = str(common.existing(arguments.layout or common.final_file("def")))
    log = folder / f"{mode}_{CORNER}.log"
    lines = common.run(common.tool("LAYOUT", arguments.timer) + [str(script)], log, arguments.seconds,
                       environment).splitlines()
    if "measured" not in lines:
        raise common.CannotRun(f"the timer stopped before the bounds were read; see {common.shown(log)}")
    periods = {}
    bounds = []
    for line in lines:
        if line.startswith("period "):
            _, clock, value = line.split()
            periods[clock] = float(value)
        elif line.startswith("bound "):
            value, starts, ends, through = line[6:].split("\t")
            bounds.append((float(value), starts.split(), ends.split(), through.split()))
    return periods, bounds


def clock_pairs(starts, ends):
    """(launch, capture) of each pair of two different clocks that a bound joins, or [] if it names other objects."""
    if not starts or not ends or any(not name.startswith("clock:") for name in starts + ends):
        return []
    return [(launch[6:], capture[6:]) for launch in starts for capture in ends if launch != capture]


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", help="layout (default: the final DEF of the sign-off configuration)")
    parser.add_argument("--netlist", help="a Verilog netlist to read in place of the layout")
    parser.add_argument("--mode", action="append", help="a mode to check (default: every mode of the configuration)")
    parser.add_argument("--constraints", action="append", default=[],
                        help="a constraint file read in place of each mode's own (fault cases)")
    parser.add_argument("--clock", default="core_clk", help="the clock whose period bounds every crossing")
    parser.add_argument("--timer", help="the timer's command line (default: $LAYOUT)")
    parser.add_argument("--seconds", type=int, default=600, help="time limit of one session")
    arguments = parser.parse_args()

    modes = common.modes()
    for mode in arguments.mode or []:
        if mode not in modes:
            raise common.CannotRun(f"the sign-off configuration has no mode {mode}")
    over, texts = [], []
    for mode in arguments.mode or modes:
        periods, bounds = session(arguments, mode, arguments.constraints or modes[mode])
        if arguments.clock not in periods:
            raise common.CannotRun(f"the timer holds no clock {arguments.clock} in {mode}")
        period = periods[arguments.clock]
        crossings = [(value, launch, capture, through) for value, starts, ends, through in bounds
                     for launch, capture in clock_pairs(starts, ends)]
        if not crossings:
            raise common.CannotRun(f"the timer holds no max-delay bound between two clocks in {mode}")
        print(f"{mode}: {arguments.clock} period {period:g} ns, {len(bounds)} max-delay bounds, "
              f"{len(crossings)} between two clocks:")
        for value, launch, capture, through in crossings:
            missed = value > period + 1e-6
            via = f" through {len(through)} objects" if through else ""
            print(f"  {launch} to {capture}{via}: {value:g} ns{' OVER' if missed else ''}")
            if missed:
                over.append(f"{launch} to {capture} {value:g} ns in {mode}")
        largest = max(crossings)
        texts.append(f"{mode} {len(crossings)} bounds, largest {largest[0]:g} ns ({largest[1]} to {largest[2]}) "
                     f"against {arguments.clock} at {period:g} ns")
    source = common.shown(arguments.netlist or arguments.layout or common.final_file("def"))
    if arguments.constraints:
        source += " with " + ", ".join(common.shown(path) for path in arguments.constraints)
    text = "; ".join(texts) + f"; {source}"
    if over:
        text = f"over the {arguments.clock} period: {', '.join(over)}; " + text
    return not over, text

if __name__ == "__main__":
    common.main("crossing_bound", check)
