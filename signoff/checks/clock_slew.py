#!/usr/bin/env python3
"""Slew at every pin of each clock tree, at each corner and mode, against the constraints' clock-path limits."""

import argparse
import re

import common
import timing


def limits(lines):
    """{(clock, edge): ns} from the written set_max_transition lines, and whether any is a clock-path one."""
    found, any_limit = {}, False
    for line in lines:
        if not line.startswith("limit "):
            continue
        words = line.split()
        if "-clock_path" not in words:
            continue
        match = re.search(r"(-?[0-9.]+) \[get_clocks \{([^}]*)\}\]$", line)
        if not match:
            raise common.CannotRun(f"the timer wrote a limit that this check does not read: {line[6:]}")
        edges = [edge for edge in ("rise", "fall") if f"-{edge}" in words] or ["rise", "fall"]
        for clock in match[2].split():
            for edge in edges:
                found[clock, edge] = min(float(match[1]), found.get((clock, edge), float("inf")))
        any_limit = True
    return found, any_limit


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    timing.arguments(parser)
    arguments = parser.parse_args()

    texts, over, any_limit = [], [], False
    corners = list(common.CORNER_LIBRARIES)
    for mode in common.modes():
        # Without a clock-path limit one corner shows that none is set, and nothing is measured.
        for corner in corners:
            folder = common.folder("clock_slew")
            lines = session(arguments, corner, mode, folder)
            bounds, limited = limits(lines)
            if not limited:
                texts.append(f"{mode}: no clock-path slew limit")
                break
            any_limit = True
            pins = worst = 0
            for line in lines:
                if not line.startswith("slew "):
                    continue
                _, pin, rise, fall, *clocks = line.split()
                pins += 1
                for edge, value in (("rise", float(rise)), ("fall", float(fall))):
                    bound = min((bounds[clock, edge] for clock in clocks if (clock, edge) in bounds), default=None)
                    if bound is None:
                        continue
                    worst = max(worst, value / bound)
                    if value > bound:
                        over.append(f"{pin} {edge} {value:.3f} ns over {bound:g} ({mode}, {corner})")
            if not pins:
                raise common.CannotRun(f"no clock tree pin found in {mode} at {corner}")
            texts.append(f"{mode} {corner}: {pins} pins, worst {100 * worst:.0f}% of the limit")
    (common.folder("clock_slew") / "over.txt").write_text("".join(line + "\n" for line in over))
    text = "; ".join(texts) + f", {timing.source(arguments)}"
    if not any_limit:
        return True, "no constraint sets set_max_transition -clock_path, so there is nothing to measure: " + text
    if over:
        text = f"{len(over)} slews over the limit, such as {over[0]}; " + text
    return not over, text


def session(arguments, corner, mode, folder):
    return timing.session(arguments, "clock_slew", corner, mode, environment={"CHECK_OUTPUT": str(folder / f"{mode}_{corner}.sdc")})


if __name__ == "__main__":
    common.main("clock_slew", check)
