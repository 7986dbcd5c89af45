#!/usr/bin/env python3
"""Functional ECO edits from two synthesized netlists of the same top.

Both netlists are simulated on the same random values at their leaves
(registers by name, ports, block outputs), a few thousand patterns at once.
Every endpoint (an input pin of a register, memory or partition, or an output
port) whose signature differs between the released and the patched netlist is
changed. Its new cone is brought in cell by cell, and every net whose signature
equals a released net's (constants aside) is taken from the released netlist.
Signatures only suggest equality: the ECO layout is proved equal to the patched
RTL by sign-off's equivalence check. The edits are written as Tcl for the ECO
stage.
"""

import argparse
import json
import random

import numpy
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dll|dlh|sdl|lgcp|slgcp)")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


FUNCTIONS = {}
# Uniform values miss rare conditions (a decoded pointer and a rare event together), so that two
# different cones can share a signature. Most segments therefore draw each leaf with its own bias.
# Biased bits alone rarely put a whole counter at one value (a 9-bit count at 256, or a 16-bit count
# at 0x7fff, say), so in the last segments each register bus takes, pattern by pattern, one of the
# values zero, all ones, a power of two, one below a power of two or a random word, drawn for each
# bus on its own, with every bit then flipped with probability 1/16.
SEGMENT = 2048
UNIFORM_SEGMENTS = 16
BIASED_SEGMENTS = 48
BUS_SEGMENTS = 48
SEGMENTS = UNIFORM_SEGMENTS + BIASED_SEGMENTS + BUS_SEGMENTS
BUS_VALUES = [0, (1 << 64) - 1] + [1 << power for power in range(17)] + [(1 << power) - 1 for power in range(2, 17)]
BIASES = (-4, -3, -2, 2, 3, 4)
BUS_BIT = re.compile(r"^leaf:\\?(.*)\[(\d+)\](\$[^:]*)?:(\w+)$")
PATTERNS = SEGMENT * SEGMENTS
MASK = (1 << PATTERNS) - 1


def read_directions(liberty_files):
    """Output pins of every cell, with bus widths for bused pins."""
    outputs = defaultdict(set)
    widths = defaultdict(dict)
    for path in liberty_files:
        cell = None
        bus = None
        pin = None
        bus_types = {}
        type_name = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"type\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match:
                    type_name = match.group(1)
                    continue
                match = re.match(r"bit_width\s*:\s*(\d+)", stripped)
                if match and type_name is not None and cell is None:
                    bus_types[type_name] = int(match.group(1))
                    continue
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                if match:
                    cell = match.group(1)
                    bus = None
                    continue
                match = re.match(r"bus\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match and cell:
                    bus = match.group(1)
                    pin = None
                    continue
                match = re.match(r"bus_type\s*:\s*\"?(\w+)\"?", stripped)
                if match and cell and bus:
                    widths[cell][bus] = bus_types.get(match.group(1), 0)
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match and cell and pin and not bus:
                    FUNCTIONS[(cell, pin)] = match.group(1)
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match and cell:
                    if match.group(1) == "output":
                        outputs[cell].add(bus if (bus and pin is None) else pin)
                        if bus:
                            outputs[cell].add(bus)
    return outputs, widths


LEAVES = {}


def biased_bits(generator, bias, count=SEGMENT):
    """COUNT random bits, each 1 with probability 2**-n (bias -n) or 1 - 2**-n (bias +n)."""
    words = [generator.getrandbits(count) for _ in range(abs(bias))]
    value = words[0]
    for word in words[1:]:
        value = (value & word) if bias < 0 else (value | word)
    return value


def bus_bits(bus, index, count):
    """Bit INDEX of a bus whose value is drawn pattern by pattern from BUS_VALUES or at random."""
    generator = numpy.random.default_rng(list(bus.encode()))
    choice = generator.integers(0, len(BUS_VALUES) + 1, size=count)
    words = generator.integers(0, 1 << 62, size=count, dtype=numpy.uint64)
    if index >= 62:
        chosen = numpy.zeros(count, dtype=numpy.uint8)
    else:
        chosen = ((words >> numpy.uint64(index)) & numpy.uint64(1)).astype(numpy.uint8)
    for number, word in enumerate(BUS_VALUES):
        chosen[choice == number] = (word >> index) & 1
    return int.from_bytes(numpy.packbits(chosen, bitorder="little").tobytes(), "little")


def leaf_value(key):
    if key not in LEAVES:
        generator = random.Random(key)
        value = generator.getrandbits(SEGMENT * UNIFORM_SEGMENTS)
        for segment in range(UNIFORM_SEGMENTS, UNIFORM_SEGMENTS + BIASED_SEGMENTS):
            bias = BIASES[generator.randrange(len(BIASES))]
            value |= biased_bits(generator, bias) << (SEGMENT * segment)
        bus = BUS_BIT.match(key)
        count = SEGMENT * BUS_SEGMENTS
        if bus is None:
            bits = generator.getrandbits(count)
        else:
            bits = bus_bits(f"{bus.group(1)}:{bus.group(4)}", int(bus.group(2)), count)
            bits ^= biased_bits(generator, -4, count)
        value |= bits << (SEGMENT * (UNIFORM_SEGMENTS + BIASED_SEGMENTS))
        LEAVES[key] = value
    return LEAVES[key]


COMPILED = {}


def evaluate(function, values):
    code = COMPILED.get(function)
    if code is None:
        text = function.replace("!", "~").replace("*", "&").replace("+", "|")
        text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
        if text.strip() == "0":
            text = "0"
        elif text.strip() == "1":
            text = "MASK"
        code = compile(text, function, "eval")
        COMPILED[function] = code
    return eval(code, {"MASK": MASK}, {"v": values}) & MASK


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        parts = []
        for part in text[1:-1].split(","):
            parts.append(part.strip())
        return parts
    return [text]


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def read_netlist(path, widths):
    """Instances with one entry per pin bit, the ports, and nets joined by assign."""
    instances = {}
    inputs = []
    outputs = []
    aliases = {}
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if match:
            names = [match.group(5)]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                names = [f"{match.group(5)}[{bit}]" for bit in range(low, high + 1)]
            (inputs if match.group(1) == "input" else outputs).extend(names)
            continue
        match = re.match(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
        if match:
            aliases[normal(match.group(1))] = normal(match.group(2))
            continue
        if statement.startswith("module"):
            continue
        match = re.match(r"^(?:endmodule\s+)?(sg13g2_\w+|RM_\w+|sfs_search)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.group(1), normal(match.group(2)), match.group(3)
        current = {"cell": cell, "pins": {}}
        instances[name] = current
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            bits = split_bits(value)
            if value.strip() == "":
                continue
            if len(bits) == 1 and pin not in widths.get(cell, {}):
                current["pins"][pin] = normal(bits[0])
            else:
                width = len(bits)
                for index, bit in enumerate(bits):
                    current["pins"][f"{pin}[{width - 1 - index}]"] = normal(bit)
    return instances, inputs, outputs, aliases


class Netlist:
    def __init__(self, path, outputs_of, widths):
        self.instances, self.inputs, self.outputs, self.aliases = read_netlist(path, widths)
        self.outputs_of = outputs_of
        self.driver = {}
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, instance in self.instances.items():
            cell_outputs = outputs_of.get(instance["cell"], set())
            for pin, net in instance["pins"].items():
                if pin in cell_outputs or pin.split("[")[0] in cell_outputs:
                    self.driver[net] = (name, pin)
        self.memo = {}
        for net, source in self.aliases.items():
            if net not in self.driver and source in self.driver:
                self.driver[net] = self.driver[source]

    def is_leaf_cell(self, name):
        cell = self.instances[name]["cell"]
        return not cell.startswith("sg13g2_") or bool(SEQUENTIAL.match(cell))

    def is_output(self, name, pin):
        cell_outputs = self.outputs_of.get(self.instances[name]["cell"], set())
        return pin in cell_outputs or pin.split("[")[0] in cell_outputs

    def net_hash(self, net):
        """Simulation signature of a net, with leaves drawn from their names."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            driver = self.driver.get(top)
            if driver is None:
                self.memo[top] = leaf_value("undriven:" + top)
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.memo[top] = leaf_value("port:" + pin)
                stack.pop()
                continue
            if self.is_leaf_cell(name):
                self.memo[top] = leaf_value(f"leaf:{name}:{pin}")
                stack.pop()
                continue
            instance = self.instances[name]
            pending = [n for p, n in instance["pins"].items() if not self.is_output(name, p) and n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            function = FUNCTIONS.get((instance["cell"], pin))
            if function is None:
                raise SystemExit(f"eco_cones: no function for {instance['cell']} pin {pin}")
            values = {p: self.memo[n] for p, n in instance["pins"].items() if not self.is_output(name, p)}
            self.memo[top] = evaluate(function, values)
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        points = {}
        for name, instance in self.instances.items():
            if not self.is_leaf_cell(name):
                continue
            for pin, net in instance["pins"].items():
                if not self.is_output(name, pin):
                    points[(name, pin)] = net
        for name in self.outputs:
            points[("port", name)] = name
        return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="netlist of the released routed database")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="database edits")
    parser.add_argument("--summary", required=True, help="JSON summary")
    parser.add_argument("--whole", help="register name prefixes whose cones are brought in whole, one a line")
    arguments = parser.parse_args()

    outputs_of, widths = read_directions(arguments.liberty)
    released = Netlist(arguments.released, outputs_of, widths)
    patched = Netlist(arguments.patched, outputs_of, widths)

    old_points = released.endpoints()
    new_points = patched.endpoints()
    removed = sorted(set(old_points) - set(new_points))
    old_nets_by_hash = {}
    for net in released.driver:
        signature = released.net_hash(net)
        if signature not in (0, MASK):
            old_nets_by_hash.setdefault(signature, net)

    # Scan chains are stitched in layout, so the chain outputs differ by design
    changed = []
    for point, net in sorted(new_points.items()):
        if point[0] == "port" and point[1].startswith("scan_out"):
            continue
        new_hash = patched.net_hash(net)
        if point in old_points and released.net_hash(old_points[point]) == new_hash:
            continue
        changed.append(point)

    new_registers = sorted({name for name, _ in changed if name != "port" and name not in released.instances})

    # Cells to bring in: every cone cell whose output has no released twin
    added = {}
    order = []
    reused = {}

    # A cone brought in whole takes no released net but at its leaves, where signatures proposed a
    # match that the equivalence check of sign-off refuted
    whole = []
    if arguments.whole:
        for line in open(arguments.whole):
            line = line.split("#")[0].strip()
            if line:
                whole.append(line)

    def bring(net, entire=False):
        stack = [net]
        while stack:
            top = stack.pop()
            net_hash = patched.net_hash(top)
            driver = patched.driver.get(top)
            at_leaf = driver is None or driver[0] == "port" or patched.is_leaf_cell(driver[0])
            if (not entire or at_leaf) and (net_hash in old_nets_by_hash or top in reused):
                reused.setdefault(top, old_nets_by_hash.get(net_hash))
                continue
            if driver is None or driver[0] == "port":
                raise SystemExit(f"eco_cones: net {top} has no released twin and no cell to copy")
            name, _ = driver
            if patched.is_leaf_cell(name):
                if name in new_registers:
                    reused[top] = None
                    continue
                raise SystemExit(f"eco_cones: leaf {name} of net {top} is not in the released netlist")
            if name in added:
                continue
            added[name] = patched.instances[name]
            order.append(name)
            for pin, source in patched.instances[name]["pins"].items():
                if not patched.is_output(name, pin):
                    stack.append(source)

    for point in changed:
        bring(new_points[point], any(point[0].startswith(prefix) for prefix in whole))

    # Tcl edits
    lines = ["# Generated by scripts/eco_cones.py; do not edit", ""]
    new_nets = {}
    for name in order:
        for pin, net in added[name]["pins"].items():
            if patched.is_output(name, pin):
                new_nets[net] = f"eco_net_{len(new_nets)}"
    for name in new_registers:
        for pin, net in patched.instances[name]["pins"].items():
            if patched.is_output(name, pin):
                new_nets[net] = f"eco_net_{len(new_nets)}"

    def target(net):
        if net in new_nets:
            return ("new", new_nets[net])
        old = reused.get(net)
        if old is None:
            raise SystemExit(f"eco_cones: net {net} is neither new nor released")
        driver = released.driver[old]
        return ("old", driver[0], driver[1], old)

    lines.append("set eco_cells {")
    for index, name in enumerate(order):
        lines.append(f"  {{eco_cell_{index} {added[name]['cell']}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in new_registers:
        lines.append(f"  {{{{{name}}} {patched.instances[name]['cell']}}}")
    lines.append("}")
    lines.append("set eco_nets {")
    for net, name in new_nets.items():
        lines.append(f"  {name}")
    lines.append("}")
    lines.append("# instance pin source: new NET, or the released net at DRIVER PIN (port NAME)")
    lines.append("set eco_connections {")
    for index, name in enumerate(order):
        for pin, net in sorted(added[name]["pins"].items()):
            if patched.is_output(name, pin):
                lines.append(f"  {{eco_cell_{index} {pin} new {new_nets[net]}}}")
            else:
                lines.append("  {eco_cell_%d %s %s}" % (index, pin, " ".join("{%s}" % part for part in target(net))))
    for name in new_registers:
        for pin, net in sorted(patched.instances[name]["pins"].items()):
            if patched.is_output(name, pin):
                lines.append(f"  {{{{{name}}} {pin} new {new_nets[net]}}}")
            else:
                lines.append("  {{%s} %s %s}" % (name, pin, " ".join("{%s}" % part for part in target(net))))
    lines.append("}")
    # A released register of the same module with the same clock and reset gives each new one its
    # clock, reset, scan enable and place in a scan chain
    lines.append("# new register, released sibling")
    lines.append("set eco_siblings {")
    for name in new_registers:
        pins = patched.instances[name]["pins"]
        prefix = name.rsplit(".", 1)[0]
        sibling = None
        for other, instance in sorted(patched.instances.items()):
            if other in new_registers or other not in released.instances or not other.startswith(prefix + "."):
                continue
            if instance["cell"] != patched.instances[name]["cell"]:
                continue
            if all(patched.net_hash(instance["pins"][pin]) == patched.net_hash(pins[pin])
                   for pin in ("CLK", "RESET_B") if pin in pins):
                sibling = other
                break
        if sibling is None:
            raise SystemExit(f"eco_cones: no released sibling for {name}")
        lines.append("  {{%s} {%s}}" % (name, sibling))
    lines.append("}")
    lines.append("# changed endpoints of released cells: instance pin source")
    lines.append("set eco_endpoints {")
    for name, pin in changed:
        if name in new_registers:
            continue
        net = new_points[(name, pin)]
        lines.append("  {{%s} {%s} %s}" % (name, pin, " ".join("{%s}" % part for part in target(net))))
    lines.append("}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    summary = {
        "endpoints_changed": len(changed),
        "changed": [f"{name}/{pin}" for name, pin in changed],
        "registers_added": new_registers,
        "cells_brought": len(order),
        "cells_by_type": {},
        "removed_endpoints": [f"{name}/{pin}" for name, pin in removed],
    }
    for name in order:
        cell = added[name]["cell"]
        summary["cells_by_type"][cell] = summary["cells_by_type"].get(cell, 0) + 1
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"eco_cones: {len(changed)} endpoints changed, {len(new_registers)} registers added, "
          f"{len(order)} cells brought in, {len(removed)} endpoints removed")
    # Scan pins and lockup latches exist only in the routed netlist; a lost D pin is an error
    lost = [point for point in removed if point[1] not in ("SCD", "SCE") and "lockup" not in point[0]]
    if lost:
        sys.exit("eco_cones: the patched netlist lost endpoints: " + ", ".join(f"{n}/{p}" for n, p in lost[:10]))


if __name__ == "__main__":
    main()
