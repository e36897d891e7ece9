#!/usr/bin/env python3
"""Worst path of each path group and the endpoints that each exception reaches, as RST tables."""

import argparse
import hashlib
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "signoff/checks"))
import common  # noqa: E402

SESSIONS = [
    ("func", "slow_1p08V_125C", "setup"),
    ("func", "fast_1p32V_m40C", "hold"),
    ("shift", "slow_1p08V_125C", "setup"),
    ("shift", "fast_1p32V_m40C", "hold"),
]
KIND_NAMES = {"D": "D", "SCD": "SCD", "RESET_B": "RESET_B", "GATE": "clock gate enable", "SRAM": "SRAM pin",
              "port": "output port"}


def session(arguments, mode, corner, check, logs):
    """Lines that flow/path_groups.tcl printed for one mode and corner."""
    environment = {
        "CHECK_LEFS": " ".join(str(path) for path in common.lef_paths()),
        "CHECK_LIBS": " ".join(str(path) for path in common.liberty_paths(corner)),
        "CHECK_DEF": str(common.existing(arguments.layout or common.final_file("def"))),
        "CHECK_SDC": " ".join(str(common.existing(path)) for path in common.modes()[mode]),
        "CHECK_SPEF": str(common.existing(pathlib.Path(arguments.signoff) / "parasitics" / f"{corner}.spef")),
        "PATH_GROUPS_CHECK": check,
    }
    if arguments.edit:
        environment["PATH_GROUPS_EDIT"] = str(common.existing(arguments.edit))
    log = logs / f"{mode}_{corner}.log"
    output = common.run(common.tool("LAYOUT", arguments.timer) + ["flow/path_groups.tcl"], log, arguments.seconds, environment)
    lines = output.splitlines()
    if "measured" not in lines:
        raise common.CannotRun(f"the timer stopped before the report ended; see {common.shown(log)}")
    return [line.split("\t") for line in lines if "\t" in line]


def sdc_lines(mode):
    """{file: lines} of a mode's constraint files and of the files that they source."""
    files, waiting = {}, list(common.modes()[mode])
    while waiting:
        path = common.existing(waiting.pop(0))
        if path in files:
            continue
        files[path] = path.read_text().splitlines()
        for line in files[path]:
            match = re.match(r"\s*source\s+(\S+)\s*$", line)
            if match:
                waiting.append(common.ROOT / match[1])
    return files


def reason(lines, number):
    """The comment above the paragraph of line number (from 0), less a bare label that heads it."""
    at = number - 1
    while at >= 0 and lines[at].strip() and not lines[at].lstrip().startswith("#"):
        at -= 1
    comment = []
    while at >= 0 and lines[at].lstrip().startswith("#"):
        comment.insert(0, lines[at].strip().lstrip("#").strip())
        at -= 1
    if len(comment) > 1 and len(comment[0].split()) <= 5 and not comment[0].endswith("."):
        comment = comment[1:]
    return " ".join(comment)


def locate(files, written):
    """(file, line number from 1, reason) of the command as written in the constraints."""
    first = written.splitlines()[0].strip() if written else ""
    found = [(path, number) for path, lines in files.items() for number, line in enumerate(lines) if line.strip() == first]
    if len(found) != 1:
        raise common.CannotRun(f"the exception '{first}' stands {len(found)} times in the constraints, not once")
    path, number = found[0]
    return path, number + 1, reason(files[path], number)


def name(text):
    return f"``{text}``"


def kinds_text(kinds):
    named = [f"{KIND_NAMES[kind]} {kinds[kind]:,}" for kind in KIND_NAMES if kind in kinds]
    others = {kind: count for kind, count in kinds.items() if kind not in KIND_NAMES}
    if others:
        detail = ", ".join(f"{kind} {count}" for kind, count in others.items())
        named.append(f"other {sum(others.values()):,} ({detail})")
    return "; ".join(named)


def table(title, header, rows, widths):
    text = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(text) + "\n"


def report():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", help="layout (default: the final DEF of the sign-off configuration)")
    parser.add_argument("--signoff", default=common.SIGNOFF_OUTPUT,
                        help="a sign-off run's folder, with parasitics/CORNER.spef and report.json (default: the last run's)")
    parser.add_argument("--edit", help="a script that changes the path groups before they are searched (fault cases)")
    parser.add_argument("--timer", help="the timer's command line (default: $LAYOUT)")
    parser.add_argument("--out", default=common.ROOT / "build/reports/path_groups.rst", help="the RST file to write")
    parser.add_argument("--seconds", type=int, default=1200, help="time limit of one session")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)
    logs = out.parent / out.stem
    logs.mkdir(exist_ok=True)

    groups, errors, exceptions, excepted = {}, [], {}, {}
    for mode, corner, check in SESSIONS:
        files = sdc_lines(mode)
        for words in session(arguments, mode, corner, check, logs):
            kind = words[0]
            if kind == "group":
                groups.setdefault(words[1], {})[mode, check] = words[3:] + [corner]
            elif kind == "error":
                groups.setdefault(words[1], {})[mode, check] = None
                errors.append(f"{words[1]} in {mode} at {corner}: {words[2]}")
            elif kind == "exception":
                path, line, text = locate(files, words[3])
                exceptions[mode, int(words[1])] = {"command": f"{words[2]} {words[4]}", "path": path, "line": line,
                                                   "reason": text, "kinds": {}}
            elif kind == "reach":
                exceptions[mode, int(words[1])]["kinds"][words[2]] = int(words[3])
            elif kind == "excepted":
                excepted[mode] = int(words[1])
    for error in errors:
        print(f"path_groups: error: {error}")
    if errors:
        raise common.CannotRun(f"{len(errors)} errors, the first: {errors[0]}")

    # worst path of each group
    rows = []
    for group, results in groups.items():
        for index, (mode, check) in enumerate((mode, check) for mode, _, check in SESSIONS):
            result = results.get((mode, check))
            if result is None:
                raise common.CannotRun(f"{group} has no result in {mode} for {check}")
            corner = result[-1].split("_")[0]
            label = f"{mode}, {check} ({corner})"
            if result[0] == "cut":
                rows.append([group if index == 0 else "", label, "cut by set_false_path -hold", "", "", "", ""])
                continue
            slack, depth, start, end, endpoints, bound = result[:6]
            slack = f"{float(slack):+.3f}" + (" (max delay)" if bound == "bound" else "")
            rows.append([group if index == 0 else "", label, slack, depth, f"{int(endpoints):,}", name(start), name(end)])
    text = [table("Worst path of each group", ["group", "mode, check", "slack, ns", "cells", "endpoints", "start", "end"],
                  rows, [14, 12, 9, 5, 7, 27, 27])]

    # endpoints of each exception
    rows, totals = [], {}
    previous = None
    for (mode, _), exception in exceptions.items():
        count = sum(exception["kinds"].values())
        totals[mode] = totals.get(mode, 0) + count
        location = f"{exception['path'].name}:{exception['line']}"
        shown_reason = "as above" if (mode, exception["reason"]) == previous else exception["reason"]
        previous = mode, exception["reason"]
        rows.append([mode, location, name(exception["command"]), f"{count:,}", kinds_text(exception["kinds"]), shown_reason])
    for mode, total in totals.items():
        rows.append([mode, "", "all exceptions", f"{total:,}", f"{excepted[mode]:,} distinct endpoints", ""])
    text.append(table("Endpoints that each exception reaches", ["mode", "line", "exception", "endpoints", "by kind", "reason"],
                      rows, [6, 10, 26, 8, 20, 30]))

    # against sign-off's own count
    summed = sum(totals.values())
    lines = {(exception["path"], exception["line"]) for exception in exceptions.values()}
    cases = sum(1 for mode in totals for lines_of_file in sdc_lines(mode).values()
                for line in lines_of_file if re.match(r"\s*set_(case_analysis|disable_timing)\b", line))
    figures = json.loads(common.existing(pathlib.Path(arguments.signoff) / "report.json").read_text())
    inputs = figures.get("inputs", {})
    figures = figures["figures"]
    signoff_count = int(figures["excepted_endpoints"])
    summary = (f"An endpoint is counted once for each exception that reaches it, in each mode, and a set_false_path -hold "
               f"reaches what the set_max_delay beside it reaches. Where an exception that names ports or pins and one "
               f"that names only clocks reach one endpoint, the first applies. Summed over both modes the exceptions reach "
               f"{summed:,} endpoints ({', '.join(f'{mode} {total:,}' for mode, total in totals.items())}), "
               f"and {' and '.join(f'{count:,} distinct ones in {mode}' for mode, count in excepted.items())}. ")
    if summed == signoff_count:
        summary += (f"That sum is sign-off's excepted_endpoints ({signoff_count:,} of {int(figures['timed_endpoints']):,} "
                    f"timed endpoints). ")
    else:
        changed = [path for path in {exception["path"] for exception in exceptions.values()}
                   if inputs.get(common.shown(path)) not in (None, hashlib.sha256(path.read_bytes()).hexdigest())]
        summary += (f"Sign-off's excepted_endpoints is {signoff_count:,} (of {int(figures['timed_endpoints']):,} timed "
                    f"endpoints), {abs(signoff_count - summed):,} {'more' if signoff_count > summed else 'fewer'} than here. ")
        if changed:
            summary += f"That run read another version of {' and '.join(common.shown(path) for path in sorted(changed))}. "
        else:
            summary += "That run read the same constraints, so the two counts differ in method. "
    if int(figures["exceptions"]) == len(lines) + cases:
        summary += (f"Its {int(figures['exceptions'])} exceptions are the {len(lines)} exception lines and {cases} "
                    f"case analysis or disabled arc lines of the constraints, each counted once.")
    else:
        summary += (f"Its {int(figures['exceptions'])} exceptions differ from the {len(lines)} exception lines and "
                    f"{cases} case analysis or disabled arc lines of these constraints.")
    text.append(summary + "\n")

    layout = common.shown(arguments.layout or common.final_file("def"))
    text.insert(0, f"Timed on {layout} with the parasitics of {common.shown(arguments.signoff)}: setup at the slow "
                   f"corner, hold at the fast one. Register names are shown without the cell type that synthesis "
                   f"appends. A crossing group starts at registers only, and a cut group has its hold paths removed "
                   f"by set_false_path -hold.\n")
    out.write_text("\n".join(text))
    return f"wrote {common.shown(out)}: {len(groups)} groups, {len(exceptions)} exceptions, {summed:,} excepted endpoints"


def main():
    try:
        text = report()
    except common.CannotRun as error:
        print(f"path_groups: FAIL, cannot run: {error}")
        sys.exit(common.CANNOT_RUN)
    print(f"path_groups: {text}")


if __name__ == "__main__":
    main()
