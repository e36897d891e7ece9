"""Timer sessions of the final layout for the own checks, one corner and mode at a time."""

import common


def arguments(parser):
    parser.add_argument("--def", dest="layout", help="layout (default: the final DEF of the sign-off configuration)")
    parser.add_argument("--spef", default=common.SIGNOFF_OUTPUT / "parasitics",
                        help="folder of the sign-off parasitics, CORNER.spef (default: the last sign-off run's)")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from the placement instead, for a layout that is not routed yet")
    parser.add_argument("--edit", help="a script that changes the design before it is timed (fault cases)")
    parser.add_argument("--sdc", action="append", default=[], help="one more constraint file, read after each mode's own")
    parser.add_argument("--timer", help="the timer's command line (default: $LAYOUT)")
    parser.add_argument("--seconds", type=int, default=1200, help="time limit of one session")


def source(arguments):
    """What the parasitics came from, for the result line."""
    layout = common.shown(arguments.layout or common.final_file("def"))
    return f"{layout} with {'placement estimates' if arguments.estimate else 'the parasitics in ' + common.shown(arguments.spef)}"


def session(arguments, name, corner, mode, environment=None):
    """Run signoff/checks/NAME.tcl on the layout and return the lines that it printed."""
    layout = common.existing(arguments.layout or common.final_file("def"))
    sdc = [common.existing(path) for path in common.modes()[mode]] + [common.existing(path) for path in arguments.sdc]
    environment = {
        **(environment or {}),
        "CHECK_LEFS": " ".join(str(path) for path in common.lef_paths()),
        "CHECK_LIBS": " ".join(str(path) for path in common.liberty_paths(corner)),
        "CHECK_DEF": str(layout),
        "CHECK_SDC": " ".join(str(path) for path in sdc),
    }
    if arguments.estimate:
        environment["CHECK_ESTIMATE"] = "1"
    else:
        environment["CHECK_SPEF"] = str(common.existing(common.pathlib.Path(arguments.spef) / f"{corner}.spef"))
    if arguments.edit:
        environment["CHECK_EDIT"] = str(common.existing(arguments.edit))
    folder = common.folder(name)
    script = f"signoff/checks/{name}.tcl"
    log = folder / f"{mode}_{corner}.log"
    output = common.run(common.tool("LAYOUT", arguments.timer) + [script], log, arguments.seconds, environment)
    lines = output.splitlines()
    if "measured" not in lines:
        raise common.CannotRun(f"the timer stopped before the measurement ended; see {common.shown(log)}")
    return lines
