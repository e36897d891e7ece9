#!/usr/bin/env python3
"""Changes between two revisions of a Liberty file for chosen cells, and between two OpenSTA path reports."""

import argparse
import bisect
import re
import sys
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TOKEN = re.compile(r'(?P<skip>\s+|/\*.*?\*/|\\\r?\n)|"(?P<string>(?:[^"\\]|\\.)*)"'
                   r'|(?P<word>[^\s(){}:;,"]+)|(?P<punct>[(){}:;,])|(?P<bad>.)', re.S)
PIN_LINE = re.compile(r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\(([^)]+)\)\s*$")
ADJUST_LINE = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+([a-z][a-z ]+[a-z])\s*$")

TOP = 8

# Constraint tables cross zero, so points under 1 ps are left out of the relative change.
RELATIVE_FLOOR_PS = 1.0


class Failure(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def parse_liberty(text, path):
    def fail(offset, message):
        raise Failure(f"{path}:{text.count(chr(10), 0, offset) + 1}: {message}")

    tokens = []
    for match in TOKEN.finditer(text):
        if match.lastgroup == "bad":
            fail(match.start(), "unterminated string" if match.group() == '"' else f"unexpected character {match.group()!r}")
        if match.lastgroup != "skip":
            tokens.append((match.lastgroup == "punct", match.group(match.lastgroup), match.start()))
    tokens.append((True, "end of file", len(text)))
    stack, i = [Group("", [])], 0
    while i < len(tokens) - 1:
        punct, name, offset = tokens[i]
        if (punct, name) == (True, "}") and len(stack) > 1:
            stack.pop()
            i += 1
        elif punct:
            fail(offset, f"expected a name, found {name!r}")
        elif tokens[i + 1][:2] == (True, ":"):
            if tokens[i + 2][0]:
                fail(tokens[i + 2][2], f"attribute {name} has no value")
            stack[-1].attrs[name] = tokens[i + 2][1]
            i += 3
        elif tokens[i + 1][:2] == (True, "("):
            i, args = i + 2, []
            while tokens[i][:2] != (True, ")"):
                if tokens[i][0] and tokens[i][1] != ",":
                    fail(tokens[i][2], f"unexpected {tokens[i][1]!r} in the arguments of {name}")
                args += [] if tokens[i][0] else [tokens[i][1]]
                i += 1
            if tokens[i + 1][:2] == (True, "{"):
                stack[-1].groups.append(Group(name, args))
                stack.append(stack[-1].groups[-1])
                i += 1
            else:
                stack[-1].attrs[name] = args
            i += 1
        else:
            fail(offset, f"{name} is neither an attribute nor a group")
        i += tokens[i][:2] == (True, ";")
    if len(stack) > 1:
        fail(len(text), f"end of file inside {stack[-1].kind} ({', '.join(stack[-1].args)})")
    if [group.kind for group in stack[0].groups] != ["library"] or stack[0].attrs:
        fail(0, "the file must hold exactly one library group")
    return stack[0].groups[0]


def numbers(raw, where):
    try:
        return [float(word) for text in raw for word in re.split(r"[\s,]+", text.strip()) if word]
    except ValueError as error:
        raise Failure(f"{where}: {error}") from None


def make_table(group, templates, where):
    template = templates.get(group.args[0]) if group.args else None
    if group.args and group.args[0] != "scalar" and template is None:
        raise Failure(f"{where}: unknown template {group.args[0]}")
    axes, variables = [], []
    for n in (1, 2):
        raw = group.attrs.get(f"index_{n}") or (template.attrs.get(f"index_{n}") if template else None)
        axes.append(numbers(raw, where) if raw else [0.0])
        variables.append(template.attrs.get(f"variable_{n}", "") if template and raw else "")
    values = numbers(group.attrs.get("values", []), where)
    rows, columns = len(axes[0]), len(axes[1])
    if len(values) != rows * columns:
        raise Failure(f"{where}: {len(values)} values for a {rows}x{columns} {group.kind} table")
    return {"axes": axes, "vars": variables, "grid": [values[r * columns:(r + 1) * columns] for r in range(rows)]}


def pin_caps(pin, where, fF):
    def value(name):
        raw = pin.attrs.get(name)
        return numbers(raw if isinstance(raw, list) else [raw], where) if raw is not None else []
    nominal, caps = value("capacitance"), {}
    for edge in ("rise", "fall"):
        bounds = value(f"{edge}_capacitance_range") or value(f"{edge}_capacitance") * 2 or nominal * 2
        if len(bounds) != 2:
            return None
        caps[edge] = (bounds[0] * fF, bounds[1] * fF)
    caps["cap"] = nominal[0] * fF if nominal else (caps["rise"][0] + caps["fall"][0]) / 2
    return caps


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}") from None


def read_liberty(path):
    library = parse_liberty(read_text(path), path)

    # units
    time = re.fullmatch(r"([\d.]+)\s*(ps|ns|us)", library.attrs.get("time_unit", ""))
    load = library.attrs.get("capacitive_load_unit", [])
    if not time or len(load) != 2 or load[1].lower() not in ("ff", "pf"):
        raise Failure(f"{path}: time_unit or capacitive_load_unit missing or not understood")
    ps = float(time[1]) * {"ps": 1, "ns": 1e3, "us": 1e6}[time[2]]
    fF = float(load[0]) * {"ff": 1, "pf": 1e3}[load[1].lower()]

    # cells
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
    cells = {}
    for cell in library.children("cell"):
        pins, arcs = {}, {}
        for pin in cell.children("pin") + [p for bus in cell.children("bus", "bundle") for p in bus.children("pin")]:
            for name in pin.args:
                where = f"{path}: {cell.args[0]}/{name}"
                if caps := pin_caps(pin, where, fF):
                    pins[name] = caps
                for timing in pin.children("timing"):
                    arc = (name, timing.attrs.get("related_pin", ""), timing.attrs.get("timing_type", "combinational"),
                           timing.attrs.get("timing_sense", ""))
                    for table in timing.children(*TABLES):
                        variants = arcs.setdefault(arc + (table.kind,), {})
                        when = timing.attrs.get("when", "")
                        while when in variants:
                            when += "+"
                        variants[when] = make_table(table, templates, where)
        cells[cell.args[0]] = {"pins": pins, "arcs": arcs}
    revision = library.attrs.get("revision", "?").strip("$ ").replace("Revision: ", "")
    return {"path": path, "revision": revision, "ps": ps, "fF": fF, "cells": cells}


def lookup(table, x, y):
    def bracket(axis, v):
        if len(axis) == 1:
            return 0, 0, 0.0
        i = min(max(bisect.bisect_right(axis, v) - 1, 0), len(axis) - 2)
        return i, i + 1, (v - axis[i]) / (axis[i + 1] - axis[i])
    (i0, i1, fx), (j0, j1, fy), grid = bracket(table["axes"][0], x), bracket(table["axes"][1], y), table["grid"]
    low = grid[i0][j0] + (grid[i1][j0] - grid[i0][j0]) * fx
    high = grid[i0][j1] + (grid[i1][j1] - grid[i0][j1]) * fx
    return low + (high - low) * fy


def compare_variants(old, new, library, targets):
    """Largest change, largest relative change and the change at the stated point, over all when conditions."""
    ps, worst, relative, at_point = library["ps"], 0.0, 0.0, None
    for when, table in old.items():
        other = new[when]
        for x in table["axes"][0]:
            for y in table["axes"][1]:
                before = lookup(table, x, y) * ps
                change = lookup(other, x, y) * ps - before
                worst = change if abs(change) > abs(worst) else worst
                if abs(before) >= RELATIVE_FLOOR_PS and abs(change / before) > abs(relative):
                    relative = change / before
        point = [min(axis, key=lambda v: abs(v - targets(variable))) for axis, variable in zip(table["axes"], table["vars"])]
        before, after = lookup(table, *point) * ps, lookup(other, *point) * ps
        if at_point is None or abs(after - before) > abs(at_point[2] - at_point[1]):
            text = [f"{v * library['fF']:.1f} fF" if "capacitance" in variable else f"{v * ps:.1f} ps"
                    for v, variable in zip(point, table["vars"]) if variable]
            at_point = (" / ".join(text) or "scalar", before, after)
    return worst, relative, at_point


def read_reports(names):
    found = []
    for name in names:
        path = None
        for line in read_text(name).splitlines():
            if line.startswith("Startpoint:"):
                path = {"start": line.split()[1], "end": "", "edge": "rising", "type": "", "arrival": [],
                        "required": [], "adjust": {}, "slack": None, "section": "arrival"}
                found.append(path)
            elif path is None:
                continue
            elif line.startswith("Endpoint:"):
                path["end"] = line.split()[1]
            elif path["end"] and not path["type"] and "falling" in line:
                path["edge"] = "falling"
            elif line.startswith("Path Type:"):
                path["type"] = line.split()[2]
            elif match := PIN_LINE.match(line):
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                path[path["section"]].append({"pin": pin, "cell": cell, "edge": edge, "output": fanout is not None,
                                              "cap": float(cap or 0), "slew": float(slew), "delay": float(delay),
                                              "time": float(time)})
            elif line.strip().endswith("data arrival time") and path["section"] == "arrival":
                path["arrival_time"], path["section"] = float(line.split()[0]), "required"
            elif (match := ADJUST_LINE.match(line)) and path["section"] == "required" and path["required"]:
                path["adjust"][match[3]] = float(match[1])
            elif match := re.match(r"^\s*([-\d.]+)\s+slack \(", line):
                path["slack"] = float(match[1])
    complete = [path for path in found if path["slack"] is not None and path["arrival"] and path["required"]]
    if not complete:
        raise Failure(f"no complete path in {', '.join(map(str, names))}")
    return complete


def used_arcs(paths):
    """Tables that the reported paths use: output edges of every stage and the check at each endpoint."""
    used = set()
    for path in paths:
        for line in path["arrival"] + path["required"]:
            if line["output"]:
                for table in ("cell_rise", "rise_transition") if line["edge"] == "^" else ("cell_fall", "fall_transition"):
                    used.add((line["cell"], line["pin"].rsplit("/", 1)[-1], "", table))
        check = next((label.split()[1] for label in path["adjust"] if label.startswith("library ")), None)
        if check:
            end = path["arrival"][-1]
            table = "rise_constraint" if end["edge"] == "^" else "fall_constraint"
            used.add((end["cell"], end["pin"].rsplit("/", 1)[-1], f"{check}_{path['edge']}", table))
    return used


def rst_table(title, headers, rows):
    cells = [headers] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip()
    return "\n".join([title, "-" * len(title), "", rule, line(headers), rule, *map(line, cells[1:]), rule, "", ""])


def compare_libraries(arguments):
    old, new = read_liberty(arguments.old), read_liberty(arguments.new)
    paths = read_reports(arguments.paths) if arguments.paths else []
    used = used_arcs(paths)
    wanted = sorted({c for c in arguments.cells.split(",") if c} if arguments.cells else {c for c, *_ in used})
    absent = [c for c in wanted if paths and c not in old["cells"] and c not in new["cells"]]
    if absent:
        print(f"not core cells, left out: {', '.join(absent)}", file=sys.stderr)
    wanted = [c for c in wanted if c not in absent]
    missing = [f"{c} (not in {lib['path']})" for lib in (old, new) for c in wanted if c not in lib["cells"]]
    if missing or not wanted:
        raise Failure(f"cells missing: {', '.join(missing)}" if missing else "no cells to compare")
    targets = lambda variable: (arguments.load / old["fF"] if "capacitance" in variable else
                                arguments.clock_slew / old["ps"] if "related_pin" in variable else arguments.slew / old["ps"])

    # pin capacitance
    cap_rows, table_rows = [], []
    for cell in wanted:
        before, after = old["cells"][cell], new["cells"][cell]
        for pin in sorted(set(before["pins"]) | set(after["pins"])):
            a, b = before["pins"].get(pin), after["pins"].get(pin)
            if not a or not b:
                cap_rows.append([cell, pin, "only in " + ("first" if a else "second"), "", "", "", "", "", "+0.000"])
                continue
            ranges = [f"{x[edge][0]:.3f}-{x[edge][1]:.3f}" for edge in ("rise", "fall") for x in (a, b)]
            moves = [b[edge][i] - a[edge][i] for edge in ("rise", "fall") for i in (0, 1)]
            cap_rows.append([cell, pin, f"{a['cap']:.3f}", f"{b['cap'] - a['cap']:+.3f}", *ranges,
                             f"{max(moves, key=abs):+.3f}"])

        # timing tables
        for arc in sorted(set(before["arcs"]) | set(after["arcs"])):
            pin, related, kind, sense, table = arc
            mark = "yes" if {(cell, pin, "", table), (cell, pin, kind, table)} & used else ""
            if arguments.used_only and not mark:
                continue
            a, b = before["arcs"].get(arc), after["arcs"].get(arc)
            if not a or not b or set(a) != set(b):
                table_rows.append([cell, pin, related, kind, sense, table, mark, "conditions differ", "", "", "", "0", ""])
                continue
            worst, relative, (point, first, second) = compare_variants(a, b, old, targets)
            table_rows.append([cell, pin, related, kind, sense, table, mark, point, f"{first:.2f}", f"{second:.2f}",
                               f"{second - first:+.2f}", f"{worst:+.2f}", f"{relative * 100:+.2f}"])

    # report
    heading = f"{Path(old['path']).name}, {old['revision']} to {new['revision']}"
    text = heading + "\n" + "=" * len(heading) + "\n\n"
    text += rst_table("Pin capacitance (fF)", ["cell", "pin", "cap", "change", "rise first", "rise second",
                                               "fall first", "fall second", "largest bound change"], cap_rows)
    text += rst_table("Timing tables (ps)", ["cell", "pin", "related", "type", "sense", "table", "on path", "point",
                                             "first", "second", "change", "largest", "largest %"], table_rows)
    if arguments.out:
        Path(arguments.out).write_text(text)
    changed = sum(row[11] not in ("+0.00", "-0.00") for row in table_rows)
    print(f"{heading}: {len(wanted)} cells, {len(table_rows)} tables, {changed} changed by 0.005 ps or more")
    for row in sorted(table_rows, key=lambda r: (not r[6], -abs(float(r[11]))))[:TOP]:
        print(f"  {row[0]} {row[2]}->{row[1]} {row[3]} {row[5]}: {row[10] or row[7]} ps at {row[7]}, largest {row[11]} ps"
              + (" (on path)" if row[6] else ""))
    for row in sorted(cap_rows, key=lambda r: -abs(float(r[8])))[:TOP]:
        print(f"  {row[0]}/{row[1]}: rise {row[4]} -> {row[5]} fF, fall {row[6]} -> {row[7]} fF")


def split_path(path):
    """Slack terms of one path, each with the sign it takes in the slack, and its lines by part."""
    starts = [i for i, line in enumerate(path["arrival"]) if line["pin"].split("/")[0] == path["start"]]
    edge = starts[0] if starts else -1
    launch = path["arrival"][edge]["time"] if starts else 0.0
    parts = {"launch clock": launch, "data path": path["arrival_time"] - launch, "capture clock": path["required"][-1]["time"]}
    parts.update(path["adjust"])
    sign = 1 if path["type"] == "max" else -1
    signs = {name: -sign if name in ("launch clock", "data path") else sign for name in parts}
    lines = {("launch" if i <= edge else "data", line["pin"], line["edge"]): line for i, line in enumerate(path["arrival"])}
    lines.update({("capture", line["pin"], line["edge"]): line for line in path["required"]})
    return parts, signs, lines


def compare_paths(arguments):
    old, new = ({(p["start"], p["end"], p["type"]): p for p in reversed(read_reports([name]))}
                for name in (arguments.old, arguments.new))
    common = [key for key in new if key in old]
    print(f"{len(common)} of {len(new)} paths in {arguments.new} are also in {arguments.old}")
    text, totals = "", {}
    for key in common:
        start, end, kind = key
        (parts_a, signs, lines_a), (parts_b, _, lines_b) = split_path(old[key]), split_path(new[key])
        rows = [[name, f"{parts_a.get(name, 0):.4f}", f"{parts_b.get(name, 0):.4f}",
                 f"{signs[name] * (parts_b.get(name, 0) - parts_a.get(name, 0)) * 1e3 + 0.0:+.1f}"] for name in signs]
        rows.append(["slack", f"{old[key]['slack']:.4f}", f"{new[key]['slack']:.4f}",
                     f"{(new[key]['slack'] - old[key]['slack']) * 1e3:+.1f}"])
        moved = []
        for (part, pin, edge), line in lines_b.items():
            if first := lines_a.get((part, pin, edge)):
                change = line["delay"] - first["delay"]
                moved.append([part, f"``{pin}``", line["cell"], "rise" if edge == "^" else "fall",
                              f"{line['cap'] - first['cap']:+.3f}", f"{(line['slew'] - first['slew']) * 1e3:+.1f}",
                              f"{change * 1e3:+.1f}"])
                total = totals.setdefault((part, line["cell"]), [0, 0.0])
                total[0], total[1] = total[0] + 1, total[1] + change
        moved.sort(key=lambda row: -abs(float(row[6])))
        text += rst_table(f"{kind} path ``{start}`` to ``{end}``",
                          ["item", "first (ns)", "second (ns)", "slack change (ps)"], rows)
        text += rst_table(f"Largest line changes, {kind} path to ``{end}``",
                          ["part", "pin", "cell", "edge", "cap (fF)", "slew (ps)", "delay (ps)"], moved[:TOP])
        print(f"  {kind} {start} -> {end}: slack {rows[-1][1]} -> {rows[-1][2]} ns; "
              + ", ".join(f"{row[0]} {row[3]}" for row in rows[:-1]) + " ps")
    text += rst_table("Delay change by cell type over the common paths", ["part", "cell", "lines", "total (ps)", "mean (ps)"],
                      [[part, cell, n, f"{total * 1e3:+.1f}", f"{total * 1e3 / n:+.2f}"]
                       for (part, cell), (n, total) in sorted(totals.items(), key=lambda item: -abs(item[1][1]))])
    if arguments.out:
        Path(arguments.out).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tables = commands.add_parser("tables", help="pin capacitance and timing tables of two Liberty files")
    paths = commands.add_parser("paths", help="paths that two OpenSTA reports both hold")
    for command in (tables, paths):
        command.add_argument("old")
        command.add_argument("new")
        command.add_argument("--out", help="RST file to write")
    choice = tables.add_mutually_exclusive_group(required=True)
    choice.add_argument("--cells", help="comma-separated cell names")
    choice.add_argument("--paths", nargs="+", help="OpenSTA path reports whose cells are compared")
    tables.add_argument("--used-only", action="store_true", help="only the tables that the reported paths use")
    tables.add_argument("--slew", type=float, default=30.0, help="input slew of the stated point, ps")
    tables.add_argument("--clock-slew", type=float, default=30.0, help="related pin slew of constraint tables, ps")
    tables.add_argument("--load", type=float, default=10.0, help="load of the stated point, fF")
    arguments = parser.parse_args()
    try:
        (compare_libraries if arguments.command == "tables" else compare_paths)(arguments)
    except Failure as error:
        print(f"liberty_compare: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
