"""okenite-cg pad order table, from the final DEF, checked against flow/pads.tcl."""

import argparse
import os
import re
import sys
from pathlib import Path

BOND_PAD_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/bondpad_70x70.lef")
RING = [("west", True), ("south", False), ("east", False), ("north", True)]

# function of each port in functional mode and in scan shift
FUNCTIONS = [
    (r"core_clk", "core clock, 120 MHz", "shift clock of chains 2 to 15, 25 MHz"),
    (r"rst_n", "core reset, active low", "core reset, bypassing its synchronizers"),
    (r"scan_en", "scan shift enable, held at 0", "scan shift enable, held at 1"),
    (r"test_mode", "test mode, held at 0", "test mode, held at 1"),
    (r"irq", "interrupt", "not used"),
    (r"host_clk", "host clock, 40 MHz", "shift clock of chain 0, 25 MHz"),
    (r"host_rst_n", "host reset, active low", "host reset, bypassing its synchronizer"),
    (r"host_data\[(\d+)\]", "host word, bit {0}", "scan input of chain {0}"),
    (r"host_valid", "host word valid", "not used"),
    (r"host_ready", "host ready", "not used"),
    (r"pix_clk", "pixel clock, 74.25 MHz", "shift clock of chain 1, 25 MHz"),
    (r"pix_rst_n", "pixel reset, active low", "pixel reset, bypassing its synchronizer"),
    (r"vid_de", "active video reference", "not used"),
    (r"vid_fld", "field reference", "not used"),
    (r"vid_clk_out", "forwarded pixel clock", "held at 0"),
    (r"vid_key\[(\d+)\]", "key, bit {0}", "held at 0"),
    (r"vid_fill\[(1[6-9])\]", "fill, bit {0}", "held at 0"),
    (r"vid_fill\[(\d+)\]", "fill, bit {0}", "scan output of chain {0}"),
    (r"VDD", "core supply, 1.2 V", "core supply, 1.2 V"),
    (r"VSS", "core ground", "core ground"),
    (r"IOVDD", "I/O supply, 3.3 V", "I/O supply, 3.3 V"),
    (r"IOVSS", "I/O ground", "I/O ground"),
]
DOMAINS = {"VDD": "core", "VSS": "core"}


def functions(port):
    for pattern, functional, shift in FUNCTIONS:
        match = re.fullmatch(pattern, port)
        if match:
            return functional.format(*match.groups()), shift.format(*match.groups())
    sys.exit(f"pad_table: no function for the port {port}")


def read_def(path):
    """Die size, placed pads and bond pads, each port's direction and use, and the net on each pad."""
    die, placed, ports, nets = None, {}, {}, {}
    section, statement = None, ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = (int(words[6]), int(words[7]))
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "NETS":
                break
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and re.match(r"(IO_BOND_)?u_pad_", words[1]):
                placed[words[1]] = (words[2], int(words[6]), int(words[7]), words[9])
            elif section == "PINS" and words[0] == "-":
                ports[words[1]] = (words[words.index("DIRECTION") + 1].lower(), words[words.index("USE") + 1].lower())
            elif section == "SPECIALNETS" and (words[0] == "-" or words[0] == "(" and statement):
                statement += line
                if "+" in words or ";" in words:
                    name = statement.split()[1]
                    for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0]):
                        nets[instance] = name
                    statement = ""
    return die, placed, ports, nets


def pad_order(path):
    text = Path(path).read_text()
    return {side: names.split() for side, names in re.findall(r"set pad_order\((\w+)\)\s*\{([^}]*)\}", text)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default="build/flow/final.def")
    parser.add_argument("--pads", default="flow/pads.tcl")
    parser.add_argument("--release", help="the release that make pad-table names in the header, when not the default one")
    parser.add_argument("output")
    arguments = parser.parse_args()

    die, placed, ports, nets = read_def(arguments.layout)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", BOND_PAD_LEF.read_text())
    bond_size = (float(size[1]) * 1000, float(size[2]) * 1000)

    # bond pad centres, in DEF units, and the side of each pad
    centres, sides = {}, {}
    for name, (master, x, y, orientation) in placed.items():
        if name.startswith("IO_BOND_"):
            continue
        bond = placed.get(f"IO_BOND_{name}")
        if bond is None:
            sys.exit(f"pad_table: {name} has no bond pad")
        width, height = bond_size if bond[3] in ("N", "S", "FN", "FS") else bond_size[::-1]
        centres[name] = (bond[1] + width / 2, bond[2] + height / 2)
        gaps = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
        sides[name] = min(gaps, key=gaps.get)

    # The layout must place the pads as pads.tcl lists them: north and south from west to
    # east, east and west from south to north.
    listed = pad_order(arguments.pads)
    failures = []
    for side, _backwards in RING:
        along = 0 if side in ("north", "south") else 1
        found = sorted((name for name in sides if sides[name] == side), key=lambda name: centres[name][along])
        wanted = listed.get(side, [])
        if found != wanted:
            place = next(index for index, pair in enumerate(zip(found + [None], wanted + [None])) if pair[0] != pair[1])
            failures.append(f"pad {place + 1} of the {side} side is {(found + ['none'])[place]} in the layout "
                            f"and {(wanted + ['none'])[place]} in {arguments.pads}")
    if len(centres) != 84:
        failures.append(f"the layout has {len(centres)} pads, not 84")
    if failures:
        sys.exit("pad_table: " + "\n".join(failures))

    # Pads are numbered counter-clockwise from the north end of the west side.
    rows = []
    for side, backwards in RING:
        for name in (reversed(listed[side]) if backwards else listed[side]):
            port = nets.get(name) or nets.get(f"IO_BOND_{name}")
            if port not in ports:
                sys.exit(f"pad_table: {name} reaches no port")
            direction, use = ports[port]
            domain = DOMAINS.get(port, "I/O")
            functional, shift = functions(port)
            rows.append([str(len(rows) + 1), side, name, port, use if use in ("power", "ground") else direction,
                         functional, shift, domain, f"{centres[name][0] / 1000:.1f}", f"{centres[name][1] / 1000:.1f}"])

    header = ["pad", "side", "instance", "port", "direction", "functional mode", "scan shift", "domain", "x (um)", "y (um)"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    target = f"make pad-table RELEASE={arguments.release}" if arguments.release else "make pad-table"
    lines = [f".. Generated by flow/pad_table.py from the final DEF ({target}). Do not edit by hand.", "",
             "Pads are numbered counter-clockwise from the north end of the west side. Every pad cell",
             "takes all four supplies from the ring, and the signal pads switch at IOVDD. The bond pad",
             "centres are in um from the lower left corner of the die.", "",
             rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"pad_table: {len(rows)} pads written to {arguments.output}")


if __name__ == "__main__":
    main()
