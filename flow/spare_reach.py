#!/usr/bin/env python3
"""Distance from every register to the nearest whole spare group, from a DEF."""

import argparse
import collections
import math
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=150.0, help="farthest a register may stand from a group, um")
    parser.add_argument("--group-cells", type=int, default=11, help="logic cells and flops of a whole group, ties left out")
    arguments = parser.parse_args()

    groups = collections.defaultdict(list)
    registers = []
    units = 1000.0
    with open(arguments.def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y = match[1], match[2], float(match[3]) / units, float(match[4]) / units
            group = re.match(r"spare_(\d+)_", name)
            if group:
                # the placement repair gives each tied pin a tie cell of its own
                if not master.startswith("sg13g2_tie"):
                    groups[group[1]].append((x, y))
            elif master.startswith("sg13g2_sdfrb"):
                registers.append((name, x, y))
    whole = {key: cells for key, cells in groups.items() if len(cells) == arguments.group_cells}
    if not whole or not registers:
        sys.exit(f"spare_reach: cannot run, {len(whole)} whole groups and {len(registers)} registers in {arguments.def_file}")
    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells)) for cells in whole.values()]
    farthest, name = max((min(math.hypot(x - cx, y - cy) for cx, cy in centres), name) for name, x, y in registers)
    passed = farthest <= arguments.limit
    print(f"spare_reach: {'PASS' if passed else 'FAIL'}, {len(registers)} registers, {len(whole)} whole groups of "
          f"{len(groups)}; farthest register {farthest:.1f} um from a group's centre ({name}), at most {arguments.limit:g} um")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
