#!/usr/bin/env python3
"""Power of a sign-off run by unit, kind and register group, as reStructuredText."""

import argparse
import collections
import math
import os
import re
import sys

KINDS = ["clock tree", "register", "ICG", "combinational", "macro"]
CLOCK_PORTS = ["core_clk", "cfg_clk"]
MACRO_CELL = "fakeregfile_128x64"
MACRO_ALLOWANCE_W = 0.004

REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
ICG_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|HB\dx|INV|CKINV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT_INDEX = re.compile(r"\[\d+\]$")


class InputError(Exception):
    pass


def base_cell(cell):
    return VT_SUFFIX.sub("", cell)


def kind_of(cell):
    name = base_cell(cell)
    if cell == MACRO_CELL:
        return "macro"
    if ICG_CELL.match(name):
        return "ICG"
    if REGISTER_CELL.match(name):
        return "register"
    return "combinational"


def unit_of(instance):
    """Top-level instance, with the window banks split into their two lists."""
    if instance.startswith("spare_"):
        return "spare cells"
    if "." not in instance:
        return None
    parts = instance.split(".")
    if parts[0].startswith("g_win_bank["):
        return parts[0] + "." + parts[1]
    return parts[0]


def register_group(instance):
    return BIT_INDEX.sub("", REGISTER_SUFFIX.sub("", instance))


def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6: {line.rstrip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed figure in {line.rstrip()!r}")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: figure not finite in {line.rstrip()!r}")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_output_pins(lef_paths):
    outputs = collections.defaultdict(set)
    for path in lef_paths:
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return outputs


def unescape(name):
    return name.replace("\\", "")


def read_def_nets(path):
    """Connections of every net: driver pins and sink pins by instance."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    nets = {}
    in_nets = False
    current = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                if stripped.startswith("NETS "):
                    in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                words = stripped.split()
                current = unescape(words[1])
                nets[current] = []
                collecting = True
                words = words[2:]
            elif collecting:
                words = stripped.split()
            else:
                continue
            index = 0
            while collecting and index < len(words):
                word = words[index]
                if word == "(":
                    if index + 3 >= len(words) or words[index + 3] != ")":
                        raise InputError(f"{path}: unparsed connection in net {current}: {stripped!r}")
                    nets[current].append((unescape(words[index + 1]), words[index + 2]))
                    index += 4
                elif word in ("+", ";"):
                    collecting = False
                else:
                    raise InputError(f"{path}: unparsed token {word!r} in net {current}")
    if not in_nets or not nets:
        raise InputError(f"{path}: no NETS section")
    return nets


def trace_clocks(rows, nets, outputs):
    """Clock tree cells, each with its register sinks counted by unit."""
    driven_by = {}
    sinks_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if instance not in rows:
                raise InputError(f"net {net} names instance {instance}, which the power report lacks")
            cell = rows[instance][0]
            if cell not in outputs:
                raise InputError(f"cell {cell} of {instance} is in no LEF read")
            if pin in outputs[cell]:
                driven_by[instance] = net
            else:
                sinks_of[net].append((instance, pin))

    tree = {}
    leaves = {}

    # Each clock buffer is charged to the units by the register pins below
    # it, and a unit gate passes on the count of its own subtree.
    def walk(net):
        below = collections.Counter()
        for instance, pin in sinks_of.get(net, []):
            cell = rows[instance][0]
            name = base_cell(cell)
            if BUFFER_CELL.match(name) and kind_of(cell) == "combinational":
                tree[instance] = True
                leaves[instance] = walk(driven_by[instance])
                below += leaves[instance]
            elif ICG_CELL.match(name) and pin == "CLK":
                below += walk(driven_by[instance])
            else:
                unit = unit_of(instance)
                if unit is None:
                    raise InputError(f"clock net {net} reaches {instance} ({cell} {pin}) outside every unit")
                below[unit] += 1
        return below

    for port in CLOCK_PORTS:
        roots = [net for net, pins in nets.items() if ("PIN", port) in pins]
        if len(roots) != 1:
            raise InputError(f"clock port {port} is on {len(roots)} nets")
        walk(roots[0])
    return tree, leaves, driven_by, sinks_of


def attribute_flat(rows, driven_by, sinks_of):
    """Unit of a cell without hierarchy: the unit that most of its loads belong to."""
    cache = {}

    def unit_of_loads(instance, depth):
        if instance in cache:
            return cache[instance]
        votes = collections.Counter()
        net = driven_by.get(instance)
        for sink, _ in sinks_of.get(net, []) if net else []:
            unit = unit_of(sink)
            if unit is None and depth < 8:
                unit = unit_of_loads(sink, depth + 1)
            if unit is not None:
                votes[unit] += 1
        unit = votes.most_common(1)[0][0] if votes else None
        cache[instance] = unit
        return unit

    return unit_of_loads


def build_tables(rows, tree, leaves, unit_of_loads):
    by_unit = collections.defaultdict(lambda: collections.Counter())
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, None])
    totals = collections.Counter()
    for instance, (cell, values) in rows.items():
        total = values[3]
        if instance in tree:
            kind = "clock tree"
            share = leaves[instance]
            count = sum(share.values())
            if count == 0:
                by_unit["top (undriven clock)"][kind] += total
            else:
                for unit, sinks in share.items():
                    by_unit[unit][kind] += total * sinks / count
        else:
            kind = kind_of(cell)
            unit = unit_of(instance) or unit_of_loads(instance, 0) or "top (ports)"
            by_unit[unit][kind] += total
            if kind == "register":
                group = groups[register_group(instance)]
                group[0] += 1
                group[1] += total
                group[2] += values[0]
                group[3] = unit
        totals[kind] += total
    return by_unit, groups, totals


def rst_table(headers, body):
    widths = [max(len(str(row[i])) for row in [headers] + body) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(headers[i]).ljust(widths[i]) for i in range(len(headers))).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(headers))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1000:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder with power/instances.tsv")
    parser.add_argument("--def", dest="def_path", default="build/weaver_dmvr/final.def")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--groups", type=int, default=5, help="largest register groups listed per unit")
    parser.add_argument("--top", type=int, default=25, help="register groups in the ranking over all units")
    parser.add_argument("--title", default=None)
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef")]

    rows = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    outputs = read_output_pins(lefs)
    for instance, (cell, _) in rows.items():
        if cell not in outputs and not base_cell(cell).startswith(("FILLER", "TAPCELL", "DECAP")):
            raise InputError(f"cell {cell} of {instance} is in no LEF read")
    nets = read_def_nets(args.def_path)
    tree, leaves, driven_by, sinks_of = trace_clocks(rows, nets, outputs)
    unit_of_loads = attribute_flat(rows, driven_by, sinks_of)
    by_unit, groups, totals = build_tables(rows, tree, leaves, unit_of_loads)

    run = os.path.basename(os.path.normpath(args.run))
    macros = sum(1 for cell, _ in rows.values() if cell == MACRO_CELL)
    standard = sum(totals[kind] for kind in KINDS if kind != "macro")
    out = []
    title = args.title or f"Power of {run} by unit and kind"
    out += [title, "-" * len(title), ""]
    out.append(f"Instance power of the run {run} (power/instances.tsv), in mW. The macro column "
               f"is Liberty's figure alone, without the {MACRO_ALLOWANCE_W * 1000:.0f} mW allowance "
               f"of each of the {macros} macros that power_mw adds.")
    out.append("")
    out.append(rst_table(["kind", "mW"], [[kind, mw(totals[kind])] for kind in KINDS]
                         + [["standard cells", mw(standard)],
                            ["all instances", mw(standard + totals["macro"])],
                            ["with the macro allowance", mw(standard + totals["macro"] + macros * MACRO_ALLOWANCE_W)]]))
    out.append("")

    units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    body = [[unit] + [mw(by_unit[unit][kind]) for kind in KINDS] + [mw(sum(by_unit[unit].values()))] for unit in units]
    out.append(rst_table(["unit"] + KINDS + ["total"], body))
    out.append("")

    flops = collections.Counter()
    for name, group in groups.items():
        flops[group[3]] += group[0]

    def clock_share(name):
        count, _, internal, unit = groups[name]
        return internal + by_unit[unit]["clock tree"] * count / flops[unit]

    out.append(f"Largest register groups of each unit (up to {args.groups}), a group being the flops "
               "of one name with the bit index stripped. The clock column estimates the power that a "
               "gate on the group could save: the flops' internal power, which holds the clock pin, "
               "plus the unit's clock tree shared evenly over its flops.")
    out.append("")
    body = []
    for unit in units:
        members = sorted((name for name, group in groups.items() if group[3] == unit),
                         key=lambda name: -groups[name][1])
        for name in members[:args.groups]:
            count, total, internal, _ = groups[name]
            body.append([unit, name, count, mw(total), mw(internal), mw(clock_share(name))])
    out.append(rst_table(["unit", "register group", "flops", "total mW", "internal mW", "clock mW"], body))
    out.append("")

    out.append(f"The {args.top} register groups with the largest clock power over all units.")
    out.append("")
    ranked = sorted(groups, key=lambda name: -clock_share(name))[:args.top]
    body = [[name, groups[name][0], mw(groups[name][1]), mw(clock_share(name))] for name in ranked]
    out.append(rst_table(["register group", "flops", "total mW", "clock mW"], body))
    out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_table: {error}", file=sys.stderr)
        sys.exit(1)
