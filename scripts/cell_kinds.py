#!/usr/bin/env python3
"""Placed cells of layouts by kind and by unit, with their LEF area, from the COMPONENTS of each DEF."""

import argparse
import os
import re
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ECO_PREFIX = "feco_"
SCAN_ENABLE = "scan_en"
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LEF_FILES = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"]

# Kinds told by the cell, then by the instance name that the flow gives a cell
# it adds. Names are matched on the last level of the hierarchy, after the
# prefix that the release 1.4 ECO gives its cells. Buffers and inverters fed
# from scan_en are told apart by their nets, since repair names them as its own.
MASTER_KINDS = [
    ("taps", re.compile(r"^TAPCELL")),
    ("fill", re.compile(r"^(FILLER|DECAP)")),
    ("clock gates", re.compile(r"^ICG")),
    ("scan flops", re.compile(r"^SDF")),
    ("flops", re.compile(r"^(DFF|DHL|DLL)")),
    ("tie cells", re.compile(r"^TIE(HI|LO)")),
]
NAME_KINDS = [
    ("clock tree buffers", re.compile(r"^clkbuf_|_root_buffer$|^u_macro_clock_buffer$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)(\d+|_\w+)$|^scan_out_buffer_\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew)\d+$")),
    ("logic rebuilt by repair", re.compile(r"^remap\d+$")),
    ("logic from synthesis", re.compile(r"^_\d+_$|^u_[a-z]+$")),
]
ORDER = ["clock gates", "clock tree buffers", "scan flops", "flops", "hold buffers", "scan enable buffers",
         "repair buffers", "logic rebuilt by repair", "logic from synthesis", "port buffers", "tie cells"]
LEFT_OUT = ["spare cells", "taps", "fill", "macros"]

# The scan swap gives each DFFHQNx<n> the SDFHx<n> of the same Vt.
SCAN_TWIN = re.compile(r"^DFFHQNx(\d+)(_ASAP7_75t_\w+)$")


def plain_name(instance):
    instance = instance.replace("\\", "")
    return instance[len(ECO_PREFIX):] if instance.startswith(ECO_PREFIX) else instance


def leaf_name(name):
    return name.split(".")[-1]


def unit_of(name):
    found = re.match(r"([A-Za-z0-9_]+)(\[\d+\])?\.", name)
    return found.group(1) if found else "top"


def kind_of(name, master):
    if not KIT_CELL.search(master):
        return "macros"
    if leaf_name(name).startswith("spare_"):
        return "spare cells"
    for kind, pattern in MASTER_KINDS:
        if pattern.search(master):
            return kind
    leaf = leaf_name(name)
    for kind, pattern in NAME_KINDS:
        if pattern.search(leaf):
            return kind
    return None


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        master = None
        try:
            with open(path) as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) >= 2 and fields[0] == "MACRO":
                        master = fields[1]
                    elif master and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                        areas[master] = float(fields[1]) * float(fields[3])
                        master = None
        except OSError as error:
            sys.exit(f"cell_kinds: {error}")
    if not areas:
        sys.exit("cell_kinds: no SIZE read from the LEF files")
    return areas


def read_netlist(path):
    """Instance name to master of a flat netlist, names without escapes."""
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    masters = {}
    try:
        with open(path) as text:
            for line in text:
                found = instance.match(line)
                if not found or found.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                    continue
                masters[found.group(2).lstrip("\\")] = found.group(1)
    except OSError as error:
        sys.exit(f"cell_kinds: {error}")
    if not masters:
        sys.exit(f"cell_kinds: {path}: no instances")
    return masters


def read_layout(path):
    """Components, and the buffers and inverters of the scan enable tree, from a DEF."""
    components = []
    declared = None
    pins = {}
    outputs = {}
    section = None
    net = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    section = "components"
                    continue
                if line.startswith("NETS"):
                    section = "nets"
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "components" and line.lstrip().startswith("- "):
                    fields = line.split()
                    if len(fields) < 3:
                        sys.exit(f"cell_kinds: {path}: cannot read component line: {line.strip()}")
                    components.append((fields[1], fields[2]))
                elif section == "nets":
                    text = line.strip()
                    if text.startswith("- "):
                        net = text.split()[1]
                        pins[net] = []
                    if net is not None:
                        for instance, pin in NET_PIN.findall(text):
                            pins[net].append((instance, pin))
                            if pin == "Y":
                                outputs[instance] = net
                    if text.endswith(";"):
                        net = None
    except OSError as error:
        sys.exit(f"cell_kinds: {error}")
    if declared is None:
        sys.exit(f"cell_kinds: {path}: no COMPONENTS section")
    if len(components) != declared:
        sys.exit(f"cell_kinds: {path}: COMPONENTS declares {declared}, read {len(components)}")
    if SCAN_ENABLE not in pins:
        sys.exit(f"cell_kinds: {path}: no {SCAN_ENABLE} net")

    masters = dict(components)
    tree = set()
    waiting = [SCAN_ENABLE]
    while waiting:
        for instance, pin in pins.get(waiting.pop(), []):
            if pin == "A" and instance not in tree and re.match(r"(BUF|INV)", masters.get(instance, "")):
                tree.add(instance)
                if instance in outputs:
                    waiting.append(outputs[instance])
    return components, tree


def add(table, key, area, count=1):
    entry = table.setdefault(key, [0, 0.0])
    entry[0] += count
    entry[1] += area


def measure(path, areas, netlists):
    """Counts and areas by kind and unit, and the change from the synthesized netlists."""
    kinds, units, changes = {}, {}, {}
    unknown, no_size = [], set()
    matched = {prefix: set() for prefix in netlists}
    components, scan_enable_tree = read_layout(path)
    for instance, master in components:
        name = plain_name(instance)
        kind = "scan enable buffers" if instance in scan_enable_tree else kind_of(name, master)
        if kind is None:
            unknown.append(f"{instance} {master}")
            continue
        if master not in areas:
            no_size.add(master)
            continue
        area = areas[master]
        add(kinds, kind, area)
        if kind in LEFT_OUT:
            continue
        add(units, unit_of(name), area)

        if not netlists:
            continue
        prefix = ECO_PREFIX if instance.startswith(ECO_PREFIX) else ""
        synthesized = netlists.get(prefix, {}).get(name)
        if synthesized is None:
            add(changes, ("added", kind), area)
            continue
        matched[prefix].add(name)
        if synthesized not in areas:
            no_size.add(synthesized)
            continue
        add(changes, ("kept", "synthesis cells at their synthesized size"), areas[synthesized])
        expected = synthesized
        twin = SCAN_TWIN.match(synthesized)
        if twin and master.startswith("SDF"):
            expected = f"SDFHx{twin.group(1)}{twin.group(2)}"
            if expected not in areas:
                no_size.add(expected)
                continue
            add(changes, ("swap", "scan swap"), areas[expected] - areas[synthesized])
        grown = area - areas[expected]
        if grown > 1e-9:
            add(changes, ("up", kind), grown)
        elif grown < -1e-9:
            add(changes, ("down", kind), grown)

    for name, master in netlists.get("", {}).items():
        if name in matched[""] or not KIT_CELL.search(master):
            continue
        if master not in areas:
            no_size.add(master)
            continue
        add(changes, ("gone", "synthesis cells no longer placed"), -areas[master])

    if unknown:
        sys.exit(f"cell_kinds: {path}: {len(unknown)} cells of no known kind, first {unknown[0]}")
    if no_size:
        sys.exit(f"cell_kinds: {path}: no LEF size for {', '.join(sorted(no_size))}")
    return kinds, units, changes


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:<{width}}" if index == 0 else f"{cell:>{width}}"
                         for index, (cell, width) in enumerate(zip(cells, widths)))
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def figures(entry):
    count, area = entry if entry else (0, 0.0)
    return [f"{count:,}", f"{area:,.1f}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="DEF")
    parser.add_argument("--labels", nargs="+", help="one column label for each DEF")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--synth", action="append", default=[], metavar="[PREFIX=]NETLIST",
                        help="synthesized netlist; with feco_= it holds the ECO's cells")
    parser.add_argument("--utilization", metavar="REPORT",
                        help="utilization report of the last DEF, whose cells figure must agree")
    args = parser.parse_args()

    labels = args.labels or [os.path.basename(path) for path in args.defs]
    if len(labels) != len(args.defs):
        sys.exit("cell_kinds: give one label for each DEF")

    areas = read_lef_areas([os.path.join(args.platform, "lef", name) for name in LEF_FILES])
    netlists = {}
    for entry in args.synth:
        prefix, _, path = entry.rpartition("=")
        if prefix not in ("", ECO_PREFIX):
            sys.exit(f"cell_kinds: unknown netlist prefix {prefix}")
        netlists[prefix] = read_netlist(path)

    results = [measure(path, areas, netlists) for path in args.defs]
    totals = []
    for kinds, _, _ in results:
        totals.append([sum(kinds.get(kind, [0, 0.0])[0] for kind in ORDER),
                       sum(kinds.get(kind, [0, 0.0])[1] for kind in ORDER)])

    header = ["Kind"] + [f"{label} {column}" for label in labels for column in ("cells", "um2")]
    compare = len(args.defs) == 2
    if compare:
        header += ["Cells added", "um2 added"]
    rows = []
    for kind in ORDER + ["placed standard cells"] + LEFT_OUT:
        entries = [total if kind == "placed standard cells" else kinds.get(kind)
                   for total, (kinds, _, _) in zip(totals, results)]
        label = f"{kind} (not counted)" if kind in LEFT_OUT else kind
        row = [label] + [cell for entry in entries for cell in figures(entry)]
        if compare:
            before, after = (entry or [0, 0.0] for entry in entries)
            row += [f"{after[0] - before[0]:+,}", f"{after[1] - before[1]:+,.1f}"]
        rows.append(row)
    print("Placed cells by kind\n")
    print(rst_table(header, rows))

    unit_names = sorted({unit for _, units, _ in results for unit in units},
                        key=lambda unit: -results[-1][1].get(unit, [0, 0.0])[1])
    header = ["Unit"] + [f"{label} {column}" for label in labels for column in ("cells", "um2")]
    rows = [[unit] + [cell for _, units, _ in results for cell in figures(units.get(unit))]
            for unit in unit_names]
    rows.append(["total"] + [cell for total in totals for cell in figures(total)])
    print("\nPlaced standard cells by unit (cells that the layout adds have no hierarchy and count as top)\n")
    print(rst_table(header, rows))

    if netlists:
        header = ["Change from the synthesized netlist"] + [f"{label} {column}" for label in labels
                                                            for column in ("cells", "um2")]
        keys = [("kept", "synthesis cells at their synthesized size"), ("swap", "scan swap")]
        keys += [("up", kind) for kind in ORDER] + [("down", kind) for kind in ORDER]
        keys += [("added", kind) for kind in ORDER]
        rows = []
        for key in keys:
            entries = [changes.get(key) for _, _, changes in results]
            if not any(entries):
                continue
            step, kind = key
            label = {"up": f"upsized: {kind}", "down": f"downsized: {kind}", "added": f"added: {kind}"}.get(step, kind)
            rows.append([label] + [cell for entry in entries for cell in figures(entry)])
        rows.append(["placed standard cells"] + [cell for total in totals for cell in figures(total)])
        print("\nPlaced area from the synthesized netlist (resizing counts the instances, the area is the change)\n")
        print(rst_table(header, rows))
        gone = [changes.get(("gone", "synthesis cells no longer placed")) for _, _, changes in results]
        print("\nSynthesis cells no longer placed: "
              + ", ".join(f"{label} {entry[0]:,} ({-entry[1]:,.1f} um2)" for label, entry in zip(labels, gone) if entry))

        for (kinds, _, changes), total, label in zip(results, totals, labels):
            parts = sum(entry[1] for key, entry in changes.items() if key[0] != "gone")
            if abs(parts - total[1]) > 0.01:
                sys.exit(f"cell_kinds: {label}: the changes add up to {parts:.2f} um2, the cells to {total[1]:.2f}")

    if args.utilization:
        try:
            with open(args.utilization) as report:
                found = re.search(r"^logic cells\s+([0-9.]+) um2", report.read(), re.M)
        except OSError as error:
            sys.exit(f"cell_kinds: {error}")
        if not found:
            sys.exit(f"cell_kinds: {args.utilization}: no logic cells line")
        reported = float(found.group(1))
        if abs(reported - totals[-1][1]) > 0.05:
            sys.exit(f"cell_kinds: {labels[-1]}: {totals[-1][1]:.2f} um2 of standard cells, "
                     f"the utilization report gives {reported:.1f}")
        print(f"\n{labels[-1]}: {totals[-1][1]:,.1f} um2 agrees with the utilization report ({reported:,.1f} um2)")


if __name__ == "__main__":
    main()
