#!/usr/bin/env python3
"""Hold buffers by the kind of path they serve, from the hold trace of the final and clock tree stages."""

import argparse
import csv
import re
import statistics
import sys

REGISTER_PORT_UNITS = ("u_cfg_bridge", "u_cfg_regs", "u_cfg_reset")
CLASSES = ["scan link", "macro path", "register port", "port input", "port output",
           "gated and ungated", "two gates", "same gate, other leaf", "same leaf"]


def unit_of(name):
    found = re.match(r"([A-Za-z0-9_]+)(\[\d+\])?\.", name)
    return found.group(1) if found else "top"


def number(text):
    return None if text == "-" else float(text)


def read_tsv(path, needed):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"hold_classes: {error}")
    if not rows:
        sys.exit(f"hold_classes: {path}: no rows")
    missing = [column for column in needed if column not in rows[0]]
    if missing:
        sys.exit(f"hold_classes: {path}: no column {missing[0]}")
    for row in rows:
        if None in row.values() or None in row:
            sys.exit(f"hold_classes: {path}: cannot read the row of {row.get('buffer') or row.get('capture')}")
    return rows


def scenes_of(rows):
    return [column[len("slack_"):] for column in rows[0] if column.startswith("slack_") and column != "slack_ps"]


def relation(launch_gate, launch_leaf, capture_gate, capture_leaf):
    if "port" in (launch_gate, capture_gate):
        return "port input"
    if launch_gate != capture_gate:
        return "gated and ungated" if "ungated" in (launch_gate, capture_gate) else "two gates"
    return "same leaf" if launch_leaf == capture_leaf else "same gate, other leaf"


def path_class(row):
    if row["end"].endswith("/SI"):
        return "scan link"
    if "macro" in (row["start_cell"], row["end_cell"]):
        return "macro path"
    names = (row["start"], row["end"])
    if ("cfg_clk" in (row["start_clock"], row["end_clock"])
            or any(unit_of(name) in REGISTER_PORT_UNITS for name in names)
            or any("sync" in name for name in names) or row["start"].startswith("cfg_")):
        return "register port"
    if row["start_cell"] == "port":
        return "port input"
    if row["end_cell"] == "port":
        return "port output"
    return relation(row["start_gate"], row["start_leaf"], row["end_gate"], row["end_leaf"])


def spare_buffers(rows, margin):
    """Hold buffers whose worst path keeps at least margin ps at every scene without them.

    The buffers of each path are taken off smallest delay first, each only while every scene
    keeps the margin; a buffer is priced on the worst path through it alone."""
    scenes = scenes_of(rows)
    paths = {}
    for row in rows:
        paths.setdefault((row["start"], row["end"]), []).append(row)
    spared = []
    for members in paths.values():
        budget = {}
        for scene in scenes:
            slacks = [number(row[f"slack_{scene}"]) for row in members if number(row[f"slack_{scene}"]) is not None]
            if slacks:
                budget[scene] = min(slacks) - margin
        if any(value < 0 for value in budget.values()):
            continue
        for row in sorted(members, key=lambda row: max(number(row[f"own_delay_{scene}"]) or 0.0 for scene in budget)):
            delays = {scene: number(row[f"own_delay_{scene}"]) or 0.0 for scene in budget}
            if all(delays[scene] <= budget[scene] for scene in budget):
                for scene in budget:
                    budget[scene] -= delays[scene]
                spared.append(row)
    return spared


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:<{width}}" if index == 0 else f"{cell:>{width}}"
                         for index, (cell, width) in enumerate(zip(cells, widths)))
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def area(rows):
    return sum(float(row["area_um2"]) for row in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", help="hold trace of the final stage")
    parser.add_argument("links", help="scan links of the final stage")
    parser.add_argument("--cts-trace", required=True, help="hold trace of the clock tree stage")
    args = parser.parse_args()

    needed = ["buffer", "area_um2", "slack_ps", "start", "start_cell", "start_gate", "start_leaf", "end",
              "end_cell", "end_gate", "end_leaf", "start_clock", "end_clock"]
    final = read_tsv(args.trace, needed)
    early = read_tsv(args.cts_trace, needed)
    links = read_tsv(args.links, ["capture", "launch", "launch_gate", "launch_leaf", "capture_gate",
                                  "capture_leaf", "hold_buffers"])
    if not scenes_of(final) or scenes_of(final) != scenes_of(early):
        sys.exit("hold_classes: the two traces must time the same scenes")
    early_names = {row["buffer"] for row in early}
    final_names = {row["buffer"] for row in final}
    if early_names - final_names:
        sys.exit(f"hold_classes: {len(early_names - final_names)} hold buffers of the clock tree stage are gone")

    # classes
    groups = {name: [] for name in CLASSES}
    for row in final:
        groups[path_class(row)].append(row)
    table = []
    for name in CLASSES:
        members = groups[name]
        if not members:
            continue
        at_tree = sum(1 for row in members if row["buffer"] in early_names)
        slack = statistics.median(float(row["slack_ps"]) for row in members)
        table.append([name, f"{len(members):,}", f"{area(members):,.1f}", f"{at_tree:,}",
                      f"{len(members) - at_tree:,}", f"{slack:.1f}"])
    table.append(["all", f"{len(final):,}", f"{area(final):,.1f}", f"{len(early_names):,}",
                  f"{len(final) - len(early_names):,}", f"{statistics.median(float(r['slack_ps']) for r in final):.1f}"])
    print("Hold buffers by the path they serve (worst hold path through each buffer)\n")
    print(rst_table(["Class", "Buffers", "um2", "Clock tree stage", "Later", "Median slack ps"], table))

    # units of the endpoints
    units = {}
    for row in final:
        units.setdefault(unit_of(row["end"]), []).append(row)
    table = [[unit, f"{len(members):,}", f"{area(members):,.1f}",
              f"{sum(1 for row in members if path_class(row) == 'scan link'):,}"]
             for unit, members in sorted(units.items(), key=lambda item: -len(item[1]))]
    print("\nHold buffers by the unit of their endpoint\n")
    print(rst_table(["Unit", "Buffers", "um2", "On scan links"], table))

    # scan links by clock relation
    relations = {}
    for link in links:
        if link["launch_gate"] == "port":
            kind = "from a scan input"
        else:
            kind = relation(link["launch_gate"], link["launch_leaf"], link["capture_gate"], link["capture_leaf"])
        entry = relations.setdefault(kind, [0, 0, 0])
        held = int(link["hold_buffers"])
        entry[0] += 1
        entry[1] += 1 if held else 0
        entry[2] += held
    table = [[kind, f"{entry[0]:,}", f"{entry[1]:,}", f"{entry[2]:,}", f"{entry[2] / entry[0]:.2f}"]
             for kind, entry in sorted(relations.items(), key=lambda item: -item[1][2])]
    print("\nScan links by the clocks of their two flops\n")
    print(rst_table(["Launch and capture", "Links", "Buffered", "Hold buffers", "Per link"], table))

    # final slack of the buffered paths
    worst = {}
    for row in final:
        key = (row["start"], row["end"])
        worst[key] = min(worst.get(key, float("inf")), float(row["slack_ps"]))
    bins = [0, 10, 15, 20, 25, 30, 40]
    table = []
    for low, high in zip(bins, bins[1:] + [None]):
        count = sum(1 for slack in worst.values() if slack >= low and (high is None or slack < high))
        table.append([f"{low} to {high} ps" if high else f"{low} ps and more", f"{count:,}"])
    below = sum(1 for slack in worst.values() if slack < 0)
    if below:
        table.insert(0, ["below 0 ps", f"{below:,}"])
    print("\nFinal hold slack of the buffered paths, worst scene\n")
    print(rst_table(["Slack", "Paths"], table))

    # change from the clock tree stage
    changes = []
    final_by_name = {row["buffer"]: row for row in final}
    for row in early:
        changes.append(float(final_by_name[row["buffer"]]["slack_ps"]) - float(row["slack_ps"]))
    changes.sort()
    points = [("least", 0.0), ("1st percentile", 0.01), ("5th percentile", 0.05), ("10th percentile", 0.1),
              ("median", 0.5)]
    table = [[label, f"{changes[min(len(changes) - 1, int(share * len(changes)))]:+.1f}"] for label, share in points]
    print("\nWorst-scene slack of the clock tree stage's buffers, final less clock tree stage\n")
    print(rst_table(["Share", "ps"], table))

    # buffers that the slack could spare
    table = []
    for label, rows, margin in [("clock tree stage, margin 15 ps", early, 15), ("clock tree stage, margin 10 ps", early, 10),
                                ("clock tree stage, margin 5 ps", early, 5), ("clock tree stage, margin 0 ps", early, 0),
                                ("final, margin 10 ps", final, 10), ("final, margin 5 ps", final, 5),
                                ("final, margin 0 ps", final, 0)]:
        spared = spare_buffers(rows, margin)
        at_tree = sum(1 for row in spared if row["buffer"] in early_names)
        table.append([label, f"{len(spared):,}", f"{area(spared):,.1f}", f"{at_tree:,}"])
    print("\nHold buffers whose paths would keep the margin without them (hold uncertainty is in the slack)\n")
    print(rst_table(["Stage and margin", "Buffers", "um2", "Of the clock tree stage"], table))


if __name__ == "__main__":
    main()
