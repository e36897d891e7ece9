"""okenite-cg GDS: the final DEF with the kit's cell layouts, a seal ring and density fill."""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LEFS = ["sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70", SRAM]
CELL_LAYOUTS = ["sg13g2_stdcell", "sg13g2_io", "bondpad_70x70", SRAM]
TOP = "okenite_chip"
SEAL_RING = "sealring_top"
THREADS = 8

# kit layers (number, datatype)
ACTIV, GATPOLY, CONT, NWELL, PSD, NSD_BLOCK, SALBLOCK, TRANS = (1, 0), (5, 0), (6, 0), (31, 0), (14, 0), (7, 21), (28, 0), (26, 0)
EDGE_SEAL, DFPAD, NO_METAL_FILL, BOUNDARY = (39, 0), (41, 0), (160, 0), (189, 0)
FILL_DATATYPE, NO_FILL_DATATYPE, SLIT_DATATYPE = 22, 23, 24

# Metal fill: layer, square side and pitch in um, and whether it may go over the SRAMs.
# Squares keep 0.5 um from drawn metal and from each other (MFil.c and MnFil.b ask 0.42)
# and are 1 to 5 um wide (MnFil.a1, MFil.a2). Where a square does not fit, squares of
# 1 um at a 1.5 um pitch fill the gaps between routes, since the routed channels offer
# few gaps of 4 um. The pitches aim each layer at 40 to 50 % of the die, inside the 35
# to 60 % of Mn.j and Mn.k. Over the SRAMs only Metal5 is filled, since their own metal
# below it is dense (38 to 48 %) and their array is no place for stray shapes. TopMetal2
# fill is exactly 5 um wide (TM2Fil.a), keeps 3.2 um from drawn TopMetal2 and from
# itself (TM2Fil.b and c ask 3), and so is never wide enough for the spacing of TM2.bR.
# TopMetal1 is dense enough without.
METAL_FILL = [
    ("Metal1", 8, 2.0, 2.8, False),
    ("Metal2", 10, 3.0, 4.0, False),
    ("Metal3", 30, 2.0, 4.0, False),
    ("Metal4", 50, 2.0, 4.0, False),
    ("Metal5", 67, 3.0, 4.5, True),
    ("TopMetal2", 134, 5.0, 8.2, True),
]
SMALL_SQUARE, SMALL_PITCH = 1.0, 1.5
SMALL_FILL = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
METAL_SPACE = {"TopMetal2": 3.2}
DEFAULT_METAL_SPACE = 0.5


def merge(def_file, macros):
    """The DEF's wires and instances, with each master's cell taken from the kit's GDS."""
    technology = db.Technology()
    technology.load(str(PLATFORM / "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(PLATFORM / "lef" / f"{name}.lef") for name in LEFS + macros]
    options.lefdef_config.map_file = str(PLATFORM / "sg13g2.map")
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(str(def_file), options)
    top = layout.cell(TOP)

    # The reader builds each master from its LEF. Empty those cells, so that the kit's
    # layouts fill them as they are read. Vias stay as the DEF made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in CELL_LAYOUTS + macros:
        layout.read(str(PLATFORM / "gds" / f"{name}.gds"))

    # The libraries' own top cells (the pad gallery) are not part of the chip.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    empty = sorted({instance.cell.name for instance in top.each_inst() if instance.cell.bbox().empty()})
    if empty:
        sys.exit(f"no layout for the masters {', '.join(empty)}")
    return layout, top


def add_seal_ring(layout, top, seal_file):
    """The kit's seal ring, made for the die's size, goes into the top cell at the origin."""
    seal = db.Layout()
    seal.read(str(seal_file))
    ring = seal.top_cell()
    if ring.bbox() != top.bbox():
        sys.exit(f"the seal ring spans {ring.bbox()}, the die {top.bbox()}")
    copy = layout.create_cell(ring.name)
    copy.copy_tree(ring)
    top.insert(db.CellInstArray(copy.cell_index(), db.Trans()))


def tiled(layout, top, inputs, expression):
    """A flat region worked out tile by tile on several threads: expression is KLayout's
    tiling script language over the named layers of inputs."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = THREADS
    processor.tile_size(400.0, 400.0)
    processor.tile_border(20.0, 20.0)
    for name, index in inputs.items():
        processor.input(name, layout, top.cell_index(), index)
    result = db.Region()
    processor.output("result", result)
    processor.queue(f"_output(result, ({expression}) & _tile)")
    processor.execute("okenite fill")
    result.merge()
    return result


def scratch(layout, top, region):
    """A layer of the top cell that holds a region while the tiles are worked out."""
    index = layout.insert_layer(db.LayerInfo("okenite_scratch"))
    top.shapes(index).insert(region)
    return index


def layer(layout, number, datatype):
    return layout.layer(number, datatype)


def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layer(layout, number, datatype)).insert(db.DBox(*box))
    return cell


def place(top, room, cell, footprint, x_pitch, y_pitch, margin=0):
    """Copies of a fill cell on a grid from the die's origin, wherever the footprint fits.
    Returns the room left, margin away from the copies."""
    left = db.Region()
    top.fill_region(room, cell.cell_index(), footprint, db.Vector(x_pitch, 0), db.Vector(0, y_pitch),
                    db.Point(0, 0), left, db.Vector(margin, margin), None)
    return left


def fill(layout, top, macros):
    um = lambda value: round(value / layout.dbu)
    die = top.bbox()
    edge_seal = db.Region(top.begin_shapes_rec(layer(layout, *EDGE_SEAL)))
    inner = edge_seal.merged().holes().sized(-um(2.0))
    if inner.is_empty():
        sys.exit("the seal ring leaves no inside to fill")
    bond_pads = db.Region(top.begin_shapes_rec(layer(layout, *DFPAD))).sized(um(5.0))
    srams = db.Region([instance.bbox() for instance in top.each_inst() if instance.cell.name in [SRAM] + macros])
    placed = [instance.bbox() for instance in top.each_inst()
              if not instance.cell.name.startswith("VIA_") and instance.cell.name != SEAL_RING]
    cells = db.Region(placed).merged()
    scratch_layers = {"inside": scratch(layout, top, inner), "pads": scratch(layout, top, bond_pads),
                      "srams": scratch(layout, top, srams)}

    # front end
    # Activ and GatPoly fill may stand only outside every cell. It keeps 1.5 um from the
    # cells' outlines, and 1.2 um from the seal ring's front-end shapes, the only ones
    # outside the cells, above the 1.0 and 1.1 um of AFil.c to AFil.e and GFil.d to
    # GFil.e. One pattern of 5.0 x 7.2 um holds an Activ square of 4.5 x 2.95 and a
    # GatPoly bar of 4.2 x 2.05, 1.1 um apart within it and from the next one up. Side by
    # side they keep the 0.42 and 0.8 um of AFil.b and GFil.c. Both then reach their
    # global densities (AFil.g 35 %, GFil.g 15 %) in the room that the cells leave.
    seal_ring = layout.cell(SEAL_RING)
    near = db.Region()
    for number, datatype in (ACTIV, GATPOLY, CONT, NWELL, PSD, NSD_BLOCK, SALBLOCK, TRANS):
        near += db.Region(seal_ring.begin_shapes_rec(layer(layout, number, datatype)))
    room = inner - cells.sized(um(1.5)) - near.sized(um(1.2))
    pattern = fill_cell(layout, "okenite_fill_front_end", [
        ((ACTIV[0], FILL_DATATYPE), (0.25, 0.55, 4.75, 3.5)),
        ((GATPOLY[0], FILL_DATATYPE), (0.4, 4.6, 4.6, 6.65)),
    ])
    place(top, room, pattern, db.Box(0, 0, um(5.0), um(7.2)), um(5.0), um(7.2))
    print(f"fill front end: {100.0 * room.area() / die.area():.1f} % of the die has room", flush=True)

    # metals
    for name, number, side, pitch, over_srams in METAL_FILL:
        space = METAL_SPACE.get(name, DEFAULT_METAL_SPACE)
        inputs = {"drawn": layer(layout, number, 0), "pins": layer(layout, number, 2),
                  "nofill": layer(layout, number, NO_FILL_DATATYPE), "slit": layer(layout, number, SLIT_DATATYPE),
                  "nometal": layer(layout, *NO_METAL_FILL), "trans": layer(layout, *TRANS)}
        blocked = "pads" if over_srams else "(pads + srams)"
        room = tiled(layout, top, inputs | scratch_layers,
                     f"inside - {blocked} - drawn.sized({um(space)}) - pins.sized({um(space)}) - nofill - slit"
                     f" - nometal - trans.sized({um(1.0)})")
        square = fill_cell(layout, f"okenite_fill_{name}", [((number, FILL_DATATYPE), (0, 0, side, side))])
        left = place(top, room, square, db.Box(0, 0, um(side), um(side)), um(pitch), um(pitch), um(space))
        if name in SMALL_FILL:
            small = fill_cell(layout, f"okenite_fill_{name}_small", [((number, FILL_DATATYPE), (0, 0, SMALL_SQUARE, SMALL_SQUARE))])
            place(top, left, small, db.Box(0, 0, um(SMALL_SQUARE), um(SMALL_SQUARE)), um(SMALL_PITCH), um(SMALL_PITCH))
        print(f"fill {name}: {100.0 * room.area() / die.area():.1f} % of the die has room", flush=True)

    for index in scratch_layers.values():
        layout.delete_layer(index)

    # The density rules count against the die, which the kit's deck takes from prBoundary.
    top.shapes(layer(layout, *BOUNDARY)).insert(die)


# The kit's density limits: global over the die, and local over windows of 800 um
# stepped by 400 um (AFil.g to AFil.g3, GFil.g, Mn.j, Mn.k, MFil.h, MFil.k, TM1.c, TM1.d,
# TM2.c, TM2.d). A limit of None is not a rule.
DENSITY_LIMITS = {
    "Activ": (1, (0.35, 0.55), (0.25, 0.65)),
    "GatPoly": (5, (0.15, None), None),
    "Metal1": (8, (0.35, 0.60), (0.25, 0.75)),
    "Metal2": (10, (0.35, 0.60), (0.25, 0.75)),
    "Metal3": (30, (0.35, 0.60), (0.25, 0.75)),
    "Metal4": (50, (0.35, 0.60), (0.25, 0.75)),
    "Metal5": (67, (0.35, 0.60), (0.25, 0.75)),
    "TopMetal1": (126, (0.25, 0.70), None),
    "TopMetal2": (134, (0.25, 0.70), None),
}
WINDOW_UM, STEP_UM = 800.0, 400.0


def windows(die, dbu):
    """The density windows: a grid from the die's origin, and a last row and column
    flush with its far edges."""
    size, step = round(WINDOW_UM / dbu), round(STEP_UM / dbu)
    xs = sorted(set(range(die.left, die.right - size + 1, step)) | {die.right - size})
    ys = sorted(set(range(die.bottom, die.top - size + 1, step)) | {die.top - size})
    return [db.Box(x, y, x + size, y + size) for x in xs for y in ys]


def outside(value, limits):
    low, high = limits
    return (low is not None and value < low) or (high is not None and value > high)


def check_densities(layout, top):
    """Prints each layer's density, globally and its least and greatest window, and
    returns the limits that are broken."""
    die = top.bbox()
    broken = []
    for name, (number, whole, local) in DENSITY_LIMITS.items():
        inputs = {"drawn": layer(layout, number, 0), "filled": layer(layout, number, FILL_DATATYPE)}
        covered = tiled(layout, top, inputs, "drawn + filled")
        share = covered.area() / die.area()
        shares = [covered.area(box) / box.area() for box in windows(die, layout.dbu)]
        print(f"density {name:10s} {100.0 * share:5.1f} %, windows {100.0 * min(shares):5.1f} to {100.0 * max(shares):5.1f} %", flush=True)
        if outside(share, whole):
            broken.append(f"{name} over the die")
        if local is not None and any(outside(value, local) for value in shares):
            broken.append(f"{name} in {sum(outside(value, local) for value in shares)} windows")
    return broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--seal", required=True)
    parser.add_argument("--macro", action="append", default=[], help="another SRAM of the platform, by name")
    arguments = parser.parse_args()

    layout, top = merge(arguments.def_file, arguments.macro)
    add_seal_ring(layout, top, arguments.seal)
    fill(layout, top, arguments.macro)
    broken = check_densities(layout, top)
    # no time stamps, so that a rebuild of one layout has the same checksum
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.gds_file, options)
    if broken:
        sys.exit(f"density limits broken: {', '.join(broken)}")


if __name__ == "__main__":
    main()
