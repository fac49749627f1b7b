#!/usr/bin/env python3
"""Placed cells of final layouts by kind, from the COMPONENTS of each DEF."""

import argparse
import re
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Kinds told by the cell, then by the instance name that the flow gives a cell
# it adds. Names are matched on the last level of the hierarchy.
MASTER_KINDS = [
    ("taps", re.compile(r"^TAPCELL")),
    ("fill", re.compile(r"^(FILLER|DECAP)")),
    ("clock gates", re.compile(r"^ICG")),
    ("flops", re.compile(r"^(DFF|SDF|DHL|DLL)")),
    ("tie cells", re.compile(r"^TIE(HI|LO)")),
]
NAME_KINDS = [
    ("clock tree buffers", re.compile(r"^clkbuf_|_root_buffer$|^u_macro_clock_buffer$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^scan_out_buffer_\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew)\d+$")),
    ("logic rebuilt by repair", re.compile(r"^remap\d+$")),
    ("logic from synthesis", re.compile(r"^_\d+_$|^u_[a-z]+$")),
]
ORDER = ["clock gates", "clock tree buffers", "flops", "hold buffers", "repair buffers",
         "logic rebuilt by repair", "logic from synthesis", "port buffers", "tie cells"]


def leaf_name(instance):
    # hierarchy is kept in the name with dots, and brackets are escaped
    return re.split(r"(?<!\\)\.", instance)[-1]


def kind_of(instance, master):
    if not KIT_CELL.search(master):
        return "macros"
    for kind, pattern in MASTER_KINDS:
        if pattern.search(master):
            return kind
    leaf = leaf_name(instance)
    for kind, pattern in NAME_KINDS:
        if pattern.search(leaf):
            return kind
    return None


def count_kinds(path):
    counts = {}
    unknown = []
    declared = None
    seen = 0
    try:
        with open(path) as handle:
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if not inside or not line.lstrip().startswith("- "):
                    continue
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"cell_kinds: {path}: cannot read component line: {line.strip()}")
                seen += 1
                kind = kind_of(fields[1], fields[2])
                if kind is None:
                    unknown.append(f"{fields[1]} {fields[2]}")
                    continue
                counts[kind] = counts.get(kind, 0) + 1
    except OSError as error:
        sys.exit(f"cell_kinds: {error}")
    if declared is None:
        sys.exit(f"cell_kinds: {path}: no COMPONENTS section")
    if seen != declared:
        sys.exit(f"cell_kinds: {path}: COMPONENTS declares {declared}, read {seen}")
    if unknown:
        sys.exit(f"cell_kinds: {path}: {len(unknown)} cells of no known kind, first {unknown[0]}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs=2, metavar="DEF", help="older and newer final.def")
    parser.add_argument("--labels", nargs=2, default=["older", "newer"])
    args = parser.parse_args()

    old, new = (count_kinds(path) for path in args.defs)

    rows = [(kind, old.get(kind, 0), new.get(kind, 0)) for kind in ORDER]
    placed_old = sum(row[1] for row in rows)
    placed_new = sum(row[2] for row in rows)
    rows.append(("placed cells", placed_old, placed_new))
    for kind in ("taps", "fill", "macros"):
        rows.append((f"{kind} (not counted)", old.get(kind, 0), new.get(kind, 0)))

    width = max(len(row[0]) for row in rows)
    labels = args.labels
    columns = [max(len(labels[0]), 7), max(len(labels[1]), 7), 10]
    rule = "  ".join(["=" * width] + ["=" * column for column in columns])
    print(rule)
    print("  ".join([f"{'Kind':<{width}}", f"{labels[0]:>{columns[0]}}", f"{labels[1]:>{columns[1]}}",
                     f"{'Difference':>{columns[2]}}"]))
    print(rule)
    for kind, before, after in rows:
        print("  ".join([f"{kind:<{width}}", f"{before:>{columns[0]},}", f"{after:>{columns[1]},}",
                         f"{after - before:>+{columns[2]},}"]))
    print(rule)


if __name__ == "__main__":
    main()
