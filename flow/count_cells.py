#!/usr/bin/env python3
"""Count the cells, flops and cell area of a flat netlist by unit."""
import argparse
import collections
import gzip
import re
import sys


def read_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def unit_of(name):
    name = name.lstrip("\\")
    found = re.match(r"([A-Za-z0-9_]+)(\[\d+\])?\.", name)
    return found.group(1) if found else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--macro", action="append", default=["fakeregfile_128x64"])
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    counts = collections.defaultdict(lambda: [0, 0, 0.0, 0])
    missing = set()
    with open(args.netlist) as text:
        for line in text:
            found = instance.match(line)
            if not found or found.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            master, name = found.groups()
            if re.match(r"(TAPCELL|FILLER|DECAP)", master):
                continue
            unit = unit_of(name)
            row = counts[unit]
            if master in args.macro:
                row[3] += 1
                continue
            row[0] += 1
            if re.match(r"(DFF|SDF)", master):
                row[1] += 1
            if master in areas:
                row[2] += areas[master]
            elif areas:
                missing.add(master)
    if missing:
        sys.exit("no Liberty area for " + ", ".join(sorted(missing)))

    print(f"{'unit':<16} {'cells':>8} {'flops':>8} {'area_um2':>10} {'macros':>7}")
    total = [0, 0, 0.0, 0]
    for unit, row in sorted(counts.items(), key=lambda item: -item[1][0]):
        print(f"{unit:<16} {row[0]:>8} {row[1]:>8} {row[2]:>10.1f} {row[3]:>7}")
        total = [a + b for a, b in zip(total, row)]
    print(f"{'total':<16} {total[0]:>8} {total[1]:>8} {total[2]:>10.1f} {total[3]:>7}")
    print("cell area excludes the macros; flops count DFF and SDF cells; taps, fill and decap are left out")


if __name__ == "__main__":
    main()
