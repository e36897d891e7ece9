#!/usr/bin/env python3
"""Slew at every pin of each clock tree, at each corner and mode, against the limit that the timer holds there."""

import argparse
import re

import common
import timing

KINDS = {
    "register": "register clock pins",
    "sram": "SRAM clock pins",
    "buffer": "buffer pins",
    "inverter": "inverter pins",
    "clock_gate": "clock gate pins",
    "mux": "mux pins",
    "delay": "delay cell pins",
    "antenna": "antenna diode pins",
    "pad": "pad pins",
    "bond_pad": "bond pad pins",
    "port": "ports",
    "other": "other pins",
}

# Kinds that every tree of the chip holds in both modes, where a tree may be built of
# buffers or of inverters alone. A layout or mode without one of them was not read as
# meant, and the check cannot judge it. Every clock port lies on a board net, which is
# left out, so no port is required.
REQUIRED = [["register"], ["sram"], ["buffer", "inverter"], ["clock_gate"], ["mux"], ["pad"]]


def clock_limits(lines):
    """{clock: ns}, the tightest clock-path limit on each clock, from the written constraints."""
    found = {}
    for line in lines:
        if not line.startswith("limit ") or "-data_path" in line.split():
            continue
        match = re.search(r"(-?[0-9.]+) \[get_clocks \{([^}]*)\}\]$", line)
        if not match:
            if "-clock_path" in line.split():
                raise common.CannotRun(f"the timer wrote a limit that this check does not read: {line[6:]}")
            continue
        for clock in match[2].split():
            found[clock] = min(float(match[1]), found.get(clock, float("inf")))
    return found


def measure(lines, mode, corner):
    """Pins of each kind and the pins over their limits, from one session."""
    limits = clock_limits(lines)
    if not limits:
        raise common.CannotRun(f"{mode} sets no set_max_transition -clock_path, so no tree pin has a clock-path limit")
    counts = dict.fromkeys(KINDS, 0)
    worst = {}
    over = []
    for line in lines:
        if not line.startswith("slew "):
            continue
        _, kind, pin, limit, slew, *clocks = line.split()
        where = f"{pin} ({mode}, {corner})"
        unlimited = [clock for clock in clocks if clock not in limits]
        if unlimited:
            raise common.CannotRun(f"{' '.join(unlimited)} reaches {where} and has no clock-path limit")
        if limit == "none":
            raise common.CannotRun(f"the timer holds no slew limit at {where}")
        limit, slew = float(limit), float(slew)
        if limit > min(limits[clock] for clock in clocks) + 1e-6:
            raise common.CannotRun(f"the timer holds {where} to {limit:g} ns, not to its clock-path limit")
        counts[kind] += 1
        if kind not in worst or slew - limit > worst[kind][0] - worst[kind][1]:
            worst[kind] = (slew, limit, pin)
        if slew > limit:
            over.append(f"{where} {slew:.4f} ns over {limit:g}")
    missing = [" or ".join(KINDS[kind] for kind in kinds) for kinds in REQUIRED if not any(counts[kind] for kind in kinds)]
    if missing:
        raise common.CannotRun(f"no {', no '.join(missing)} found on a clock in {mode} at {corner}")
    # one clock pin on each SRAM of every master that the configuration names
    masters = {line.split()[1]: int(line.split()[2]) for line in lines if line.startswith("srams ")}
    unknown = sorted(set(masters) - set(common.srams()))
    if unknown:
        raise common.CannotRun(f"the layout holds {', '.join(unknown)}, which is no SRAM of the sign-off configuration")
    absent = [name for name in common.srams() if name not in masters]
    if absent:
        raise common.CannotRun(f"the layout holds no {', no '.join(absent)}")
    srams = sum(masters.values())
    if counts["sram"] != srams:
        raise common.CannotRun(f"{counts['sram']} of the {srams} SRAM clock pins carry a clock in {mode} at {corner}")
    return counts, worst, over


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    timing.arguments(parser)
    arguments = parser.parse_args()

    folder = common.folder("clock_slew")
    over, texts, board = [], [], set()
    for mode in common.modes():
        worst = None
        for corner in common.CORNERS:
            lines = timing.session(arguments, "clock_slew", corner, mode,
                                   environment={"CHECK_OUTPUT": str(folder / f"{mode}_{corner}.sdc")})
            counts, kinds, missed = measure(lines, mode, corner)
            over += missed
            board.update(line.split()[1] for line in lines if line.startswith("board "))
            print(f"{mode} {corner}:")
            for kind in KINDS:
                if kind in kinds:
                    slew, limit, pin = kinds[kind]
                    print(f"  {counts[kind]:6d} {KINDS[kind]:20s} worst {slew:.4f} ns of {limit:g} at {pin}")
            found = max(kinds.values(), key=lambda item: item[0] - item[1])
            if worst is None or found[0] - found[1] > worst[0] - worst[1]:
                worst = (*found, corner)
        read = ", ".join(f"{count} {KINDS[kind]}" for kind, count in counts.items() if count)
        texts.append(f"{mode}: {read} at each corner, worst {worst[0]:.4f} ns of {worst[1]:g} at {worst[2]} ({worst[3]})")

    (folder / "over.txt").write_text("".join(line + "\n" for line in over))
    text = "; ".join(texts) + f"; the board nets of vid_clk_out and the clock inputs ({', '.join(sorted(board))}) left out; {timing.source(arguments)}"
    if over:
        text = f"{len(over)} clock pin slews over their limits, such as {over[0]}; " + text
    return not over, text


if __name__ == "__main__":
    common.main("clock_slew", check)
