#!/usr/bin/env python3
"""Cells, masters and connections that an ECO netlist keeps from the released netlist."""

import argparse
import fnmatch
import json
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|[()\[\]{},;.:=]|\S", re.S)
CONSTANT = re.compile(r"(\d+)'[sS]?([bBoOdDhH])([\w?]+)$")
RECORD_LISTS = ("removed", "added", "resized", "rewired", "tapped")
PRINTED_MISSES = 50


class CannotRun(Exception):
    pass


class Netlist:
    def __init__(self):
        self.module = None
        self.header = []
        self.ports = {}
        self.nets = set()
        self.assigns = set()
        self.cells = {}


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, base, digits = CONSTANT.match(token).groups()
    if base not in "bB" or len(digits) != int(width):
        raise ValueError(f"constant {token} is not {width} binary digits")
    return [f"1'b{digit}" for digit in digits]


def parse(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CannotRun(str(error)) from None
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    tokens.append("")
    netlist = Netlist()
    position = 0

    def fail(message):
        # The file is scanned again for the line number, so the token list holds no positions.
        count, line = 0, text.count("\n") + 1
        for match in TOKEN.finditer(text):
            if not match.group().startswith(("//", "/*")):
                if count == position:
                    line = text.count("\n", 0, match.start()) + 1
                    break
                count += 1
        near = " ".join(tokens[max(0, position - 3):position + 4])
        raise CannotRun(f"{path}:{line}: {message} (near: {near})")

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"expected {expected!r}, found {token!r}")
        if token == "":
            fail("unexpected end of file")
        position += 1
        return token

    def identifier():
        token = take()
        if not (len(token) > 1 and token[0] == "\\" or token[:1].isalpha() or token[:1] == "_"):
            fail(f"expected a name, found {token!r}")
        return name_of(token)

    def number():
        token = take()
        if not token.isdigit():
            fail(f"expected a number, found {token!r}")
        return int(token)

    def declared_range():
        if tokens[position] != "[":
            return None
        take("[")
        high = number()
        take(":")
        low = number()
        take("]")
        return high, low

    def bits_of(name, bus):
        if bus is None:
            return [name]
        high, low = bus
        step = 1 if low >= high else -1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def names():
        found = [identifier()]
        while tokens[position] == ",":
            take(",")
            found.append(identifier())
        take(";")
        return found

    def expression():
        token = tokens[position]
        if token == "{":
            take("{")
            bits = expression()
            while tokens[position] == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        if token[:1].isdigit():
            take()
            try:
                return constant_bits(token)
            except (AttributeError, ValueError):
                fail(f"cannot read the constant {token!r}")
        name = identifier()
        if tokens[position] != "[":
            return [name]
        take("[")
        high = number()
        low = high
        if tokens[position] == ":":
            take(":")
            low = number()
        take("]")
        return bits_of(name, (high, low))

    # module header
    take("module")
    netlist.module = identifier()
    take("(")
    if tokens[position] != ")":
        netlist.header.append(identifier())
        while tokens[position] == ",":
            take(",")
            netlist.header.append(identifier())
    take(")")
    take(";")

    # module body
    while True:
        keyword = tokens[position]
        if keyword == "endmodule":
            take()
            break
        if keyword in ("input", "output", "inout"):
            take()
            bus = declared_range()
            for name in names():
                if name in netlist.ports:
                    fail(f"port {name} is declared twice")
                netlist.ports[name] = f"{keyword} [{bus[0]}:{bus[1]}]" if bus else keyword
                netlist.nets.update(bits_of(name, bus) + [name])
        elif keyword == "wire":
            take()
            bus = declared_range()
            for name in names():
                netlist.nets.update(bits_of(name, bus) + [name])
        elif keyword == "assign":
            take()
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail(f"assign of {len(right)} bits to {len(left)}")
            netlist.assigns.update(zip(left, right))
        else:
            master = identifier()
            instance = identifier()
            if instance in netlist.cells:
                fail(f"instance {instance} appears twice")
            pins = {}
            take("(")
            while tokens[position] == ".":
                take(".")
                pin = identifier()
                take("(")
                bits = expression() if tokens[position] != ")" else []
                take(")")
                if len(bits) == 1:
                    connections = {pin: bits[0]}
                else:
                    connections = {f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)}
                for key, net in connections.items():
                    if key in pins:
                        fail(f"pin {pin} of {instance} is connected twice")
                    pins[key] = net
                if tokens[position] != ",":
                    break
                take(",")
            take(")")
            take(";")
            netlist.cells[instance] = [master, pins]

    if tokens[position] != "":
        fail("only one module is expected")
    undeclared = set(netlist.header) ^ set(netlist.ports)
    if undeclared:
        fail(f"ports not both in the header and declared: {' '.join(sorted(undeclared))}")
    return netlist


def read_record(path):
    try:
        with open(path) as file:
            record = json.load(file)
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path}: {error}") from None
    if not isinstance(record, dict):
        raise CannotRun(f"{path}: the change record is not an object")
    unknown = set(record) - set(RECORD_LISTS) - {"spares"}
    if unknown:
        raise CannotRun(f"{path}: unknown keys {' '.join(sorted(unknown))}")
    for key in RECORD_LISTS:
        if key not in record:
            raise CannotRun(f"{path}: no key {key!r}")
        if not isinstance(record[key], list) or not all(isinstance(item, str) for item in record[key]):
            raise CannotRun(f"{path}: {key!r} is not a list of names")
    if not isinstance(record.get("spares"), str) or not record["spares"]:
        raise CannotRun(f"{path}: 'spares' is not a glob pattern")
    for entry in record["rewired"]:
        if "/" not in entry:
            raise CannotRun(f"{path}: rewired entry {entry!r} is not INSTANCE/PIN")
    return record


def split_pin(entry):
    instance, _, pin = entry.rpartition("/")
    return instance, pin


def is_constant(net):
    return net in ("1'b0", "1'b1")


def touched_nets(released, eco, record):
    """Released nets that hold a pin of the change record, in either netlist."""
    nets = set()
    for name in record["removed"] + record["resized"]:
        for netlist in (released, eco):
            if name in netlist.cells:
                nets.update(netlist.cells[name][1].values())
    for instance, pin in map(split_pin, record["rewired"]):
        for netlist in (released, eco):
            if instance in netlist.cells and pin in netlist.cells[instance][1]:
                nets.add(netlist.cells[instance][1][pin])
    nets.update(record["tapped"])
    return nets


def released_nets(released):
    nets = set(released.nets)
    for master, pins in released.cells.values():
        nets.update(pins.values())
    return nets


def plant(kind, released, eco, record):
    """Make one change in the ECO netlist that the record does not name."""
    listed = set(record["removed"]) | set(record["added"]) | set(record["resized"])
    listed |= {split_pin(entry)[0] for entry in record["rewired"]}
    unchanged = [name for name in eco.cells if name in released.cells and name not in listed]

    # a logic cell of the unchanged ones, and a net that the change record does not touch
    touched = touched_nets(released, eco, record)
    movable = [(name, pin, net) for name in unchanged if len(eco.cells[name][1]) > 1
               for pin, net in eco.cells[name][1].items() if not is_constant(net) and net not in touched]
    if len(movable) < 2:
        raise CannotRun("no unchanged net to plant a change on")
    name, pin, old = movable[0]
    target = next(net for _, _, net in movable if net != old)

    if kind == "master":
        old = eco.cells[name][0]
        new = next(cell[0] for cell in eco.cells.values() if cell[0] != old)
        eco.cells[name][0] = new
        return f"{name} is now {new}, was {old}"

    if kind == "pin":
        eco.cells[name][1][pin] = target
        return f"{name}/{pin} moved from {old} to {target}"

    new_cells = [name for name in eco.cells if name not in released.cells and eco.cells[name][1]]
    if not new_cells:
        raise CannotRun("no new cell to plant a tap with")
    name = new_cells[0]
    pin, old = next(iter(eco.cells[name][1].items()))
    eco.cells[name][1][pin] = target
    return f"new cell {name}/{pin} moved from {old} to {target}"


def compare(released, eco, record):
    misses = []
    spares = record["spares"]

    # ports and assigns
    if released.module != eco.module:
        misses.append(f"module {eco.module}, released as {released.module}")
    if released.header != eco.header:
        misses.append("the port order of the module header differs")
    for port in sorted(set(released.ports) | set(eco.ports)):
        if released.ports.get(port) != eco.ports.get(port):
            misses.append(f"port {port}: {eco.ports.get(port, 'missing')}, released {released.ports.get(port, 'missing')}")
    for left, right in sorted(released.assigns ^ eco.assigns):
        where = "released netlist" if (left, right) in released.assigns else "ECO netlist"
        misses.append(f"assign {left} = {right} only in the {where}")

    # record entries
    for key in RECORD_LISTS:
        seen = set()
        for entry in record[key]:
            if entry in seen:
                misses.append(f"{key} lists {entry} twice")
            seen.add(entry)

    # cells on one side only
    gone = [name for name in released.cells if name not in eco.cells]
    new = [name for name in eco.cells if name not in released.cells]
    removed, added = set(record["removed"]), set(record["added"])
    for name in gone:
        if name not in removed:
            misses.append(f"cell {name} ({released.cells[name][0]}) is gone but not listed as removed")
    for name in record["removed"]:
        if name in eco.cells:
            misses.append(f"{name} is listed as removed but is still in the ECO netlist")
        elif name not in released.cells:
            misses.append(f"{name} is listed as removed but is not a released cell")
    spare_count = 0
    for name in new:
        if name in added:
            continue
        if fnmatch.fnmatchcase(name, spares):
            spare_count += 1
        else:
            misses.append(f"new cell {name} ({eco.cells[name][0]}) is neither added nor a spare")
    for name in record["added"]:
        if name in released.cells:
            misses.append(f"{name} is listed as added but is a released cell")
        elif name not in eco.cells:
            misses.append(f"{name} is listed as added but is not in the ECO netlist")

    # masters and pins of the cells in both
    resized = set(record["resized"])
    rewired = {}
    for entry in record["rewired"]:
        instance, pin = split_pin(entry)
        rewired.setdefault(instance, set()).add(pin)
    compared = 0
    for name, (master, pins) in released.cells.items():
        if name not in eco.cells:
            continue
        compared += 1
        eco_master, eco_pins = eco.cells[name]
        if fnmatch.fnmatchcase(name, spares):
            misses.append(f"released cell {name} matches the spare pattern {spares}")
        if name in resized:
            if eco_master == master:
                misses.append(f"{name} is listed as resized but is still {master}")
            shared = [pin for pin in pins if pin in eco_pins]
        else:
            if eco_master != master:
                misses.append(f"cell {name} is {eco_master}, released as {master}")
            shared = list(pins) + [pin for pin in eco_pins if pin not in pins]
        for pin in shared:
            if pins.get(pin) != eco_pins.get(pin) and pin not in rewired.get(name, ()):
                misses.append(f"pin {name}/{pin} is on {eco_pins.get(pin, 'no net')}, released on {pins.get(pin, 'no net')}")
    for instance, pin in map(split_pin, record["rewired"]):
        if instance not in released.cells or instance not in eco.cells:
            misses.append(f"{instance}/{pin} is listed as rewired but {instance} is not in both netlists")
        elif released.cells[instance][1].get(pin) == eco.cells[instance][1].get(pin):
            misses.append(f"{instance}/{pin} is listed as rewired but stays on {eco.cells[instance][1].get(pin, 'no net')}")
    for name in record["resized"]:
        if name not in released.cells or name not in eco.cells:
            misses.append(f"{name} is listed as resized but is not in both netlists")

    # new cells on released nets
    # A new cell may only join a released net that the record already touches, through a
    # rewired pin or a pin of a removed or resized cell. Spares must stay off released nets.
    touched = touched_nets(released, eco, record)
    nets = released_nets(released)
    taps = 0
    for name in new:
        spare = name not in added
        if spare and not fnmatch.fnmatchcase(name, spares):
            continue
        for pin, net in eco.cells[name][1].items():
            if net not in nets or is_constant(net):
                continue
            if spare:
                misses.append(f"spare {name}/{pin} is on the released net {net}")
            elif net not in touched:
                misses.append(f"new cell {name}/{pin} taps the released net {net}, which holds no pin of the change record")
            else:
                taps += 1

    counts = {
        "cells in the released netlist": len(released.cells),
        "cells in the ECO netlist": len(eco.cells),
        "cells compared": compared,
        "added": len(record["added"]),
        "removed": len(record["removed"]),
        "resized": len(record["resized"]),
        "pins rewired": len(record["rewired"]),
        "spares": spare_count,
        "pins of added cells on touched released nets": taps,
        "misses": len(misses),
    }
    return misses, counts


def write_report(path, arguments, counts):
    width = max(len(label) for label in counts)
    rule = "=" * width + "  " + "=" * 6
    title = "ECO netlist against the released netlist"
    lines = [title, "=" * len(title), "",
             f"Released netlist ``{arguments.released}``, ECO netlist ``{arguments.eco}``,",
             f"change record ``{arguments.changes}``.", ""]
    if arguments.plant:
        lines += [f"A {arguments.plant} change was planted in the ECO netlist before the comparison.", ""]
    lines += [rule, f"{'Count'.ljust(width)}  Value", rule]
    lines += [f"{label.ljust(width)}  {value}" for label, value in counts.items()]
    lines += [rule, ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--eco", required=True, help="netlist of the ECO layout")
    parser.add_argument("--changes", required=True, help="JSON change record of the ECO stage")
    parser.add_argument("--out", required=True, help="RST table of counts")
    parser.add_argument("--plant", choices=("pin", "master", "tap"),
                        help="fault case: after reading the ECO netlist, move one pin of the first unchanged logic "
                             "cell to another net (pin), give that cell another master (master), or move a pin "
                             "of the first new cell onto a released net that the record does not touch (tap). "
                             "The comparison must then fail with a miss that names the pin or cell.")
    arguments = parser.parse_args()

    try:
        record = read_record(arguments.changes)
        released = parse(arguments.released)
        eco = parse(arguments.eco)
        if arguments.plant:
            print(f"eco_unchanged: planted: {plant(arguments.plant, released, eco, record)}")
        misses, counts = compare(released, eco, record)
        write_report(arguments.out, arguments, counts)
    except (CannotRun, OSError) as error:
        print(f"eco_unchanged: cannot run: {error}")
        sys.exit(2)

    for miss in misses[:PRINTED_MISSES]:
        print(f"eco_unchanged: MISS {miss}")
    if len(misses) > PRINTED_MISSES:
        print(f"eco_unchanged: {len(misses) - PRINTED_MISSES} more misses not printed")
    print(f"eco_unchanged: {counts['cells compared']} cells compared, {counts['added']} added, {counts['removed']} removed, "
          f"{counts['resized']} resized, {counts['pins rewired']} pins rewired, {counts['spares']} spares, {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
