#!/usr/bin/env python3
"""An SDC file with every file that it sources written in its place, for the hand-off views."""

import pathlib
import re
import sys


def flattened(path, seen=()):
    path = pathlib.Path(path)
    if path in seen:
        sys.exit(f"{path} sources itself")
    if not path.is_file():
        sys.exit(f"{path} is sourced but does not exist")
    lines = []
    for line in path.read_text().splitlines():
        match = re.match(r"\s*source\s+(\S+)\s*$", line)
        lines += flattened(match[1], seen + (path,)) if match else [line]
    return lines


if __name__ == "__main__":
    print("\n".join(flattened(sys.argv[1])))
