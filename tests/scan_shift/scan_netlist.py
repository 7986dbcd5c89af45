#!/usr/bin/env python3
"""Scan structure of routed netlists: chain lengths and ends, and the scan_en tree."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+|inv)_\d+$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.spans = {}
        self.spelling = {}


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_netlist(path):
    """Modules of a structural netlist, each instance as its cell and a map of pin bits to nets."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group()), text, flags=re.S)
    text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group()), text)
    tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)]
    modules = {}
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = tokens[position][0]
        if expected is not None and token != expected:
            raise SyntaxError(f"{path}: '{expected}' expected near offset {tokens[position][1]}, found '{token}'")
        position += 1
        return token

    def take_range():
        if peek() != "[":
            return None
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def take_expression(module):
        """Bits of a connection, most significant first; None for a constant or an open pin."""
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += take_expression(module)
                if take() == "}":
                    return bits
        token = take()
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            return [None] * width
        name = net_name(token)
        module.spelling.setdefault(name, token + " " if token.startswith("\\") else token)
        if peek() == "[":
            take("[")
            index = take()
            take("]")
            bit = f"{name}[{index}]"
            module.spelling.setdefault(bit, f"{token}[{index}]" if not token.startswith("\\") else f"{token} [{index}]")
            return [bit]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        take("module")
        module = Module(net_name(take()))
        modules[module.name] = module
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                module.ports.append(net_name(token))
        take(")")
        take(";")
        while peek() != "endmodule":
            start = tokens[position][1]
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = take_range()
                while True:
                    name = net_name(take())
                    if width:
                        module.ranges[name] = width
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                target = take_expression(module)
                take("=")
                source = take_expression(module)
                take(";")
                module.assigns += list(zip(target, source))
            else:
                name = net_name(take())
                pins = {}
                take("(")
                while peek() != ")":
                    if peek() == ",":
                        take()
                        continue
                    take(".")
                    pin = take()
                    take("(")
                    bits = [] if peek() == ")" else take_expression(module)
                    take(")")
                    pins[pin] = bits
                take(")")
                take(";")
                module.instances[name] = (keyword, pins)
                module.spans[name] = (start, tokens[position - 1][2])
        take("endmodule")
    return modules, text


def parse_models(paths):
    """Pin directions and bus ranges of the kit's cell and memory models"""
    directions = {}
    ranges = {}
    for path in paths:
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", open(path).read(), re.S | re.M):
            pins = {}
            widths = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                                           match.group(2), re.M):
                for name in declaration.group(4).split(","):
                    pins[name.strip()] = declaration.group(1)
                    if declaration.group(2):
                        widths[name.strip()] = (int(declaration.group(2)), int(declaration.group(3)))
            directions[match.group(1)] = pins
            ranges[match.group(1)] = widths
    return directions, ranges


class Design:
    def __init__(self, modules, models):
        self.modules = modules
        self.directions = dict(models[0])
        self.ranges = dict(models[1])
        for module in modules.values():
            self.directions[module.name] = module.directions
            self.ranges[module.name] = module.ranges
        self.drivers = {}
        self.loads = {}
        for module in modules.values():
            self.index(module)

    def pin_direction(self, cell, pin):
        if cell not in self.directions:
            raise KeyError(f"no model of cell {cell}")
        return self.directions[cell].get(pin)

    def index(self, module):
        drivers = {}
        loads = defaultdict(list)
        for port in module.ports:
            for bit in self.port_bits(module, port):
                if module.directions[port] == "input":
                    drivers[bit] = ("port", port, bit)
                else:
                    loads[bit].append(("port", port, bit))
        for target, source in module.assigns:
            drivers[target] = ("assign", target, source)
            if source is not None:
                loads[source].append(("assign", target, source))
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                direction = self.pin_direction(cell, pin)
                for offset, bit in enumerate(bits):
                    if bit is None:
                        continue
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{self.pin_index(cell, pin, offset)}]"
                    if direction == "output":
                        if bit in drivers:
                            raise ValueError(f"{module.name}: net {bit} has two drivers")
                        drivers[bit] = ("cell", name, pin_bit)
                    else:
                        loads[bit].append(("cell", name, pin_bit))
        self.drivers[module.name] = drivers
        self.loads[module.name] = loads

    def port_bits(self, module, port):
        if port not in module.ranges:
            return [port]
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]

    def pin_index(self, cell, pin, offset):
        high, low = self.ranges[cell][pin]
        return high - offset if high >= low else high + offset

    def net_of(self, module, name, pin):
        cell, pins = module.instances[name]
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if not match:
            bits = pins.get(pin, [])
            return bits[0] if bits else None
        base, index = match.group(1), int(match.group(2))
        bits = pins.get(base, [])
        high, low = self.ranges[cell][base]
        offset = high - index if high >= low else index - high
        return bits[offset] if bits else None


def cell_kind(design, cell):
    if cell in design.modules:
        return "partition"
    pins = design.directions.get(cell, {})
    if "SCD" in pins and "SCE" in pins:
        return "scan flop"
    if "D" in pins and ("GATE_N" in pins or "GATE" in pins):
        return "latch"
    if "GCLK" in pins:
        return "clock gate"
    if BUFFER.match(cell):
        return "inverter" if "_inv_" in cell else "buffer"
    if pins and "output" not in pins.values():
        return "diode"
    return "other"


class Chain:
    def __init__(self):
        self.flops = []
        self.lockups = []
        self.inversions = 0
        self.start = None
        self.steps = []
        self.errors = []


def trace_chain(design, module, output, prefix=""):
    """Scan path from an output port bit back to an input port bit, flops listed from the output end"""
    chain = Chain()
    drivers = design.drivers[module.name]
    net = output
    consumer = ("port", output)
    seen = set()
    while True:
        if net is None or net not in drivers:
            chain.errors.append(f"{prefix}{net} has no driver")
            return chain
        if net in seen:
            chain.errors.append(f"{prefix}{net} closes a loop")
            return chain
        seen.add(net)
        kind, name, pin = drivers[net]
        chain.steps.append((consumer, net, (kind, name, pin)))
        if kind == "port":
            chain.start = pin
            return chain
        if kind == "assign":
            consumer, net = ("assign", name), pin
            continue
        cell = module.instances[name][0]
        role = cell_kind(design, cell)
        if role == "scan flop" and pin == "Q":
            chain.flops.append(prefix + name)
            consumer, net = (name, "SCD"), design.net_of(module, name, "SCD")
        elif role == "latch" and pin == "Q":
            chain.lockups.append(prefix + name)
            consumer, net = (name, "D"), design.net_of(module, name, "D")
        elif role in ("buffer", "inverter"):
            chain.inversions += role == "inverter"
            consumer, net = (name, "A"), design.net_of(module, name, "A")
        elif role == "partition" and pin.startswith("scan_out["):
            inner = trace_chain(design, design.modules[cell], pin, f"{prefix}{name}.")
            chain.flops += inner.flops
            chain.lockups += inner.lockups
            chain.inversions += inner.inversions
            chain.errors += inner.errors
            if inner.start is None:
                return chain
            consumer, net = (name, inner.start), design.net_of(module, name, inner.start)
        else:
            chain.errors.append(f"{prefix}{net} is driven by {cell} {prefix}{name} pin {pin}, not a scan path cell")
            return chain


def through_buffers(design, module, net):
    """Driver of a net, looked for behind buffers and inverters"""
    drivers = design.drivers[module.name]
    for _ in range(64):
        if net not in drivers:
            return None
        kind, name, pin = drivers[net]
        if kind == "assign":
            net = pin
            continue
        if kind != "cell" or cell_kind(design, module.instances[name][0]) not in ("buffer", "inverter"):
            return drivers[net]
        net = design.net_of(module, name, "A")
    return None


def synchronizer_stages(design, module, prefixes, path=""):
    """First-stage flops of every listed synchronizer, by hierarchical name; an error for a prefix that names none"""
    first = set()
    errors = []
    local = defaultdict(list)
    for prefix in prefixes:
        head, _, rest = prefix.partition(".")
        if rest and head in module.instances and module.instances[head][0] in design.modules:
            local[head].append(rest)
            continue
        members = [name for name, (cell, _) in module.instances.items()
                   if name.startswith(prefix + ".") and cell_kind(design, cell) == "scan flop"]
        if not members:
            errors.append(f"synchronizer {path}{prefix} has no flops in the netlist")
            continue
        stage_one = []
        for name in members:
            driver = through_buffers(design, module, design.net_of(module, name, "D"))
            if driver is None or driver[0] != "cell" or driver[1] not in members:
                stage_one.append(name)
        if not stage_one:
            errors.append(f"synchronizer {path}{prefix} has no first stage")
        first.update(path + name for name in stage_one)
    for instance, rests in local.items():
        inner_first, inner_errors = synchronizer_stages(design, design.modules[module.instances[instance][0]], rests,
                                                        f"{path}{instance}.")
        first |= inner_first
        errors += inner_errors
    return first, errors


def scan_cells(design, module, kind="scan flop", prefix=""):
    """Hierarchical names of every cell of one kind, partitions included"""
    cells = []
    for name, (cell, _) in module.instances.items():
        role = cell_kind(design, cell)
        if role == kind:
            cells.append(prefix + name)
        elif role == "partition":
            cells += scan_cells(design, design.modules[cell], kind, f"{prefix}{name}.")
    return cells


def enable_tree(design, module, port, rows, reached, prefix="", depth=0):
    """Nets from the enable port down to the scan flops, each as a row of its fanout"""
    loads = design.loads[module.name]
    stack = [(port, 0, depth, "port")]
    while stack:
        net, inversions, level, driver = stack.pop()
        counts = defaultdict(int)
        for kind, name, pin in loads.get(net, []):
            if kind == "port":
                counts["port"] += 1
                continue
            if kind == "assign":
                counts["assign"] += 1
                stack.append((name, inversions, level, "assign"))
                continue
            cell = module.instances[name][0]
            role = cell_kind(design, cell)
            if role in ("buffer", "inverter") and pin == "A":
                counts[role] += 1
                output = "Y" if role == "inverter" else "X"
                stack.append((design.net_of(module, name, output), inversions + (role == "inverter"), level + 1,
                              f"{cell} {prefix}{name}"))
            elif role == "scan flop" and pin == "SCE":
                counts["flop"] += 1
                reached[prefix + name] = inversions % 2
            elif role == "clock gate" and pin == "SCE":
                counts["clock gate"] += 1
                reached[prefix + name] = inversions % 2
            elif role == "partition" and pin == "scan_en":
                counts["partition"] += 1
                reached[prefix + name] = inversions % 2
            elif role == "diode":
                counts["diode"] += 1
            else:
                counts["other"] += 1
        fanout = sum(value for key, value in counts.items() if key != "assign")
        rows.append((module.name, level, prefix + net, driver, fanout, dict(counts), inversions % 2))


def report_tree(design, top, limit, report):
    errors = []
    rows = []
    reached = {}
    enable_tree(design, top, "scan_en", rows, reached)
    partitions = {cell for cell, _ in top.instances.values() if cell in design.modules}
    for cell in sorted(partitions):
        inner = {}
        enable_tree(design, design.modules[cell], "scan_en", rows, inner)
        for name, (instance_cell, _) in top.instances.items():
            if instance_cell == cell and name in reached:
                for flop, inverted in inner.items():
                    reached[f"{name}.{flop}"] = inverted ^ reached[name]

    with open(report, "w") as handle:
        columns = ("flop", "clock gate", "partition", "buffer", "inverter", "diode", "other")
        handle.write(f"{'module':<12} {'depth':>5} {'fanout':>6}  flops gates parts  bufs  invs diodes other  "
                     "net / driver\n")
        for module, level, net, driver, fanout, counts, inverted in rows:
            loads = " ".join(f"{counts.get(column, 0):>5}" for column in columns)
            handle.write(f"{module:<12} {level:>5} {fanout:>6}  {loads}  {net}{' (inverted)' if inverted else ''} / "
                         f"{driver}\n")

    for module, level, net, driver, fanout, counts, inverted in rows:
        if fanout > limit:
            errors.append(f"scan_en tree: net {net} in {module} has fanout {fanout}, over the limit of {limit}")
        if counts.get("other"):
            errors.append(f"scan_en tree: net {net} in {module} has {counts['other']} loads that are not scan pins "
                          "or buffers")
    for kind in ("scan flop", "clock gate"):
        cells = scan_cells(design, top, kind)
        missing = [cell for cell in cells if cell not in reached]
        inverted = [cell for cell in cells if reached.get(cell)]
        if missing:
            errors.append(f"scan_en tree: {len(missing)} {kind}s not reached, such as {missing[0]}")
        if inverted:
            errors.append(f"scan_en tree: {len(inverted)} {kind}s see scan_en inverted, such as {inverted[0]}")
        print(f"scan_en tree: {len(cells) - len(missing)} of {len(cells)} {kind}s reached")
    for module in sorted({row[0] for row in rows}):
        own = [row for row in rows if row[0] == module]
        print(f"scan_en tree in {module}: {len(own)} nets, depth {max(row[1] for row in own)}, "
              f"largest fanout {max(row[4] for row in own)} (limit {limit}), port net fanout {own[0][4]}")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, the top first")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell and memory models")
    parser.add_argument("--synchronizers", required=True, help="synchronizer instances of the top, one a line")
    parser.add_argument("--lengths", required=True, help="chain lengths as +lengthK=N words")
    parser.add_argument("--fanout-limit", type=int, required=True)
    parser.add_argument("--report", required=True, help="fanout of every net of the scan_en tree")
    arguments = parser.parse_args()

    modules = {}
    top = None
    for path in arguments.netlist:
        parsed, _ = parse_netlist(path)
        top = top or next(iter(parsed.values()))
        modules.update(parsed)
    design = Design(modules, parse_models(arguments.models))
    expected = {int(key): int(value) for key, value in re.findall(r"\+length(\d+)=(\d+)", arguments.lengths)}
    if not expected:
        sys.exit("scan_netlist: no chain lengths given")
    prefixes = [line.strip() for line in open(arguments.synchronizers) if line.strip()]
    first_stages, errors = synchronizer_stages(design, top, prefixes)

    # Chains
    outputs = [bit for bit in design.port_bits(top, "scan_out")]
    chained = defaultdict(int)
    for output in sorted(outputs, key=lambda bit: int(re.search(r"\d+", bit).group())):
        number = int(re.search(r"\d+", output).group())
        chain = trace_chain(design, top, output)
        for flop in chain.flops:
            chained[flop] += 1
        errors += [f"chain {number}: {error}" for error in chain.errors]
        end = chain.flops[0] if chain.flops else None
        verdict = "pass"
        if chain.start != f"scan_in[{number}]":
            errors.append(f"chain {number}: starts at {chain.start}")
            verdict = "FAIL"
        if len(chain.flops) != expected.get(number):
            errors.append(f"chain {number}: {len(chain.flops)} flops in the netlist, {expected.get(number)} in the layout log")
            verdict = "FAIL"
        if chain.inversions % 2:
            errors.append(f"chain {number}: inverts")
            verdict = "FAIL"
        if end in first_stages:
            errors.append(f"chain {number}: ends on {end}, a synchronizer's first stage")
            verdict = "FAIL"
        print(f"chain {number}: {len(chain.flops)} flops, {len(chain.lockups)} lockup latches, layout log "
              f"{expected.get(number)}, ends on {end}, {verdict}")

    flops = scan_cells(design, top)
    unchained = [flop for flop in flops if flop not in chained]
    repeated = [flop for flop, count in chained.items() if count > 1]
    if unchained:
        errors.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    if repeated:
        errors.append(f"{len(repeated)} scan flops in more than one chain, such as {repeated[0]}")
    print(f"chains: {sum(chained.values())} flops in {len(outputs)} chains, {len(flops)} scan flops in the netlist, "
          f"{len(first_stages)} synchronizer first stages")

    errors += report_tree(design, top, arguments.fanout_limit, arguments.report)
    for error in errors:
        print(f"scan_netlist: {error}")
    if errors:
        sys.exit(f"scan_netlist: {len(errors)} errors")
    print("scan_netlist: every chain has its layout length and ends outside the synchronizers' first stages, "
          "scan_en reaches every scan flop through a buffer tree")


if __name__ == "__main__":
    main()
