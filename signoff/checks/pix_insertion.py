#!/usr/bin/env python3
"""Pixel clock insertion delay from the pix_clk pad to every pixel register, at every corner."""

import argparse

import common
import timing


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    timing.arguments(parser)
    parser.add_argument("--limit", type=float, default=3.5, help="longest insertion delay, ns")
    arguments = parser.parse_args()

    worst, texts = [], []
    for corner in common.CORNERS:
        lines = timing.session(arguments, "pix_insertion", corner, "func")
        falling = [line.split()[1] for line in lines if line.startswith("falling ")]
        if falling:
            raise common.CannotRun(f"{len(falling)} pixel registers take the falling edge, such as {falling[0]}")
        arrivals = []
        for line in lines:
            if line.startswith("latency "):
                _, pin, value, *clocks = line.split()
                if clocks != ["pix_clk"]:
                    raise common.CannotRun(f"{pin} is reached by {' '.join(clocks) or 'no clock'}, not by pix_clk alone")
                arrivals.append((float(value), pin))
        if not arrivals:
            raise common.CannotRun(f"pix_clk reaches no register at {corner}")
        latest = max(arrivals)
        worst.append(latest[0])
        texts.append(f"{corner} {latest[0]:.3f} ns at {latest[1]} ({len(arrivals)} registers)")
    passed = max(worst) <= arguments.limit
    return passed, f"at most {arguments.limit:g} ns: " + "; ".join(texts) + f", {timing.source(arguments)}"


if __name__ == "__main__":
    common.main("pix_insertion", check)
