#!/usr/bin/env python3
"""Core utilization: standard-cell area over the core that the SRAMs and their halos leave."""

import argparse
import re

import common
import lefdef


SPARE_PREFIX = "spare_"
# the sides of a box (left, bottom, right, top) by the edge that each bounds
SIDES = ("west", "south", "east", "north")
# a pin shape within this distance of an outline edge lies on it, um
EDGE_REACH = 1.0
# the edge that each edge of the LEF outline becomes in a DEF orientation
TURNS = {
    "N": {},
    "FN": {"west": "east", "east": "west"},
    "FS": {"south": "north", "north": "south"},
    "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
}


def halo_setting(script):
    settings = re.findall(r"^\s*set halo ([0-9.]+)\s*$", common.existing(script).read_text(), re.M)
    if len(set(settings)) != 1:
        raise common.CannotRun(f"{common.shown(script)} sets the halo {len(settings)} times, expected once")
    return float(settings[0])


def pin_edge(macro):
    """The one edge of a block's LEF outline that every signal pin touches."""
    shared = None
    for pin, shapes in macro.pins.items():
        if pin in macro.supplies or not shapes:
            continue
        touched = set()
        for _layer, x0, y0, x1, y1 in shapes:
            touched |= {edge for edge, near in (("south", y0 <= EDGE_REACH), ("north", y1 >= macro.height - EDGE_REACH),
                                                ("west", x0 <= EDGE_REACH), ("east", x1 >= macro.width - EDGE_REACH)) if near}
        shared = touched if shared is None else shared & touched
    if not shared or len(shared) > 1:
        raise common.CannotRun(f"the signal pins of {macro.name} do not share one edge of its outline")
    return shared.pop()


def union_area(boxes):
    """Area of a union of boxes, on the grid of their own edges."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", help="layout (default: the final DEF of the sign-off configuration)")
    parser.add_argument("--floorplan", default=common.ROOT / "flow/floorplan.tcl", help="the flow script that sets the halo")
    parser.add_argument("--limit", type=float, default=52.0, help="highest utilization in percent")
    arguments = parser.parse_args()

    layout = common.existing(arguments.layout or common.final_file("def"))
    halo = halo_setting(arguments.floorplan)
    library = lefdef.read_lef(common.lef_paths())
    design = lefdef.read_def(layout, library, sections=("UNITS", "ROW", "COMPONENTS"))

    # core: the rows of core sites
    core_rows = [row for row in design.rows if library.sites.get(row[0], ("",))[0] == "CORE"]
    if not core_rows:
        raise common.CannotRun(f"{common.shown(layout)} has no rows of core sites")
    site_height = {name: site[2] for name, site in library.sites.items()}
    left = min(row[1] for row in core_rows)
    bottom = min(row[2] for row in core_rows)
    right = max(row[1] + row[3] * row[5] for row in core_rows)
    top = max(row[2] + site_height[row[0]] for row in core_rows)
    core = (left, bottom, right, top)

    # SRAMs with halos on their pinless sides
    # Each master's pin edge comes from its LEF and turns with the instance. The halo grows
    # every other edge, as the floorplan's blockages do.
    keepouts, cell_area, cells, spare_area, spares = [], 0.0, 0, 0.0, 0
    pin_edges = {}
    for name, (master, x, y, orientation, status) in design.instances.items():
        if master not in library.macros:
            raise common.CannotRun(f"{name} is a {master}, which no LEF describes")
        macro = library.macros[master]
        if status == "UNPLACED":
            raise common.CannotRun(f"{name} is not placed")
        if macro.kind == "BLOCK":
            x0, y0, x1, y1 = lefdef.instance_box(design, library, name)
            if orientation not in TURNS:
                raise common.CannotRun(f"{name} stands turned ({orientation}), so its pin edge is not known")
            if master not in pin_edges:
                pin_edges[master] = pin_edge(macro)
            edge = TURNS[orientation].get(pin_edges[master], pin_edges[master])
            box = [x0 - halo, y0 - halo, x1 + halo, y1 + halo]
            side = SIDES.index(edge)
            box[side] = (x0, y0, x1, y1)[side]
            keepouts.append((max(box[0], left), max(box[1], bottom), min(box[2], right), min(box[3], top)))
        elif macro.kind.startswith("CORE") and macro.kind not in ("CORE SPACER", "CORE WELLTAP"):
            # Spare groups stand in sites that fillers held and are no logic of the design,
            # so the bound, which sizes the core for the logic and its routing, leaves them out.
            if name.startswith(SPARE_PREFIX):
                spare_area += macro.width * macro.height
                spares += 1
                continue
            cell_area += macro.width * macro.height
            cells += 1

    free = (right - left) * (top - bottom) - union_area([box for box in keepouts if box[0] < box[2] and box[1] < box[3]])
    utilization = 100.0 * cell_area / free
    passed = utilization <= arguments.limit
    with_spares = 100.0 * (cell_area + spare_area) / free
    return passed, (f"{utilization:.1f}% ({cells} cells, {cell_area:,.0f} um2 over {free:,.0f} um2 of core left by "
                    f"{len(keepouts)} SRAMs with {halo:g} um halos; at most {arguments.limit:g}%), "
                    f"{with_spares:.1f}% with {spares} spare cells ({spare_area:,.0f} um2) in {common.shown(layout)}")


if __name__ == "__main__":
    common.main("utilization", check)
