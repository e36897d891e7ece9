"""okenite-cg hand-off views, read back once with the tools an integrator would use."""

import argparse
import collections
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "signoff/checks"))
import common  # noqa: E402
import lefdef  # noqa: E402

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]
TOLERANCE = 0.02
SECONDS = 900


class CannotRun(Exception):
    pass


class Refused(Exception):
    """A tool stopped on a view."""


def libraries(corner):
    """Liberty as sign-off read it, for the cell revision of the hand-off."""
    return common.liberty_paths(CORNERS[corner])


def run(command, log, **variables):
    try:
        done = subprocess.run(command, env={**os.environ, **variables}, timeout=SECONDS, text=True,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, errors="replace")
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"{command[0]}: {error}")
    log.write_text(done.stdout)
    if done.returncode != 0:
        errors = [line for line in done.stdout.splitlines() if re.match(r"\[?ERROR|Error", line)]
        raise Refused(f"{command[0]} ended with exit code {done.returncode} ({(errors or ['no error line'])[0]}); see {log}")
    return done.stdout


def read_def(path):
    """Die size in um, the number of ports of each pin and the number of instances of each SRAM master."""
    die, pins, name, components, srams = None, {}, None, False, collections.Counter()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["DIEAREA"]:
                die = (int(words[6]) / 1000, int(words[7]) / 1000)
            elif words[:1] == ["COMPONENTS"] or words[:2] == ["END", "COMPONENTS"]:
                components = words[0] == "COMPONENTS"
            elif components and words[:1] == ["-"] and words[2:3] and words[2].startswith("RM_IHPSG13_"):
                srams[words[2]] += 1
            elif words[:1] == ["PINS"]:
                name = ""
            elif name is not None and words[:2] == ["END", "PINS"] and die:
                return die, {pin: max(ports, 1) for pin, ports in pins.items()}, srams
            elif name is not None and words[:1] == ["-"]:
                name = words[1]
                pins[name] = 0
            elif name and words[:2] == ["+", "PORT"]:
                pins[name] += 1
    raise CannotRun(f"{path} has no DIEAREA or no PINS section")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def timing(views, logs, report):
    """(a) Worst setup and hold slack of each mode and corner against sign-off's figures."""
    figures = report["figures"]
    tolerance = TOLERANCE * figures["period_ns"]
    lines = [f"(a) netlist, SPEF and SDC in sta, against sign-off's slack (tolerance {tolerance:.3f} ns, "
             f"{100 * TOLERANCE:g}% of {figures['period_ns']:g} ns)",
             "unannotated: drivers that the SPEF leaves bare (pad-to-pin nets, unloaded SRAM and spare cell outputs),",
             "the same number in every session, since every corner's SPEF comes from one extraction",
             f"{'mode':6}{'corner':7}{'setup':>9}{'sign-off':>10}{'hold':>9}{'sign-off':>10}{'unannotated':>13}"]

    def session(mode, corner):
        log = logs / f"timing_{mode}_{corner}.log"
        text = run(["sta", "-no_splash", "-exit", "flow/readback_timing.tcl"], log, VIEW_DIR=str(views),
                   VIEW_CORNER=corner, VIEW_MODE=mode, VIEW_LIBRARIES=" ".join(map(str, libraries(corner))))
        slacks = dict(re.findall(r"^worst slack (max|min) (\S+)$", text, re.M))
        drivers = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
        if len(slacks) != 2 or not drivers:
            raise CannotRun(f"no worst slack or annotation in {log}")
        return float(slacks["max"]), float(slacks["min"]), int(drivers[1])

    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(len(sessions)) as pool:
        results = dict(zip(sessions, pool.map(lambda pair: session(*pair), sessions)))
    passed = True
    fewest = min(unannotated for _setup, _hold, unannotated in results.values())
    for (mode, corner), (setup, hold, unannotated) in results.items():
        expected_setup = figures[f"setup_slack_{mode}_{CORNERS[corner]}_ns"]
        expected_hold = figures[f"hold_slack_{mode}_{CORNERS[corner]}_ns"]
        agree = (abs(setup - expected_setup) <= tolerance and abs(hold - expected_hold) <= tolerance
                 and unannotated == fewest)
        passed &= agree
        lines.append(f"{mode:6}{corner:7}{setup:9.4f}{expected_setup:10.4f}{hold:9.4f}{expected_hold:10.4f}"
                     f"{unannotated:13d}  {'agrees' if agree else 'DIFFERS'}")
    return passed, lines


def lef(views, logs, die, pins):
    """(b) The abstract's size and pins against the DEF's die and ports."""
    text = run(["openroad", "-no_splash", "-exit", "flow/readback_lef.tcl"], logs / "lef.log", VIEW_DIR=str(views))
    macro = re.search(r"^macro okenite_chip (\S+) (\S+)$", text, re.M)
    if not macro:
        return False, ["(b) LEF in openroad", f"no macro okenite_chip read; see {logs / 'lef.log'}"]
    size = (float(macro[1]), float(macro[2]))
    found = {name: int(ports) for name, _direction, ports in re.findall(r"^pin (\S+) (\S+) (\d+)$", text, re.M)}
    passed = size == die and found == pins
    lines = ["(b) LEF in openroad, with the kit's technology LEF",
             f"macro okenite_chip {size[0]:g} x {size[1]:g} um, DEF die {die[0]:g} x {die[1]:g} um",
             f"{len(found)} pins with {sum(found.values())} ports, DEF {len(pins)} pins with {sum(pins.values())} ports"]
    for name in sorted(set(found) | set(pins)):
        if found.get(name) != pins.get(name):
            lines.append(f"pin {name}: {found.get(name, 0)} ports in the LEF, {pins.get(name, 0)} in the DEF")
    lines[-1] += "  " + ("agrees" if passed else "DIFFERS")
    return passed, lines


def liberty(views, logs):
    """(c) Each corner's Liberty model on a board, against the port budgets of the functional SDC."""
    header = Path(views / "okenite_chip.v").read_text(errors="replace").split("\n\n", 1)[0]
    ports = re.findall(r"^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?(\w+);", header, re.M)
    board = logs / "board.v"
    board.write_text(header.replace("module okenite_chip ", "module okenite_board ", 1) + "\n\n okenite_chip u_chip ("
                     + ",\n    ".join(f".{port}({port})" for port in ports) + ");\nendmodule\n")

    lines = ["(c) Liberty models on a board in sta, under the functional SDC (times in ns)",
             f"{'corner':7}{'group':15}{'budget max/min':>15}{'setup arc':>11}{'hold arc':>10}{'clock to out':>15}"
             f"{'setup slack':>13}{'hold slack':>12}"]
    passed, ns = True, 1e9
    for corner in CORNERS:
        run(["sta", "-no_splash", "-exit", "flow/readback_ports.tcl"], logs / f"ports_{corner}.log", VIEW_DIR=str(views),
            VIEW_CORNER=corner, VIEW_BOARD=str(board), VIEW_REPORTS=str(logs))
        for group in ("host_inputs", "host_outputs", "video_inputs", "video_outputs"):
            worst = {}
            for delay in ("max", "min"):
                checks = json.loads((logs / f"ports_{corner}_{group}_{delay}.json").read_text())["checks"]
                if not checks:
                    raise CannotRun(f"sta timed no {delay} path for {group} at {corner}")
                worst[delay] = min(checks, key=lambda check: check["slack"])
            late, early = worst["max"], worst["min"]
            if group.endswith("inputs"):
                budget = f"{late['data_arrival_time'] * ns:g} / {early['data_arrival_time'] * ns:g}"
                arcs = f"{late['margin'] * ns:11.3f}{early['margin'] * ns:10.3f}{'':15}"
            else:
                budget = f"{late['margin'] * ns:g} / {-early['margin'] * ns:g}"
                arcs = f"{'':21}{early['data_arrival_time'] * ns:7.3f} to {late['data_arrival_time'] * ns:5.3f}"
            meets = late["slack"] >= 0 and early["slack"] >= 0
            passed &= meets
            lines.append(f"{corner:7}{group.replace('_', ' '):15}{budget:>15}{arcs}{late['slack'] * ns:13.3f}"
                         f"{early['slack'] * ns:12.3f}  {'meets' if meets else 'MISSES'}")

    # A data input with an arc to another clock than its budget's is a scan chain head. The
    # chip's SDC bounds those paths with set_max_delay -to that clock, which the model leaves
    # out, so a top must apply that SDC or bound them itself.
    text = (views / "okenite_chip_slow.lib").read_text()
    starts = [(match.start(), match[1]) for match in re.finditer(r'pin\("([^"]+)"\)', text)] + [(len(text), "")]
    others = {}
    for (start, name), (end, _next) in zip(starts, starts[1:]):
        budget_clock = "host_clk" if re.match(r"host_(data|valid)", name) else "pix_clk" if name in ("vid_de", "vid_fld") else None
        for clock in set(re.findall(r'related_pin : "(\w+)";\s*timing_type : setup_rising', text[start:end])):
            if budget_clock and clock != budget_clock:
                others.setdefault(clock, []).append(name)
    for clock, names in sorted(others.items()):
        lines.append(f"scan chain heads with arcs to {clock}, bounded only by the chip's SDC: {' '.join(names)}")
    return passed, lines


def gds(views, die, srams):
    """(d) The GDS's top cell and its box against the DEF's die, and each SRAM's cell against its master's LEF."""
    layout = db.Layout()
    try:
        layout.read(str(views / "okenite_chip.gds"))
    except RuntimeError as error:
        raise Refused(f"klayout does not read it: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if tops else db.DBox()
    passed = tops == ["okenite_chip"] and (box.left, box.bottom, box.right, box.top) == (0, 0, *die)
    lines = ["(d) GDS in klayout, with the LEF of each SRAM master that the sign-off configuration names",
             f"top cells {' '.join(tops) or 'none'}, box ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um, "
             f"DEF die (0, 0) to ({die[0]:g}, {die[1]:g}) um  {'agrees' if passed else 'DIFFERS'}"]

    # Each SRAM's cell must be its master's layout: as many placements as the DEF has, its
    # box to the LEF's size and a label on every LEF pin. The kit's layouts draw a bus bit
    # as A_ADDR<0> where the LEF has A_ADDR[0], and reach a little below the LEF's origin.
    masters = common.srams()
    paths = [common.existing(common.platform() / "lef" / f"{name}.lef") for name in masters]
    library = lefdef.read_lef(paths)
    placed = collections.Counter()
    top = layout.cell("okenite_chip")
    for instance in top.each_inst() if top else []:
        if instance.cell.name in masters:
            placed[instance.cell.name] += instance.size()
    for name in sorted(set(srams) - set(masters)):
        passed = False
        lines.append(f"{name}: {srams[name]} in the DEF, not an SRAM of the sign-off configuration  DIFFERS")
    for name, path in zip(masters, paths):
        macro = library.macros.get(name)
        if macro is None:
            raise CannotRun(f"{common.shown(path)} has no MACRO {name}")
        cell = layout.cell(name)
        if cell is None:
            passed = False
            lines.append(f"{name}: no cell in the GDS, {srams[name]} in the DEF  DIFFERS")
            continue
        cell_box = cell.dbbox()
        labels = {text.text.string.replace("<", "[").replace(">", "]")
                  for layer in layout.layer_indexes() for text in cell.shapes(layer).each(db.Shapes.STexts)}
        unlabelled = sorted(set(macro.pins) - labels)
        unknown = sorted(labels - set(macro.pins))
        agree = (placed[name] == srams[name] > 0 and not unlabelled and not unknown and cell_box.left == 0
                 and abs(cell_box.right - macro.width) < 0.001 and abs(cell_box.top - macro.height) < 0.001)
        passed &= agree
        lines.append(f"{name}: {placed[name]} in the GDS, {srams[name]} in the DEF; cell to ({cell_box.right:g}, "
                     f"{cell_box.top:g}) um, LEF {macro.width:g} x {macro.height:g} um; {len(macro.pins)} LEF pins, "
                     f"{len(labels)} labels  {'agrees' if agree else 'DIFFERS'}")
        for kind, names in (("LEF pins without a label", unlabelled), ("labels that are no LEF pin", unknown)):
            if names:
                lines.append(f"  {kind}: {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}")
    return passed, lines


def record(views, layout, gds_file, reports):
    """(e) The sign-off runs whose parasitics, figures and currents the views carry judged this layout."""
    layout_digest, gds_digest = sha256(layout), sha256(views / "okenite_chip.gds")

    # Sign-off names the files of the configuration, so the views' copies are looked up
    # under those names, wherever they were made from.
    layout_key = common.shown(common.final_file("def") or layout)
    gds_key = common.shown(common.final_file("gds") or gds_file)
    lines, passed = ["(e) sign-off runs behind the views"], sha256(gds_file) == gds_digest
    if not passed:
        lines.append(f"the GDS view is not {common.shown(gds_file)}  DIFFERS")
    for path, report in reports.items():
        judged = report.get("inputs", {})
        same = judged.get(layout_key) == layout_digest and judged.get(gds_key, gds_digest) == gds_digest
        passed &= same
        lines.append(f"{path}: {report.get('verdict')}, {layout_key} {judged.get(layout_key, 'none')[:12]}"
                     + (f", {gds_key} {judged[gds_key][:12]}" if gds_key in judged else "")
                     + f"; views from {common.shown(layout)} {layout_digest[:12]}, GDS {gds_digest[:12]}  {'agrees' if same else 'DIFFERS'}")
    return passed, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--def", dest="layout", default=common.final_file("def"))
    parser.add_argument("--gds", default=common.final_file("gds"))
    parser.add_argument("--signoff", default=str(common.SIGNOFF_OUTPUT / "report.json"), help="busy line, sign-off's window")
    parser.add_argument("--cold", required=True, help="cold-cache line")
    arguments = parser.parse_args()

    views = Path(arguments.views)
    logs = views / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    lines, results = [f"okenite_chip hand-off views in {views}, read back", ""], []
    try:
        reports = {path: json.loads(Path(path).read_text()) for path in (arguments.signoff, arguments.cold)}
        die, pins, srams = read_def(arguments.layout)
    except (CannotRun, OSError, ValueError) as error:
        reports, die = {}, None
        lines += [f"cannot run: {error}", ""]
        results.append(None)
    if die:
        checks = [("(a) timing", lambda: timing(views, logs, reports[arguments.signoff])),
                  ("(b) LEF", lambda: lef(views, logs, die, pins)),
                  ("(c) Liberty", lambda: liberty(views, logs)),
                  ("(d) GDS", lambda: gds(views, die, srams)),
                  ("(e) sign-off runs", lambda: record(views, arguments.layout, arguments.gds, reports))]
        for name, check in checks:
            try:
                passed, text = check()
            except Refused as error:
                passed, text = False, [f"{name}: {error}"]
            except (CannotRun, common.CannotRun, OSError, KeyError, ValueError) as error:
                passed, text = None, [f"{name} cannot run: {error!r}"]
            results.append(passed)
            lines += text + [""]

    agree = results.count(True)
    status = 2 if None in results else 0 if agree == len(results) else 1
    lines.append(f"readback: {['PASS', 'FAIL', 'FAIL, cannot run'][status]}, {agree} of {len(results)} read-backs agree")
    (views / "readback.txt").write_text("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(status)


if __name__ == "__main__":
    main()
