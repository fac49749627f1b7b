#!/usr/bin/env python3
"""Count the cells of the combinational fan-in cones of a set of registers."""

import argparse
import fnmatch
import gzip
import re
import sys


# The D cones of these registers are what the release 1.4 ECO changes.
ECO_REGISTERS = [
    "u_cfg_regs.freeze",
    "u_cfg_bridge.hold_wdata[2]",
    "u_cfg_regs.g_counter[*].low[*]",
    "u_cfg_regs.g_counter[*].high[*]",
    "u_cfg_regs.g_counter[*].low_ones",
    "u_cfg_regs.acc_rdata[0]",
    "u_cfg_regs.acc_rdata[2]",
]
ECO_REGISTER_COUNT = 2 + 4 * 33 + 2


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Pin directions of every cell, and whether the cell stores state."""
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 1
            position = match.end()
            while depth and position < len(text):
                brace = text.find("{", position), text.find("}", position)
                if brace[0] != -1 and brace[0] < brace[1]:
                    depth += 1
                    position = brace[0] + 1
                else:
                    depth -= 1
                    position = brace[1] + 1
            body = text[match.end():position]
            outputs = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    outputs.add(pin.group(1))
            stateful = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)
                            or "clock_gating_integrated_cell" in body)
            cells[name] = (outputs, stateful)
    return cells


def read_netlist(path):
    """Instances of the flat top module: name -> (cell, {pin: net})."""
    text = open(path).read()
    instances = {}
    inputs = set()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)]*?)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[name.lstrip("\\")] = (cell, pins)
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{match.group(4)}[{bit}]")
        else:
            inputs.add(match.group(4))
    return instances, inputs


def register_of(instance):
    """The register name of a flop instance (u_a.b[3]$_DFF_P_ -> u_a.b[3])."""
    return instance.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--list", help="write the cone cells here, one instance a line")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    instances, inputs = read_netlist(args.netlist)

    unknown = sorted({cell for cell, _ in instances.values() if cell not in library})
    if unknown:
        sys.exit(f"eco_cone_count: no Liberty cell for {', '.join(unknown)}")

    # driver of each net
    driver = {}
    for name, (cell, pins) in instances.items():
        outputs, _ = library[cell]
        for pin, net in pins.items():
            if pin in outputs and net:
                if net in driver:
                    sys.exit(f"eco_cone_count: net {net} has two drivers")
                driver[net] = name

    # registers whose D cone is counted
    flops = {register_of(name): name for name, (cell, _) in instances.items()
             if library[cell][1] and "D" in instances[name][1]}
    roots = {}
    for pattern in ECO_REGISTERS:
        matched = [register for register in flops if fnmatch.fnmatchcase(register, pattern.replace("[", "[[]"))]
        if not matched:
            sys.exit(f"eco_cone_count: no register matches {pattern}")
        for register in matched:
            roots[register] = flops[register]
    if len(roots) != ECO_REGISTER_COUNT:
        sys.exit(f"eco_cone_count: {len(roots)} registers matched, expected {ECO_REGISTER_COUNT}")

    # Walk back from each D pin through combinational cells. A walk stops at
    # a port, a constant, a register, a clock gate or a macro output, which
    # is any cell outside the standard cell library.
    cone = set()
    group_cells = {}
    open_nets = []
    for register, flop in sorted(roots.items()):
        seen = set()
        stack = [instances[flop][1]["D"]]
        while stack:
            net = stack.pop()
            if net in inputs or re.fullmatch(r"\d*'[bh][01xz]+|[01]", net):
                continue
            source = driver.get(net)
            if source is None:
                open_nets.append(net)
                continue
            cell, pins = instances[source]
            outputs, stateful = library[cell]
            if source in seen or stateful or not cell.endswith(("_R", "_L", "_SL")):
                continue
            seen.add(source)
            stack.extend(net for pin, net in pins.items() if pin not in outputs and net)
        cone |= seen
        group = re.sub(r"\[\d+\]", "[*]", register)
        group_cells.setdefault(group, set()).update(seen)
    if open_nets:
        sys.exit(f"eco_cone_count: undriven nets in the cones: {', '.join(sorted(set(open_nets))[:10])}")

    print(f"netlist {args.netlist}")
    print(f"{'register group':45s} {'cells':>6s}")
    for group, cells in sorted(group_cells.items()):
        print(f"{group:45s} {len(cells):6d}")
    print(f"registers {len(roots)}, cone cells {len(cone)} (union)")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(cone)))


if __name__ == "__main__":
    main()
