#!/usr/bin/env python3
"""Patch of a functional ECO: the logic of the new synthesis that the layout's netlist lacks.

We simulate both netlists with the same random values on every register output, macro and
pad output and input port, and compare what reaches each register, macro, pad and output
port. An endpoint whose values differ is changed. Its new logic is copied from the new
synthesis gate by gate, down to the first nets whose values the layout already has, and
those nets are reused. A register of the new synthesis that the layout lacks is added.
The result is a Tcl file for flow/eco_function.tcl.
"""

import argparse
import random
import re
import sys
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1


class CannotRun(Exception):
    pass


def read_liberty(paths):
    """{cell: (pins {name: direction}, functions {output: python expression}, sequential)}"""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M):
            start = match.end()
            depth, at = 1, start
            while depth:
                brace = text.find("{", at)
                close = text.find("}", at)
                if close < 0:
                    raise CannotRun(f"{path}: cell {match[1]} has no end")
                if 0 <= brace < close:
                    depth, at = depth + 1, brace + 1
                else:
                    depth, at = depth - 1, close + 1
            body = text[start:at]
            pins, functions = {}, {}
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 2000])
                pins[bus[1]] = direction[1] if direction else "internal"
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin[2])
                pins[pin[1]] = direction[1] if direction else "internal"
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin[2])
                if function and pins[pin[1]] == "output":
                    functions[pin[1]] = function[1]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "pad_cell" in body
            if any(re.search(r"\b(IQ|IQN|int_\w+)\b", expression) for expression in functions.values()):
                sequential = True
            cells[match[1]] = (pins, {pin: python_expression(expression) for pin, expression in functions.items()}, sequential)
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return re.sub(r"\b0\b", "0", expression)


def read_netlist(path):
    """(ports {name: direction}, instances {name: (master, {pin: net})})"""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    escaped = {}

    def protect(match):
        key = f"@{len(escaped)}@"
        escaped[key] = match[1]
        return key + " "

    text = re.sub(r"\\(\S+)\s", protect, text)
    restore = lambda word: escaped.get(word, word)
    ports, instances, assigns = {}, {}, []
    body = text.split("module", 1)
    if len(body) < 2:
        raise CannotRun(f"{path} holds no module")
    for statement in body[1].split(";")[1:]:
        statement = " ".join(statement.split())
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith(("input ", "output ", "inout ")):
            direction, rest = statement.split(" ", 1)
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            names = (width[3] if width else rest).split(",")
            for name in names:
                name = restore(name.strip())
                if width:
                    high, low = int(width[1]), int(width[2])
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
            continue
        if statement.startswith(("wire ", "tri ")):
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=")
            assigns.append((net_name(left, restore), net_name(right, restore)))
            continue
        match = re.fullmatch(r"(\S+) (\S+) \((.*)\)", statement)
        if not match:
            raise CannotRun(f"{path}: cannot read the statement '{statement[:120]}'")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match[3]):
            if pin[2].startswith("{"):
                bits = [bit.strip() for bit in pin[2].strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin[1]}[{len(bits) - 1 - index}]"] = net_name(bit, restore)
            elif pin[2]:
                pins[pin[1]] = net_name(pin[2], restore)
        instances[restore(match[2])] = (match[1], pins)
    return ports, instances, assigns


def net_name(text, restore):
    text = text.strip()
    if text in ("1'b0", "1'h0"):
        return "1'b0"
    if text in ("1'b1", "1'h1"):
        return "1'b1"
    word = text.split()[0] if text.split() else text
    return restore(word) + "".join(text.split()[1:])


class Design:
    def __init__(self, path, library):
        self.ports, self.instances, assigns = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        self.alias = dict((left, right) for left, right in assigns)
        for name, (master, pins) in self.instances.items():
            if master not in library:
                raise CannotRun(f"{path}: {name} is a {master}, which no Liberty file describes")
            directions = library[master][0]
            for pin, net in pins.items():
                if directions.get(pin.split("[")[0]) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def combinational(self, name):
        master = self.instances[name][0]
        pins, functions, sequential = self.library[master]
        return not sequential and bool(functions) and all(direction != "inout" for direction in pins.values())

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current == "1'b0":
                self.values[current] = 0
            elif current == "1'b1":
                self.values[current] = MASK
            elif current in self.alias:
                source = self.alias[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
            elif current not in self.driver:
                self.values[current] = leaf(f"net:{current}")
            else:
                name, pin = self.driver[current]
                if not self.combinational(name):
                    self.values[current] = leaf(f"{name}/{pin}")
                else:
                    master, pins = self.instances[name]
                    expression = self.library[master][1][pin]
                    inputs = {input_pin: net for input_pin, net in pins.items() if input_pin != pin
                              and self.library[master][0].get(input_pin) == "input"}
                    missing = [net for net in inputs.values() if net not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    scope = {input_pin: self.values[net] for input_pin, net in inputs.items()}
                    scope["MASK"] = MASK
                    self.values[current] = eval(expression, {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def cone(self, nets):
        """Combinational instances behind the nets, and the nets that they read."""
        cells, seen, stack = set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            net = self.alias.get(net, net)
            if net in self.driver and self.combinational(self.driver[net][0]):
                name = self.driver[net][0]
                cells.add(name)
                master, pins = self.instances[name]
                stack.extend(n for p, n in pins.items() if self.library[master][0].get(p) == "input")
        return cells, seen


HELD = {}


def leaf(key):
    if key in HELD:
        return HELD[key]
    return random.Random(key).getrandbits(WIDTH)


def endpoints(design):
    """{inst/pin or port: net} of everything that is not combinational logic."""
    ends = {}
    for name, (master, pins) in design.instances.items():
        if design.combinational(name):
            continue
        directions = design.library[master][0]
        for pin, net in pins.items():
            if directions.get(pin.split("[")[0]) == "input":
                ends[f"{name}/{pin}"] = net
    for port, direction in design.ports.items():
        if direction == "output":
            ends[port] = port
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--synth", required=True, help="netlist of the new synthesis")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files of every cell used")
    parser.add_argument("--scan-twin", action="append", default=[], help="FLOP:SCAN_FLOP, the layout's scan version of a flop")
    parser.add_argument("--ignore-pin", action="append", default=[], help="pins that the layout adds (scan)")
    parser.add_argument("--hold", action="append", default=[], help="INSTANCE/PIN=0|1, an output held constant (scan enable)")
    parser.add_argument("--prefix", default="eco_function_", help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl patch")
    arguments = parser.parse_args()

    for hold in arguments.hold:
        key, value = hold.split("=")
        HELD[key] = MASK if value == "1" else 0
    library = read_liberty(arguments.liberty)
    layout = Design(arguments.layout, library)
    synth = Design(arguments.synth, library)
    twins = dict(pair.split(":") for pair in arguments.scan_twin)

    # changed endpoints
    layout_ends = endpoints(layout)
    synth_ends = endpoints(synth)
    changed, added_registers, missing = [], [], []
    for end, net in sorted(synth_ends.items()):
        name = end.split("/")[0]
        if "/" in end and name not in layout.instances:
            if name not in added_registers:
                added_registers.append(name)
            continue
        if end not in layout_ends:
            missing.append(end)
            continue
        if synth.value(net) != layout.value(layout_ends[end]):
            changed.append(end)
    for end in layout_ends:
        name = end.split("/")[0]
        if "/" in end and name not in synth.instances and not layout.combinational(name):
            if layout.instances[name][0] in twins.values() or library[layout.instances[name][0]][2]:
                missing.append(f"{end} (not in the new synthesis)")
    missing = [end for end in missing if end.split("/")[-1] not in arguments.ignore_pin]
    if missing:
        raise CannotRun(f"endpoints that only one netlist has: {missing[:10]}")
    if not changed and not added_registers:
        raise CannotRun("the new synthesis changes no endpoint of the layout")

    # nets of the layout by value; those behind the changed endpoints come first
    old_cone, old_nets = layout.cone([layout_ends[end] for end in changed])
    by_value = {}
    for net in sorted(layout.driver) + sorted(p for p, d in layout.ports.items() if d == "input"):
        value = layout.value(net)
        if value in (0, MASK):
            continue
        master = layout.instances[layout.driver[net][0]][0] if net in layout.driver else ""
        rank = (0 if net in old_nets else 1, 2 if re.match(r"sg13g2_(dlygate|buf)", master) else 0, net)
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    cells, nets, reused = [], [], {}
    realized = {}
    cell_names = iter(f"{arguments.prefix}cell_{index}" for index in range(1000000))

    def realize(net):
        if net in realized:
            return realized[net]
        value = synth.value(net)
        source = synth.alias.get(net, net)
        if value in by_value:
            realized[net] = by_value[value][1]
            reused[net] = realized[net]
            return realized[net]
        if source in ("1'b0", "1'b1"):
            raise CannotRun(f"{net} is constant in the new synthesis; tie cells are not patched")
        if source not in synth.driver:
            raise CannotRun(f"{net} of the new synthesis has no driver and no match in the layout")
        name, pin = synth.driver[source]
        if name in added_registers:
            realized[net] = f"{arguments.prefix}net_{len(nets)}"
            nets.append(realized[net])
            return realized[net]
        if not synth.combinational(name):
            raise CannotRun(f"{net} comes from {name}, whose output the layout does not have")
        master, pins = synth.instances[name]
        new_name = next(cell_names)
        output = f"{arguments.prefix}net_{len(nets)}"
        nets.append(output)
        realized[net] = output
        connections = {pin: output}
        for input_pin, input_net in sorted(pins.items()):
            if library[master][0].get(input_pin) == "input":
                connections[input_pin] = realize(input_net)
        cells.append((new_name, master, connections, name))
        return output

    reconnect = []
    for end in changed:
        if "/" not in end:
            raise CannotRun(f"output port {end} changed; the patch keeps the ports' drivers")
        reconnect.append((end, realize(synth_ends[end])))
    registers = []
    for name in added_registers:
        master, pins = synth.instances[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            direction = library[master][0].get(pin)
            if direction == "input":
                connections[pin] = realize(net) if pin not in ("CLK", "RESET_B") else None
            elif direction == "output":
                connections[pin] = realize(net)
        registers.append((name, twins.get(master, master), connections, pins))

    # Clock and reset of a new register come from the layout's nets of a neighbour with
    # the same clock and reset in the new synthesis.
    lines = [f"# generated by flow/eco_function_patch.py from {arguments.layout} and {arguments.synth}"]
    for net in nets:
        lines.append(f"eco_net {{{net}}}")
    for name, master, connections, source in cells:
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in connections.items())
        lines.append(f"eco_cell {{{name}}} {master} {{{pins}}} {{{source}}}")
    for name, master, connections, pins in registers:
        neighbours = [other for other, (other_master, other_pins) in synth.instances.items()
                      if other in layout.instances and not synth.combinational(other)
                      and other_pins.get("CLK") == pins["CLK"] and other_pins.get("RESET_B") == pins.get("RESET_B")]
        if not neighbours:
            raise CannotRun(f"{name} shares its clock and reset with no released register")
        _, cone_nets = synth.cone([pins["D"]])
        neighbour = sorted(neighbours, key=lambda other: (synth.instances[other][1].get("Q") not in cone_nets, other))[0]
        data = " ".join(f"{pin} {{{net}}}" for pin, net in connections.items() if net is not None)
        lines.append(f"eco_register {{{name}}} {master} {{{data}}} {{{neighbour}}}")
    for end, net in reconnect:
        name, pin = end.rsplit("/", 1)
        lines.append(f"eco_reconnect {{{name}}} {pin} {{{net}}}")
    for name in sorted(old_cone):
        lines.append(f"eco_sweep {{{name}}}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    print(f"eco_function_patch: {len(changed)} endpoints changed: {' '.join(changed)}")
    print(f"eco_function_patch: {len(added_registers)} registers added: {' '.join(added_registers)}")
    print(f"eco_function_patch: {len(cells)} cells copied from the new synthesis, {len(set(reused.values()))} layout nets reused")
    print(f"eco_function_patch: {len(old_cone)} layout cells behind the changed endpoints may fall dead")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"eco_function_patch: error: {error}")
        sys.exit(2)
