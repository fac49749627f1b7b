#!/usr/bin/env python3
"""Changed registers of a functional ECO and the fan-in cones to copy into the layout."""

import argparse
import collections
import re
import sys

from scan_chains import Graph, Netlist, NetlistError, read_models

REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")


def read_points(path):
    differs, new = [], []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in ("differs", "new"):
            raise NetlistError(f"{path}: unparsed line {line.strip()!r}")
        (differs if words[0] == "differs" else new).append(words[1])
    if not differs and not new:
        raise NetlistError(f"{path}: no points")
    return differs, new


class Cones:
    def __init__(self, graph, macros):
        self.graph = graph
        self.macros = macros

    def kind(self, instance):
        cell = self.graph.cell(instance)
        if REGISTER.match(cell):
            return "register"
        if CLOCK_GATE.match(cell):
            return "clock_gate"
        if cell in self.macros:
            return "macro"
        return "logic"

    def input_pins(self, instance):
        model = self.graph.netlist.models[self.graph.cell(instance)]
        pins = self.graph.netlist.instances[instance][1]
        return [pin for pin in pins if model[pin.split("[")[0]][0] == "input"]

    def fan_in(self, net):
        """Logic cells behind a net, and the leaves where the cone stops."""
        cells, leaves = set(), {}
        pending, seen = [net], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.graph.drivers.get(net)
            if driver is None:
                raise NetlistError(f"net {net} has no driver")
            instance, pin = driver
            if instance == "port":
                leaves[net] = ("port", pin)
                continue
            kind = self.kind(instance)
            if kind != "logic":
                leaves[net] = ("pin", instance, pin)
                continue
            cells.add(instance)
            for input_pin in self.input_pins(instance):
                pending.append(self.graph.pins[(instance, input_pin)])
        return cells, leaves

    def fan_out_points(self, nets):
        """Compare points reached from nets through logic: register and clock gate inputs,
        macro inputs and output ports."""
        points = set()
        pending, seen = list(nets), set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.graph.output_ports.get(net, []):
                points.add(("port", port))
            for instance, pin in self.graph.loads.get(net, []):
                kind = self.kind(instance)
                if kind == "logic":
                    model = self.graph.netlist.models[self.graph.cell(instance)]
                    for out_pin, info in model.items():
                        if info[0] == "output" and (instance, out_pin) in self.graph.pins:
                            pending.append(self.graph.pins[(instance, out_pin)])
                elif kind == "register" and pin == "D":
                    points.add(("register", instance))
                elif kind == "register":
                    continue
                else:
                    points.add((kind, f"{instance}/{pin}"))
        return points


def unit(name):
    return name.split(".", 1)[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="the patched synthesized netlist")
    parser.add_argument("points", help="'differs NAME' and 'new NAME' lines from the register comparison")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--macros", nargs="+", default=["fakeregfile_128x64"])
    parser.add_argument("--registers", required=True, help="list of changed registers (written)")
    parser.add_argument("--cones", required=True, help="cone cells and leaves for the layout stage (written)")
    parser.add_argument("--report", required=True, help="cone size report (written)")
    options = parser.parse_args()

    try:
        differs, new = read_points(options.points)
        graph = Graph(Netlist(options.netlist, read_models(options.models)))
        cones = Cones(graph, set(options.macros))
        for name in differs + new:
            if name not in graph.netlist.instances or cones.kind(name) != "register":
                raise NetlistError(f"{name} is no register of the patched netlist")

        # points that rest on the new registers
        new_outputs = [graph.pins[(name, graph.output_pin(name))] for name in new]
        resting = cones.fan_out_points(new_outputs)
        others = sorted(point for point in resting if point[0] != "register")
        if others:
            raise NetlistError(f"{len(others)} points other than register inputs rest on new registers, "
                               f"{others[0][1]} first")
        resting = sorted(point[1] for point in resting)

        reasons = collections.OrderedDict()
        for name in new:
            reasons[name] = "new"
        for name in differs:
            reasons.setdefault(name, "next state differs")
        for name in resting:
            reasons.setdefault(name, "rests on a new register")

        cells, leaves, sinks = set(), {}, {}
        for name in reasons:
            net = graph.pins[(name, "D")]
            sinks[name] = net
            cone_cells, cone_leaves = cones.fan_in(net)
            cells |= cone_cells
            leaves.update(cone_leaves)

        # the clock source of each new register, behind buffers: a port or a clock gate
        clock_sources = {}
        for name in new:
            clock, inversions = graph.source(graph.pins[(name, "CLK")])
            if clock is None or inversions % 2:
                raise NetlistError(f"clock of new register {name} has no plain source")
            clock_sources[name] = f"port {clock[1]} -" if clock[0] == "port" else f"pin {clock[0]} {clock[1]}"
    except (NetlistError, KeyError) as error:
        print(f"ECO CONES FAIL: {error}")
        return 1

    with open(options.registers, "w") as out:
        for name, reason in reasons.items():
            out.write(f"{name}\t{reason}\n")

    # The layout stage reads one record a line, each a Tcl list.
    with open(options.cones, "w") as out:
        for name in new:
            output = graph.pins[(name, graph.output_pin(name))]
            out.write(f"new {name} {graph.cell(name)} {output} {clock_sources[name]}\n")
        for name, net in sinks.items():
            out.write(f"sink {name} {net}\n")
        for instance in sorted(cells):
            pins = graph.netlist.instances[instance][1]
            connections = " ".join(f"{pin} {graph.pins[(instance, pin)]}" for pin in pins)
            out.write(f"cell {instance} {graph.cell(instance)} {connections}\n")
        for net, leaf in sorted(leaves.items()):
            out.write(f"leaf {net} {' '.join(leaf)}\n")

    by_unit = collections.Counter(unit(cell) for cell in cells)
    by_kind = collections.Counter(reasons.values())
    leaf_kinds = collections.Counter(
        "port" if leaf[0] == "port" else cones.kind(leaf[1]) for leaf in leaves.values())
    with open(options.report, "w") as out:
        out.write(f"Fan-in cones of the changed registers in {options.netlist}\n")
        out.write("cut at register outputs, ports, clock gate outputs and macro outputs\n\n")
        out.write(f"{'registers':<26} {'count':>6}\n")
        for reason, count in by_kind.items():
            out.write(f"{reason:<26} {count:>6}\n")
        out.write(f"{'total':<26} {len(reasons):>6}\n\n")
        out.write(f"{'cone cells by unit':<26} {'count':>6}\n")
        for name, count in sorted(by_unit.items()):
            out.write(f"{name:<26} {count:>6}\n")
        out.write(f"{'total':<26} {len(cells):>6}\n\n")
        out.write(f"{'cone leaves':<26} {'count':>6}\n")
        for kind, count in sorted(leaf_kinds.items()):
            out.write(f"{kind:<26} {count:>6}\n")
    print(open(options.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
