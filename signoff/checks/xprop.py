#!/usr/bin/env python3
"""Four-state simulation in which no control output is unknown once a reset has acted, on the RTL and netlists."""

import argparse
import json
import shutil

import common

BENCH = common.ROOT / "tests/xprop_tb.sv"


def kit_models():
    kit = common.pathlib.Path(common.environment("PDK_ROOT")) / "ihp-sg13g2/libs.ref"
    return [common.existing(kit / path) for path in (
        "sg13g2_stdcell/verilog/sg13g2_udp.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v", "sg13g2_io/verilog/sg13g2_io.v",
        "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        *(f"sg13g2_sram/verilog/{name}.v" for name in common.srams()))]


def rtl(patch, folder):
    """The sources of the configuration's design file, or a patched copy of them, behind its defines."""
    design = json.loads(common.existing(common.ROOT / common.configuration().get("design", "design.json")).read_text())
    files = [common.existing(common.ROOT / name) for name in design["files"]]
    # defines first, in a file of their own
    defines = []
    if design.get("defines"):
        header = folder / "defines.sv"
        header.write_text("".join(f"`define {name} {value}\n" for name, value in design["defines"].items()))
        defines = [header]
    if not patch:
        return defines + files
    copy = folder / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    for path in files:
        target = copy / path.relative_to(common.ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, target)
    common.run(["patch", "-p1", "--forward", "-i", str(common.existing(patch).resolve())], folder / "patch.log", 60, cwd=copy)
    return defines + [copy / path.relative_to(common.ROOT) for path in files]


def simulate(arguments, name, design, folder):
    log = folder / f"{common.pathlib.Path(name).name}.log"
    command = common.tool("FOUR_STATE_SIM", arguments.simulator) + ["--top", "xprop_tb", "--seed", str(arguments.seed),
                                                                      *map(str, kit_models() + design), str(BENCH)]
    try:
        output = common.run(command, log, arguments.seconds)
    except common.CannotRun:
        output = log.read_text() if log.exists() else ""
        if "XPROP FAIL" not in output:
            raise
    verdict = [line for line in output.splitlines() if line.startswith(("XPROP PASS", "XPROP FAIL"))]
    if len(verdict) != 1:
        raise common.CannotRun(f"the simulation of the {name} gave no verdict; see {common.shown(log)}")
    return verdict[0].startswith("XPROP PASS"), f"{name}: {verdict[0].split(': ', 1)[1]}"


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], help="a chip netlist to simulate too")
    parser.add_argument("--patch", help="a patch applied to a copy of the RTL first (fault cases)")
    parser.add_argument("--simulator", help="the four-state simulator's command line (default: $FOUR_STATE_SIM)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seconds", type=int, default=600, help="time limit of each simulation")
    arguments = parser.parse_args()

    folder = common.folder("xprop")
    common.existing(BENCH)
    results = [simulate(arguments, "RTL", rtl(arguments.patch, folder), folder)]
    for netlist in arguments.netlist:
        path = common.existing(netlist)
        results.append(simulate(arguments, common.shown(path), [path], folder))
    return all(passed for passed, _ in results), "; ".join(text for _, text in results)


if __name__ == "__main__":
    common.main("xprop", check)
