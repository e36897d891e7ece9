#!/usr/bin/env python3
"""Static drop and electromigration of the core supplies at 1.25 times the peak workload's power.

Current limits are the technology LEF's DCCURRENTDENSITY (mA per um of width, or per cut),
which equal the table "Maximum Current Densities" of the SG13G2 process specification. That
table holds for 11 years at 105 C. The limit at 125 C is taken from Black's equation with an
activation energy of 0.9 eV and a current exponent of 2, the upper end of the usual range for
aluminium lines, so that the derating is the larger one: the figures are multiplied by 0.50.
"""

import argparse
import collections
import csv
import json
import math
import re

import common
import lefdef

BOLTZMANN = 8.617e-5
GRID = 20.0
SLACK = 0.002


def derating(energy, exponent, rated, wanted):
    return math.exp(-energy / (exponent * BOLTZMANN) * (1 / (rated + 273.15) - 1 / (wanted + 273.15)))


def drops(report_path):
    """Each supply's static drop in percent from the sign-off report."""
    report = json.loads(common.existing(report_path).read_text())
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise common.CannotRun(f"the sign-off report has no result of its ir check ({check and check.get('status')})")
    found = {}
    for item in check["items"]:
        match = re.match(r"drop/(\S+)$", item["name"])
        value = re.match(r"([0-9.eE+-]+) % \(at most", item["text"])
        if match and not value:
            raise common.CannotRun(f"the ir item {item['name']} reads '{item['text']}'")
        if match:
            found[match[1]] = float(value[1])
    return found


class Shapes:
    """Rectangles of one supply net on each layer, found by point through a coarse grid."""

    def __init__(self):
        self.boxes = collections.defaultdict(list)
        self.grid = collections.defaultdict(list)

    def add(self, layer, box, cuts=0):
        index = len(self.boxes[layer])
        self.boxes[layer].append((box, cuts))
        for column in range(int(box[0] // GRID), int(box[2] // GRID) + 1):
            for row in range(int(box[1] // GRID), int(box[3] // GRID) + 1):
                self.grid[layer, column, row].append(index)

    def width_along(self, layer, first, second):
        """The narrowest cross-section of the shapes that cover a straight segment, or None where a gap is left."""
        upright = abs(first[0] - second[0]) < SLACK
        along, across = (1, 0) if upright else (0, 1)
        start, end = sorted((first[along], second[along]))
        line = first[across]
        low, high = (min(first[0], second[0]), min(first[1], second[1])), (max(first[0], second[0]), max(first[1], second[1]))
        spans = set()
        for column in range(int(low[0] // GRID), int(high[0] // GRID) + 1):
            for row in range(int(low[1] // GRID), int(high[1] // GRID) + 1):
                for index in self.grid.get((layer, column, row), []):
                    box = self.boxes[layer][index][0]
                    if box[across] - SLACK <= line <= box[across + 2] + SLACK:
                        spans.add((box[along], box[along + 2], box[across + 2] - box[across]))
        cuts = sorted({start, end} | {edge for span in spans for edge in span[:2] if start < edge < end})
        pieces = [(a + b) / 2 for a, b in zip(cuts, cuts[1:])] or [start]
        narrowest = None
        for point in pieces:
            covering = [span[2] for span in spans if span[0] - SLACK <= point <= span[1] + SLACK]
            if not covering:
                return None
            narrowest = max(covering) if narrowest is None else min(narrowest, max(covering))
        return narrowest

    def at(self, layer, x, y):
        for index in self.grid.get((layer, int(x // GRID), int(y // GRID)), []):
            box, cuts = self.boxes[layer][index]
            if box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK:
                yield box, cuts


def supply_shapes(net, design, library):
    wires, vias = Shapes(), Shapes()
    for owner, layer, *box in design.wires + design.pins:
        if owner == net:
            wires.add(layer, box)
    for owner, name, x, y in design.placed_vias:
        if owner != net:
            continue
        via = lefdef.via_definition(design, library, name)
        if not via["layers"]:
            raise common.CannotRun(f"the via {name} on {net} is neither a generated via array nor a LEF via")
        bottom, cut, top = via["layers"]
        for layer, x0, y0, x1, y1 in via["shapes"]:
            box = (x + x0, y + y0, x + x1, y + y1)
            if layer == cut:
                vias.add((bottom, top), box, via["cuts"])
            else:
                wires.add(layer, box)

    # Pins of every instance on this net, standard cells too. The solver merges the cells'
    # rails and fingers with the wiring before it slices the mesh, so its links can run
    # through a finger, off the rail's centre line.
    listed = set(design.connections.get(net, []))
    blocks = []
    for name, (master, *_rest) in design.instances.items():
        macro = library.macros[master]
        if macro.kind.startswith(("BLOCK", "PAD", "COVER")):
            blocks.append(lefdef.instance_box(design, library, name))
        for pin in macro.pins:
            if ("*", pin) in listed and pin in macro.supplies or (name, pin) in listed:
                for layer, *box in lefdef.instance_shapes(design, library, name, pin):
                    wires.add(layer, box)
    return wires, vias, blocks


def write_table(arguments, measured, worst_by_layer, factor):
    """Each supply's drop from the sign-off report and each layer's worst segment, in a text table."""
    figures = json.loads(common.existing(arguments.report).read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise common.CannotRun(f"{common.shown(arguments.report)} gives no power_mw")
    power = figures["power_mw"]
    lines = [f"Static drop and electromigration of the core supplies, from {common.shown(arguments.report)}",
             f"power {power:.2f} mW, judged at {arguments.scale:g} times that ({arguments.scale * power:.2f} mW)",
             f"limits: drop {arguments.drop:g}% and current {100 * arguments.share:.0f}% of the kit's limit at "
             f"{arguments.temperature:g} C ({factor:.2f} of its figures), both at {arguments.scale:g} times the power",
             "",
             f"{'supply':8}{'sign-off drop %':>17}{f'at {arguments.scale:g} x %':>14}{'limit %':>10}"]
    for net in arguments.nets.split(","):
        lines.append(f"{net:8}{measured[net]:17.3f}{measured[net] * arguments.scale:14.3f}{arguments.drop:10g}")
    lines += ["", f"worst share of the current limit on each layer, at the line's power and at {arguments.scale:g} times it",
              f"{'supply':8}{'layer':10}{'segments':>10}{f'over {100 * arguments.share:.0f}%':>10}{'% at line':>12}"
              f"{f'% at {arguments.scale:g} x':>13}  worst segment from (um)"]
    for (net, layer), (entry, count, over) in sorted(worst_by_layer.items(), key=lambda item: (item[0][0], -item[1][0][0])):
        share, _layer, first = entry[:3]
        lines.append(f"{net:8}{layer:10}{count:10d}{over:10d}{100 * share / arguments.scale:12.1f}"
                     f"{100 * share:13.1f}  {first[0]} ({first[1]:.1f}, {first[2]:.1f})")
    table = common.pathlib.Path(arguments.table)
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("\n".join(lines) + "\n")


def check():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", help="layout (default: the final DEF of the sign-off configuration)")
    parser.add_argument("--report", default=common.SIGNOFF_OUTPUT / "report.json", help="the sign-off report")
    parser.add_argument("--currents", default=common.SIGNOFF_OUTPUT / "ir", help="folder of the sign-off NET.current.csv files")
    parser.add_argument("--nets", default="VDD,VSS", help="core supply nets")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the peak workload's")
    parser.add_argument("--drop", type=float, default=2.0, help="highest static drop at that power, percent of the supply")
    parser.add_argument("--share", type=float, default=0.70, help="highest share of the current limit at that power")
    parser.add_argument("--temperature", type=float, default=125.0, help="C")
    parser.add_argument("--activation-energy", type=float, default=0.9, help="eV")
    parser.add_argument("--exponent", type=float, default=2.0, help="current exponent of Black's equation")
    parser.add_argument("--table", help="also write each supply's drop and each layer's worst segment to this file")
    arguments = parser.parse_args()

    nets = arguments.nets.split(",")
    texts, passed = [], True

    # static drop
    measured = drops(arguments.report)
    for net in nets:
        if net not in measured:
            raise common.CannotRun(f"the sign-off report gives no drop for {net}")
        scaled = measured[net] * arguments.scale
        passed &= scaled <= arguments.drop
        texts.append(f"{net} drop {scaled:.2f}% (at most {arguments.drop:g}%)")

    # current density
    layout = common.existing(arguments.layout or common.final_file("def"))
    library = lefdef.read_lef(common.lef_paths())
    design = lefdef.read_def(layout, library, nets=set(nets))
    factor = derating(arguments.activation_energy, arguments.exponent, 105.0, arguments.temperature)
    limits = {name: layer["current"] * factor for name, layer in library.layers.items() if layer["current"]}
    stack = [name for name, layer in library.layers.items() if layer["type"] in ("ROUTING", "CUT")]
    cut_between = {(below, above): cut for below, cut, above in zip(stack, stack[1:], stack[2:])
                   if library.layers[cut]["type"] == "CUT"}
    folder = common.folder("em")
    worst_by_layer = {}
    for net in nets:
        wires, vias, blocks = supply_shapes(net, design, library)
        path = common.existing(common.pathlib.Path(arguments.currents) / f"{net}.current.csv")
        segments = collections.defaultdict(float)
        with open(path) as stream:
            rows = csv.reader(stream)
            if next(rows, [""])[0] != "Node0 Layer":
                raise common.CannotRun(f"{common.shown(path)} does not begin with the solver's header")
            for row in rows:
                if len(row) != 7:
                    raise common.CannotRun(f"{common.shown(path)} has the line {','.join(row)}")
                first, second = (row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))
                segments[min(first, second), max(first, second)] += abs(float(row[6]))

        # Parallel shapes carry one current through their common cross-section, so a wire
        # segment is judged on the widest shape at each point along it, and on the narrowest
        # such point. Resistors of one via array each take an equal share of its cuts.
        judged, assumed, inside = [], 0, 0
        via_of, resistors = {}, collections.Counter()
        for first, second in segments:
            if first[0] != second[0]:
                found = list(vias.at((first[0], second[0]), first[1], first[2])) + list(vias.at((second[0], first[0]), first[1], first[2]))
                if found:
                    box, cuts = max(found, key=lambda entry: entry[1])
                    via_of[first, second] = ((first[0], second[0], *box), cuts)
                    resistors[via_of[first, second][0]] += 1
        for (first, second), current in segments.items():
            amperes = current * arguments.scale
            if first[0] == second[0]:
                layer = first[0]
                if layer not in limits:
                    raise common.CannotRun(f"the technology LEF gives {layer} no current limit")
                size = wires.width_along(layer, first[1:], second[1:])
                if size is None:
                    size = library.layers[layer]["width"]
                    assumed += 1
                limit = limits[layer] * size
            else:
                layer = cut_between.get((first[0], second[0])) or cut_between.get((second[0], first[0]))
                found = via_of.get((first, second))
                if found is None and any(box[0] <= first[1] <= box[2] and box[1] <= first[2] <= box[3] for box in blocks):
                    inside += 1
                    continue
                if layer not in limits:
                    raise common.CannotRun(f"no current limit for a via between {first[0]} and {second[0]}")
                if found is None:
                    size = 1
                    assumed += 1
                else:
                    size = found[1] / resistors[found[0]]
                limit = limits[layer] * size
            judged.append((1e3 * amperes / limit, layer, first, second, size, amperes))

        judged.sort(reverse=True)
        over = [entry for entry in judged if entry[0] > arguments.share]
        with open(folder / f"{net}.worst.txt", "w") as stream:
            stream.write("share_of_limit layer from to width_um_or_cuts amperes\n")
            for share, layer, first, second, size, amperes in judged[:200]:
                stream.write(f"{share:.4f} {layer} {first[0]}({first[1]:.3f},{first[2]:.3f}) "
                             f"{second[0]}({second[1]:.3f},{second[2]:.3f}) {size:.3f} {amperes:.4e}\n")
        if not judged:
            raise common.CannotRun(f"{common.shown(path)} holds no segment")
        for entry in judged:
            layer_entry = worst_by_layer.setdefault((net, entry[1]), [entry, 0, 0])
            layer_entry[1] += 1
            layer_entry[2] += entry[0] > arguments.share
        share, layer, first, second, _size, _amperes = judged[0]
        passed &= not over
        texts.append(f"{net} worst {100 * share:.1f}% of the limit on {layer} at ({first[1]:.1f}, {first[2]:.1f}), "
                     f"{len(over)} of {len(judged)} segments over {100 * arguments.share:.0f}%"
                     + (f", {assumed} judged at the narrowest width or one cut" if assumed else "")
                     + (f", {inside} inside pads and SRAMs left out" if inside else ""))
    if arguments.table:
        write_table(arguments, measured, worst_by_layer, factor)
    return passed, f"at {arguments.scale:g} times the peak power: " + "; ".join(texts) + f" (limits at {arguments.temperature:g} C, {factor:.2f} of the kit's)"


if __name__ == "__main__":
    common.main("em", check)
