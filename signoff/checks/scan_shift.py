#!/usr/bin/env python3
"""Scan shift simulation of the final netlist: a pattern through all 16 chains, from host_data[k] to vid_fill[k]."""

import argparse
import pathlib
import re

import common

CHAINS = 16


# The functional ECO of release 1.2 added registers to a chain and wrote the list again.
CHAIN_LISTS = {"eco_function": "build/flow/eco_function/scan_chains.txt", "eco_metal": "build/flow/eco_metal/scan_chains.txt"}
SPARE_PREFIX = "spare_"


def read_chains(path):
    """{chain: length} from the chain list that the stitch stage writes."""
    chains, names = {}, 0
    for line in common.existing(path).read_text().splitlines():
        if line.startswith("chain "):
            match = re.fullmatch(r"chain (\d+) (\w+) (\d+) host_data\[(\d+)\] vid_fill\[(\d+)\]", line)
            if not match or not match[1] == match[4] == match[5]:
                raise common.CannotRun(f"the chain list has the line '{line}'")
            chains[int(match[1])] = [int(match[3]), 0]
            current = int(match[1])
        elif line.strip():
            chains[current][1] += 1
            names += 1
    if sorted(chains) != list(range(CHAINS)):
        raise common.CannotRun(f"the chain list holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, (length, listed) in chains.items():
        if length != listed:
            raise common.CannotRun(f"chain {chain} is given {length} registers but lists {listed}")
    return {chain: length for chain, (length, _) in chains.items()}


def cell_models(folder, yosys, corner="typ_1p20V_25C"):
    """Verilog of the kit's cells from their Liberty functions, and an empty module for each SRAM."""
    srams = common.sram_liberty_paths(corner)
    libraries = [path for path in common.liberty_paths(corner) if path not in srams]
    cells, sram = folder / "cells.v", folder / "sram.v"
    script = ("".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
              + f"write_verilog -noattr {cells}; design -reset; "
              + "".join(f"read_liberty -lib {path}; " for path in srams)
              + f"write_verilog -noattr -blackboxes {sram}")
    common.run(yosys + ["-q", "-p", script], folder / "cells.log", 300)
    return [cells, sram, common.ROOT / "signoff/checks/clock_gate_cells.v"]


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", help="layout (default: the final DEF of the sign-off configuration)")
    # The chains as stitched: the ECO's list, or the one beside the final layout.
    stitched = CHAIN_LISTS.get(common.VARIABLES.get("layout"))
    parser.add_argument("--chains", default=common.ROOT / stitched if stitched else (common.final_file("def") or
                        common.ROOT / "build/flow/final.def").parent / "scan_chains.txt",
                        help="chain list of the stitch stage, or of the last stage that changed the chains")
    parser.add_argument("--edit", help="a script that changes the design before its netlist is written (fault cases)")
    parser.add_argument("--timer", help="the layout tool's command line (default: $LAYOUT)")
    parser.add_argument("--yosys", default="yosys", help="Yosys, which turns Liberty into cell models")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--seconds", type=int, default=1800, help="time limit of each step")
    arguments = parser.parse_args()

    lengths = read_chains(arguments.chains)
    layout = common.existing(arguments.layout or common.final_file("def"))
    folder = common.folder("scan_shift")

    # netlist of the layout
    netlist = folder / "chip.v"
    environment = {
        "CHECK_LEFS": " ".join(str(path) for path in common.lef_paths()),
        "CHECK_LIBS": " ".join(str(path) for path in common.liberty_paths("typ_1p20V_25C")),
        "CHECK_DEF": str(layout),
        "CHECK_OUTPUT": str(netlist),
    }
    if arguments.edit:
        environment["CHECK_EDIT"] = str(common.existing(arguments.edit))
    output = common.run(common.tool("LAYOUT", arguments.timer) + ["signoff/checks/scan_netlist.tcl"],
                        folder / "netlist.log", arguments.seconds, environment)
    if "written" not in output.splitlines():
        raise common.CannotRun(f"no netlist was written; see {common.shown(folder / 'netlist.log')}")

    # Every scan register of the netlist must stand on a listed chain, but for the spare
    # flops that no patch uses, which stand on none and have their clocks tied.
    chained = {line.strip() for line in pathlib.Path(arguments.chains).read_text().splitlines() if line.startswith(" ")}
    registers = len([name for name in re.findall(r"^\s*sg13g2_sdfrbp\w*\s+(\S+)", netlist.read_text(), re.M)
                     if not name.lstrip("\\").startswith(SPARE_PREFIX) or name.lstrip("\\") in chained])
    listed = sum(lengths.values())

    # simulation
    models = cell_models(folder, [arguments.yosys])
    build = folder / "obj"
    command = [arguments.verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
               "--Mdir", str(build), "-j", "8", "--build-jobs", "8", "-o", "scan_shift",
               *map(str, models), str(netlist), str(common.ROOT / "signoff/checks/scan_shift_tb.sv")]
    common.run(command, folder / "build.log", arguments.seconds)
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    output = common.run([str(build / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+1", *plusargs],
                        folder / "simulation.log", arguments.seconds)
    lines = output.splitlines()
    if not any(line.startswith(("SCAN PASS", "SCAN FAIL")) for line in lines):
        raise common.CannotRun(f"the simulation gave no verdict; see {common.shown(folder / 'simulation.log')}")
    failed = [line for line in lines if re.match(r"chain \d+: \d+ registers, \d+ bits checked, [1-9]", line)]
    passed = "SCAN PASS" in lines and not failed and registers == listed
    text = (f"{len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} registers shifted "
            f"{max(lengths.values()) + 64} cycles in {common.shown(layout)}")
    if failed:
        text = f"{len(failed)} of {len(lengths)} chains corrupt the pattern ({failed[0]}); " + text
    if registers != listed:
        text = f"the netlist has {registers} scan registers and the chains list {listed}; " + text
    return passed, text


if __name__ == "__main__":
    common.main("scan_shift", check)
