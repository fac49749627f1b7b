#!/usr/bin/env python3
"""Enable duties from the probe logs of `make duty`, as reStructuredText."""

import os
import re
import sys

WORKLOADS = ["workload", "workload_16x8", "workload_8x16", "workload_8x8"]
SHAPES = {"workload": "16x16", "workload_16x8": "16x8", "workload_8x16": "8x16", "workload_8x8": "8x8"}

PATTERNS = {
    "DUTY": re.compile(r"^DUTY lanes (\d+) cycles (\d+) busy_cycles (\d+) first_ns ([\d.]+) last_ns ([\d.]+) end_ns ([\d.]+)$"),
    "PORT": re.compile(r"^PORT (\S+) read ([\d.]+) write ([\d.]+) busy_read ([\d.]+) busy_write ([\d.]+)$"),
    "GATE": re.compile(r"^GATE (\S+) ([\d.]+) busy ([\d.]+)$"),
    "ENABLE": re.compile(r"^ENABLE (\S+):(\S+) ([\d.]+)$"),
    "READS": re.compile(r"^READS list (\d) search (\d+) search_banks (\d+) interp (\d+) interp_banks (\d+) one (\d+) two (\d+) three (\d+)$"),
    "IDLE": re.compile(r"^IDLE from_ns ([\d.]+) to_ns ([\d.]+) cycles (\d+) gate_cycles (\d+) port_cycles (\d+) register_access_cycles (\d+)$"),
    "QUIET": re.compile(r"^QUIET from_ns ([\d.]+) to_ns ([\d.]+) cycles (\d+) gate_cycles (\d+) port_cycles (\d+) register_access_cycles (\d+)$"),
}


class InputError(Exception):
    pass


def read_log(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    found = {key: [] for key in PATTERNS}
    passed = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            key = line.split(" ", 1)[0]
            if key in PATTERNS:
                match = PATTERNS[key].match(line)
                if not match:
                    raise InputError(f"{path}:{number}: unparsed probe line {line!r}")
                found[key].append(match.groups())
            elif line == "BENCH PASS":
                passed = True
    if not passed:
        raise InputError(f"{path}: no BENCH PASS")
    if len(found["DUTY"]) != 1 or len(found["PORT"]) != 8 or len(found["GATE"]) != 8 or len(found["READS"]) != 2:
        raise InputError(f"{path}: probe summary incomplete")
    return found


def rst_table(headers, body):
    widths = [max(len(str(row[i])) for row in [headers] + body) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(headers[i]).ljust(widths[i]) for i in range(len(headers))).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(headers))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def percent(text):
    return f"{100 * float(text):.1f}"


def main():
    if len(sys.argv) != 2:
        raise InputError("usage: duty_table.py DUTY_DIR")
    root = sys.argv[1]
    out = []
    for lanes in (2, 3):
        logs = {run: read_log(os.path.join(root, f"lanes{lanes}", f"{run}.log")) for run in WORKLOADS}
        shapes = [SHAPES[run] for run in WORKLOADS]
        out.append(f"LANES = {lanes}: share of core cycles in % over each whole run (cycles from the core reset release to the end)")
        out.append("")
        body = [["core cycles"] + [logs[run]["DUTY"][0][1] for run in WORKLOADS],
                ["sequencer busy"] + [percent(int(logs[run]["DUTY"][0][2]) / int(logs[run]["DUTY"][0][1])) for run in WORKLOADS]]
        for index, port in enumerate(logs[WORKLOADS[0]]["PORT"]):
            name = port[0]
            body.append([f"{name} read (re_q)"] + [percent(logs[run]["PORT"][index][1]) for run in WORKLOADS])
            body.append([f"{name} write (we_q)"] + [percent(logs[run]["PORT"][index][2]) for run in WORKLOADS])
        for index, gate in enumerate(logs[WORKLOADS[0]]["GATE"]):
            body.append([f"{gate[0]} gate enable"] + [percent(logs[run]["GATE"][index][1]) for run in WORKLOADS])
        out.append(rst_table(["signal"] + shapes, body))
        out.append("")

        out.append(f"LANES = {lanes}: load enables of register groups, share of core cycles in %")
        out.append("")
        body = []
        for index, enable in enumerate(logs[WORKLOADS[0]]["ENABLE"]):
            body.append([enable[0], enable[1]] + [percent(logs[run]["ENABLE"][index][2]) for run in WORKLOADS])
        out.append(rst_table(["register group", "load enable"] + shapes, body))
        out.append("")

        out.append(f"LANES = {lanes}: window reads and the banks that each needs, both lists")
        out.append("")
        body = []
        for run in WORKLOADS:
            reads = logs[run]["READS"]
            search = sum(int(list_reads[1]) for list_reads in reads)
            search_banks = sum(int(list_reads[2]) for list_reads in reads)
            interp = sum(int(list_reads[3]) for list_reads in reads)
            interp_banks = sum(int(list_reads[4]) for list_reads in reads)
            histogram = [sum(int(list_reads[5 + k]) for list_reads in reads) for k in range(3)]
            reads_all = search + interp
            banks_all = search_banks + interp_banks
            body.append([SHAPES[run], search, f"{search_banks / search:.2f}" if search else "-",
                         interp, f"{interp_banks / interp:.2f}" if interp else "-",
                         f"{histogram[0]}/{histogram[1]}/{histogram[2]}",
                         f"{banks_all / reads_all:.2f}" if reads_all else "-"])
        out.append(rst_table(["shape", "search reads", "banks", "interp reads", "banks", "1/2/3 banks", "all reads"], body))
        out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"duty_table: {error}", file=sys.stderr)
        sys.exit(1)
