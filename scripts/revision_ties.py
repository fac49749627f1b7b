#!/usr/bin/env python3
"""Check the ID revision's tie cells in a flat gate-level netlist of weaver_dmvr."""

import argparse
import re
import sys

from scan_chains import Graph, Netlist, NetlistError, read_models

WIDTH = 16
TIE = re.compile(r"^TIE(HI|LO)x")
STOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE_NAME = re.compile(r"^u_cfg_regs\.u_revision\.g_bit\[(\d+)\]\.g_(high|low)\.u_tie$")
READ_FLOP = re.compile(r"^u_cfg_regs\.acc_rdata\[(\d+)\]")


def output_net(graph, instance):
    return graph.pins.get((instance, graph.output_pin(instance)))


# Registers and macros reached from a net through logic, with the pin that each is reached at.
def endpoints(graph, net):
    seen = {net}
    pending = [net]
    reached = set()
    while pending:
        current = pending.pop()
        for instance, pin in graph.loads.get(current, []):
            cell = graph.cell(instance)
            if STOP.match(cell) or "_ASAP7_75t_" not in cell:
                reached.add((instance, pin))
                continue
            model = graph.netlist.models[cell]
            for name, info in model.items():
                if info[0] != "output":
                    continue
                following = graph.pins.get((instance, name))
                if following is not None and following not in seen:
                    seen.add(following)
                    pending.append(following)
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("--revision", required=True, help="expected revision, such as 0x0003")
    args = parser.parse_args()
    revision = int(args.revision, 0)

    try:
        graph = Graph(Netlist(args.netlist, read_models(args.models)))
    except NetlistError as error:
        print(f"revision ties: {error}")
        return 1

    problems = []
    ties = {}
    for instance, (cell, _) in graph.netlist.instances.items():
        if not TIE.match(cell):
            continue
        match = TIE_NAME.match(instance)
        if match is None:
            if "u_revision" in instance:
                problems.append(f"tie cell {instance} is not named for one revision bit")
            continue
        bit = int(match.group(1))
        if bit in ties:
            problems.append(f"bit {bit} has two tie cells, {ties[bit][0]} and {instance}")
        ties[bit] = (instance, cell)

    print("bit  cell                  cells  reaches")
    for bit in range(WIDTH):
        if bit not in ties:
            problems.append(f"bit {bit} has no tie cell")
            continue
        instance, cell = ties[bit]
        expected = "HI" if revision >> bit & 1 else "LO"
        if TIE.match(cell).group(1) != expected:
            problems.append(f"bit {bit}: {instance} is a {cell}, the revision needs TIE{expected}")
        net = output_net(graph, instance)
        loads = {load for load, _ in graph.loads.get(net, [])} if net is not None else set()
        if net is None or net.startswith("1'b"):
            problems.append(f"bit {bit}: the output of {instance} is not connected to a net of its own")
        elif not loads:
            problems.append(f"bit {bit}: {instance} drives nothing")
        reached = endpoints(graph, net) if loads else set()
        read_flops = sorted(name for name, pin in reached if pin == "D" and READ_FLOP.match(name)
                            and int(READ_FLOP.match(name).group(1)) == bit)
        if loads and not read_flops:
            problems.append(f"bit {bit}: {instance} reaches no D pin of u_cfg_regs.acc_rdata[{bit}]")
        print(f"{bit:3d}  {cell:20s}  {len(loads):5d}  {', '.join(read_flops) or '-'}")

    for problem in problems:
        print(f"revision ties: {problem}")
    if problems:
        print(f"revision ties: FAIL, {len(problems)} {'problem' if len(problems) == 1 else 'problems'}")
        return 1
    print(f"revision ties: PASS, 16 tie cells of their own give revision 0x{revision:04X} to the read data")
    return 0


if __name__ == "__main__":
    sys.exit(main())
