"""Figures of an ECO stage before and after it, and against sign-off's."""

import argparse
import json
import pathlib
import re
import sys

REVISIONS = {"platform": "0.1.3", "kit": "0.1.4"}
MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CHECKS = ["setup", "hold", "output_setup", "output_hold", "clock_slew", "tree_slew"]
LINE = re.compile(r"^timing (\S+) (\S+) (\S+) (\S+) (-?[0-9.]+) ns at (\S+)$")

# differences allowed between the stage's figures and sign-off's
TOLERANCE_NS = {"setup": 0.020, "hold": 0.005}
TITLES = {"eco_library": "Library ECO", "eco_function": "Functional ECO", "eco_metal": "Metal-only ECO",
          "eco": "Post-route ECO"}


class CannotRun(Exception):
    pass


def read_folder(folder):
    """Every figure of the timing sessions in a folder, keyed by (cells, mode, corner, check)."""
    figures = {}
    for cells in REVISIONS:
        for mode in MODES:
            for corner in CORNERS:
                log = pathlib.Path(folder) / f"{cells}_{mode}_{corner}.log"
                if not log.is_file():
                    raise CannotRun(f"{log} does not exist")
                lines = log.read_text(errors="replace").splitlines()
                if f"timing {cells} {mode} {corner} measured" not in lines:
                    raise CannotRun(f"{log} ends before its figures")
                for line in lines:
                    match = LINE.match(line)
                    if match:
                        figures[match.group(1, 2, 3, 4)] = (float(match.group(5)), match.group(6))
                for check in CHECKS:
                    if (cells, mode, corner, check) not in figures:
                        raise CannotRun(f"{log} gives no {check} figure")
    return figures


def clock_path_limit():
    text = pathlib.Path("constraints/common.sdc").read_text()
    limits = {float(value) for value in re.findall(r"set_max_transition -clock_path (\S+)", text)}
    for mode in MODES:
        text = pathlib.Path(f"constraints/{mode}.sdc").read_text()
        limits |= {float(value) for value in re.findall(r"set_max_transition -clock_path (\S+)", text)}
    if len(limits) != 1:
        raise CannotRun(f"the constraints give {len(limits)} clock-path transition limits, not one")
    return limits.pop()


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines + [rule, ""]


def figures(arguments):
    before = read_folder(arguments.before)
    after = read_folder(arguments.after)
    limit = clock_path_limit()
    log = pathlib.Path(arguments.log).read_text(errors="replace")
    changes = re.search(rf"^{arguments.stage} changes: (.*)$", log, re.M)
    if not changes:
        raise CannotRun(f"{arguments.log} has no line of changes")

    rows = []
    misses = []
    for cells, revision in REVISIONS.items():
        for mode in MODES:
            for corner in CORNERS:
                row = [f"{revision} ({cells})", mode, corner]
                for check in CHECKS:
                    old = before[cells, mode, corner, check][0]
                    new, where = after[cells, mode, corner, check]
                    row.append(f"{old:+.4f} -> {new:+.4f}")
                    if check == "clock_slew":
                        if mode == "func" and new > limit:
                            misses.append(f"{cells} {mode} {corner}: clock slew {new:.4f} ns over {limit} at {where}")
                    elif check == "tree_slew":
                        if new > limit:
                            misses.append(f"{cells} {mode} {corner}: clock tree slew {new:.4f} ns over {limit} at {where}")
                    elif new < 0:
                        misses.append(f"{cells} {mode} {corner}: {check} {new:+.4f} ns at {where}")
                rows.append(row)

    header = ["cells", "mode", "corner", "setup (ns)", "hold (ns)", "output setup (ns)", "output hold (ns)",
              "vid_clk_out c2p slew (ns)", "tree pin slew (ns)"]
    text = [f"{TITLES[arguments.stage]}: worst slacks before -> after", "", f"Changes: {changes.group(1)}", ""]
    text += table(header, rows)
    pathlib.Path(arguments.out).write_text("\n".join(text))
    print("\n".join(text))
    for miss in misses:
        print(f"eco_library_table: MISS {miss}")
    return 1 if misses else 0


def correlation(arguments):
    after = read_folder(arguments.after)
    rows = []
    misses = []
    for given in arguments.signoff:
        cells, _, path = given.partition("=")
        if cells not in REVISIONS:
            raise CannotRun(f"no cell revision named {cells}")
        path = pathlib.Path(path)
        if not path.is_file():
            raise CannotRun(f"{path} does not exist")
        report = json.loads(path.read_text())
        signed = report.get("figures", {})
        for mode in MODES:
            for corner, full in CORNERS.items():
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{full}_ns"
                    if key not in signed:
                        raise CannotRun(f"{path} has no figure {key}")
                    # sign-off's figure is the worse of the internal and the port checks
                    stage = min(after[cells, mode, corner, check][0], after[cells, mode, corner, f"output_{check}"][0])
                    difference = stage - float(signed[key])
                    within = abs(difference) <= TOLERANCE_NS[check] + 5e-5
                    rows.append([f"{REVISIONS[cells]} ({cells})", mode, corner, check, f"{stage:+.4f}",
                                 f"{float(signed[key]):+.4f}", f"{difference * 1000:+.1f}",
                                 f"{TOLERANCE_NS[check] * 1000:.0f}", "yes" if within else "NO"])
                    if not within:
                        misses.append(f"{cells} {mode} {corner} {check}: {difference * 1000:+.1f} ps")
    header = ["cells", "mode", "corner", "check", "ECO stage (ns)", "sign-off (ns)", "difference (ps)",
              "allowed (ps)", "within"]
    text = [f"{TITLES[arguments.stage]} against sign-off, worst slack of the layout after the ECO", ""] + table(header, rows)
    pathlib.Path(arguments.out).write_text("\n".join(text))
    print("\n".join(text))
    for miss in misses:
        print(f"eco_library_table: MISS {miss}")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=sorted(TITLES), default="eco_library")
    commands = parser.add_subparsers(dest="command", required=True)
    before_after = commands.add_parser("figures")
    before_after.add_argument("--before", required=True)
    before_after.add_argument("--after", required=True)
    before_after.add_argument("--log", required=True)
    before_after.add_argument("--out", required=True)
    against = commands.add_parser("correlation")
    against.add_argument("--after", required=True)
    against.add_argument("--signoff", action="append", required=True, help="CELLS=report.json")
    against.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        status = figures(arguments) if arguments.command == "figures" else correlation(arguments)
    except (CannotRun, OSError, ValueError) as error:
        print(f"eco_library_table: cannot run: {error}")
        status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
