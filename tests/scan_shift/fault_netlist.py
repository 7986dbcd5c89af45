#!/usr/bin/env python3
"""Copy of the routed top with three scan faults, which the shift and the netlist check must fail.

Chain 17 skips the flop in its middle, chain 18 ends on the Q of a synchronizer's first stage, and every
scan flop of the top takes scan_en straight from the port.
"""

import argparse
import re
import sys

from scan_netlist import Design, parse_models, parse_netlist, synchronizer_stages, trace_chain, cell_kind


def rewire(text, module, edits, instance, pin, old, new):
    start, end = module.spans[instance]
    statement = edits.get(instance, text[start:end])
    pattern = re.compile(r"\." + pin + r"\(\s*" + re.escape(module.spelling[old].strip()) + r"\s*\)")
    if not pattern.search(statement):
        sys.exit(f"fault_netlist: {instance} has no .{pin}({old})")
    edits[instance] = pattern.sub(lambda match: f".{pin}({module.spelling[new]})", statement, count=1)


def chain_step(chain, flop):
    """The cell pin on the chain that reads a flop's output"""
    for consumer, net, driver in chain.steps:
        if driver == ("cell", flop, "Q"):
            if consumer[0] in ("port", "assign"):
                sys.exit(f"fault_netlist: {flop} feeds {consumer[0]} {consumer[1]}")
            return consumer, net
    sys.exit(f"fault_netlist: {flop} is not on the chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, the top first")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--synchronizers", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    modules = {}
    top_text = None
    for path in arguments.netlist:
        parsed, text = parse_netlist(path)
        if top_text is None:
            top_text, top = text, next(iter(parsed.values()))
        modules.update(parsed)
    design = Design(modules, parse_models(arguments.models))
    edits = {}

    # Chain 17 skips a flop
    chain = trace_chain(design, top, "scan_out[17]")
    skipped = chain.flops[len(chain.flops) // 2]
    (reader, pin), net = chain_step(chain, skipped)
    rewire(top_text, top, edits, reader, pin, net, design.net_of(top, skipped, "SCD"))
    print(f"fault_netlist: chain 17 skips {skipped}")

    # Chain 18 ends on a first stage
    prefixes = [line.strip() for line in open(arguments.synchronizers) if line.strip()]
    first_stages, errors = synchronizer_stages(design, top, prefixes)
    own = sorted(name for name in first_stages if name in top.instances)
    if errors or not own:
        sys.exit(f"fault_netlist: no first stage at the top {errors}")
    chain = trace_chain(design, top, "scan_out[18]")
    (reader, pin), net = chain_step(chain, chain.flops[0])
    rewire(top_text, top, edits, reader, pin, net, design.net_of(top, own[0], "Q"))
    print(f"fault_netlist: chain 18 ends on {own[0]}")

    # No buffer tree for scan_en
    moved = 0
    for name, (cell, pins) in top.instances.items():
        if cell_kind(design, cell) == "scan flop" and pins.get("SCE"):
            rewire(top_text, top, edits, name, "SCE", pins["SCE"][0], "scan_en")
            moved += 1
    print(f"fault_netlist: {moved} scan flops take scan_en from the port")

    pieces = []
    position = 0
    for instance in sorted(edits, key=lambda name: top.spans[name][0]):
        start, end = top.spans[instance]
        pieces += [top_text[position:start], edits[instance]]
        position = end
    pieces.append(top_text[position:])
    with open(arguments.output, "w") as handle:
        handle.write("".join(pieces))


if __name__ == "__main__":
    main()
