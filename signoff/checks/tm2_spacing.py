#!/usr/bin/env python3
"""TopMetal2 lines keep 5 um from a line wider than 5 um where they run side by side for over 50 um (TM2.bR)."""

import argparse

import klayout.db as db

import common

# TopMetal2 drawing in the kit's GDS layer table
GDS_LAYER = (134, 0)


def load(path):
    """The merged TopMetal2 of a GDS, or of a DEF with its LEF views (wires, pins and macro pins, no obstructions)."""
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.suffix.lower() == ".def":
        options.lefdef_config.lef_files = [str(lef) for lef in common.lef_paths()]
        options.lefdef_config.read_lef_with_def = False
        options.lefdef_config.produce_obstructions = False
    layout.read(str(path), options)
    if layout.top_cell() is None:
        raise common.CannotRun(f"{common.shown(path)} has no top cell")
    if path.suffix.lower() == ".def":
        layers = [index for index in layout.layer_indexes() if layout.get_info(index).name == "TopMetal2"]
    else:
        layers = [index for index in layout.layer_indexes() if (layout.get_info(index).layer, layout.get_info(index).datatype) == GDS_LAYER]
    if not layers:
        raise common.CannotRun(f"{common.shown(path)} has no TopMetal2")
    region = db.Region()
    for index in layers:
        region.insert(layout.top_cell().begin_shapes_rec(index))
    return layout, region.merged()


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", help="GDS or DEF (default: the final GDS of the sign-off configuration, else its DEF)")
    parser.add_argument("--space", type=float, default=5.0, help="least space to a wide line, um")
    parser.add_argument("--width", type=float, default=5.0, help="a line wider than this is wide, um")
    parser.add_argument("--run", type=float, default=50.0, help="side-by-side run over which the rule applies, um")
    arguments = parser.parse_args()

    layout_path = common.existing(arguments.layout or common.final_file("gds") or common.final_file("def"))
    layout, metal = load(layout_path)
    dbu = layout.dbu

    # Wide parts are what survives shrinking by half the width and growing back. A line of
    # exactly 5 um vanishes there, since the rule asks for wider.
    half = round(arguments.width / 2 / dbu)
    wide = metal.sized(-half).sized(half)

    # Projection metrics measure the side-by-side run, and only pairs that run beside each
    # other for more than the limit are kept.
    pairs = metal.separation_check(wide, round(arguments.space / dbu), False, db.Region.Projection, None,
                                   round(arguments.run / dbu) + 1, None)
    places = sorted({(round(pair.bbox().center().x * dbu, 1), round(pair.bbox().center().y * dbu, 1)) for pair in pairs.each()})
    folder = common.folder("tm2_spacing")
    with open(folder / "violations.txt", "w") as stream:
        for pair in pairs.each():
            first, second = pair.first, pair.second
            stream.write(f"{first.p1.x * dbu:.3f} {first.p1.y * dbu:.3f} {first.p2.x * dbu:.3f} {first.p2.y * dbu:.3f}  "
                         f"{second.p1.x * dbu:.3f} {second.p1.y * dbu:.3f} {second.p2.x * dbu:.3f} {second.p2.y * dbu:.3f}  "
                         f"{pair.distance() * dbu:.3f}\n")
    where = f", the first at {places[0]} um; all in {common.shown(folder / 'violations.txt')}" if places else ""
    text = (f"{len(places)} place{'' if len(places) == 1 else 's'} closer than {arguments.space:g} um to a TopMetal2 line wider than {arguments.width:g} um "
            f"over more than {arguments.run:g} um ({wide.count()} wide shapes of {metal.count()}) in {common.shown(layout_path)}{where}")
    return not places, text


if __name__ == "__main__":
    common.main("tm2_spacing", check)
