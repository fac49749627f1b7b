#!/usr/bin/env python3
"""Each register clock gate's assertion must catch its enable delayed by one cycle."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def strip_comments(text):
    """Blank out comments and string contents, keeping every offset."""
    out = list(text)
    i = 0
    while i < len(text):
        if text.startswith("//", i):
            end = text.find("\n", i)
            end = len(text) if end < 0 else end
            for j in range(i, end):
                out[j] = " "
            i = end
        elif text.startswith("/*", i):
            end = text.find("*/", i + 2)
            end = len(text) if end < 0 else end + 2
            for j in range(i, end):
                if out[j] != "\n":
                    out[j] = " "
            i = end
        elif text[i] == '"':
            end = i + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            for j in range(i + 1, min(end, len(text))):
                out[j] = " "
            i = end + 1
        else:
            i += 1
    return "".join(out)


def closing_paren(code, start):
    """Offset of the parenthesis that closes the one at start."""
    depth = 0
    for i in range(start, len(code)):
        if code[i] == "(":
            depth += 1
        elif code[i] == ")":
            depth -= 1
            if depth == 0:
                return i
    raise ValueError("unbalanced parentheses from offset %d" % start)


def find_instance(text, instance):
    """Statement start, port list span and the .clk and .enable spans of one instance."""
    code = strip_comments(text)
    hits = []
    for match in re.finditer(r"\b%s\s*\(" % re.escape(instance), code):
        # the module name, with an optional parameter list, comes just before
        head = code[:match.start()].rstrip()
        if head.endswith(")"):
            depth = 0
            i = len(head) - 1
            while i >= 0:
                if head[i] == ")":
                    depth += 1
                elif head[i] == "(":
                    depth -= 1
                    if depth == 0:
                        break
                i -= 1
            head = head[:i].rstrip()
            if not head.endswith("#"):
                continue
            head = head[:-1].rstrip()
        module = re.search(r"([A-Za-z_][A-Za-z0-9_$]*)$", head)
        if not module or module.group(1) in ("begin", "end", "else", "assign", "wire", "reg"):
            continue
        open_at = code.index("(", match.start())
        close_at = closing_paren(code, open_at)
        if not code[close_at + 1:].lstrip().startswith(";"):
            continue
        hits.append((module.start(1), open_at, close_at))
    if len(hits) != 1:
        raise ValueError("%d instances named %s" % (len(hits), instance))
    start, open_at, close_at = hits[0]
    ports = {}
    for name in ("clk", "enable"):
        found = [m for m in re.finditer(r"\.\s*%s\s*\(" % name, code[open_at:close_at])]
        if len(found) != 1:
            raise ValueError("%s: %d connections of .%s" % (instance, len(found), name))
        paren = open_at + found[0].end() - 1
        end = closing_paren(code, paren)
        ports[name] = (paren + 1, end)
    return start, ports


def normalize(expression):
    return re.sub(r"\s+", " ", expression).strip()


def assertion_message(text, enable):
    """The $error message of the assertion guarded by the wire on the gate's enable pin."""
    guard = r"!\s*%s\b" % re.escape(enable)
    code = strip_comments(text)
    messages = []
    for match in re.finditer(guard, code):
        after = re.search(r"\$error\s*\(", code[match.end():])
        if not after:
            continue
        quote = match.end() + after.end()
        literal = re.match(r'\s*"((?:[^"\\]|\\.)*)"', text[quote:])
        if literal:
            messages.append(literal.group(1))
    if not messages:
        raise ValueError("no assertion guarded by !%s" % enable)
    return messages[0]


def enable_declaration(text, enable):
    """Span of the one statement 'wire NAME = EXPRESSION;' and its expression."""
    code = strip_comments(text)
    hits = list(re.finditer(r"\bwire\s+%s\s*=" % re.escape(enable), code))
    if len(hits) != 1:
        raise ValueError("%d declarations 'wire %s = ...'" % (len(hits), enable))
    end = code.index(";", hits[0].end())
    return hits[0].start(), hits[0].end(), end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gates", nargs="+", help="FILE:INSTANCE, e.g. rtl/bdof.v:u_flow_gate")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/late_gate")
    parser.add_argument("--runs", nargs="+", required=True, help="bench test names, tried in order")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--jobs", default="3")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one bench run")
    parser.add_argument("--on-time", action="store_true",
                        help="leave the enable as it is; the script must then fail")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    files = design["files"]
    # the bench takes the period of the first clock, as the sign-off runs do
    period = design["clocks"][0]["period_ns"]
    out = Path(args.out)
    failures = 0

    for gate in args.gates:
        path, _, instance = gate.partition(":")
        label = "%s %s" % (path, instance)
        try:
            if path not in files:
                raise ValueError("%s is not a design file" % path)
            text = Path(path).read_text()
            start, ports = find_instance(text, instance)
            clock = normalize(text[ports["clk"][0]:ports["clk"][1]])
            enable = normalize(text[ports["enable"][0]:ports["enable"][1]])
            # The gate and its assertion both read one enable wire. Delaying the
            # wire's driver is then the fault of a gate whose enable is a cycle
            # late, and the assertion, which reads the same wire, must see it.
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", enable):
                raise ValueError("the enable pin is not driven by a named wire: %s" % enable)
            declaration = enable_declaration(text, enable)
            message = assertion_message(text, enable)
        except ValueError as error:
            print("LATE GATE FAIL %s: %s" % (label, error))
            failures += 1
            continue

        work = out / ("%s_%s" % (Path(path).stem, instance))
        if work.exists():
            shutil.rmtree(work)
        (work / "rtl").mkdir(parents=True)
        for name in files:
            shutil.copy(name, work / "rtl" / Path(name).name)

        if not args.on_time:
            begin, expression_start, end = declaration
            expression = text[expression_start:end].strip()
            line_start = text.rfind("\n", 0, begin) + 1
            indent = re.match(r"[ \t]*", text[line_start:]).group(0)
            on_time = "%s_on_time" % enable
            late = "%s_late" % enable
            delay = ("wire %s = %s;\n%sreg %s = 1'b1;\n\n%salways @(posedge %s) begin\n%s  %s <= %s;\n%send\n\n%swire %s = %s"
                     % (on_time, expression, indent, late, indent, clock, indent, late, on_time, indent,
                        indent, enable, late))
            text = text[:begin] + delay + text[end:]
        (work / "rtl" / Path(path).name).write_text(text)

        sources = ["tb/cells.v", "tb/tie_cells.v", "tb/models/fakeregfile_128x64.v"]
        sources += [str(work / "rtl" / Path(name).name) for name in files]
        sources += design["bench"]["files"]
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-j", args.jobs, "--output-split-cfuncs", "1000", "--output-groups", args.jobs,
                 "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
                 "--Mdir", str(work / "obj"), "--top-module", design["bench"]["top"],
                 "-o", "bench"] + sources
        with open(work / "build.log", "w") as log:
            if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                print("LATE GATE FAIL %s: build failed, see %s" % (label, work / "build.log"))
                failures += 1
                continue

        caught = None
        for run in args.runs:
            command = [str(work / "obj" / "bench"), "+test=%s" % run, "+seed=%s" % args.seed,
                       "+period_ns=%s" % period]
            try:
                result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        text=True, errors="replace", timeout=args.timeout)
                output = result.stdout
            except subprocess.TimeoutExpired as expired:
                output = (expired.stdout or b"").decode(errors="replace")
            (work / ("%s.log" % run)).write_text(output)
            if message in output:
                caught = run
                break

        if caught:
            print("LATE GATE PASS %s: enable %s delayed on %s, \"%s\" in run %s"
                  % (label, enable, clock, message, caught))
        else:
            print("LATE GATE FAIL %s: \"%s\" never reported in %s" % (label, message, " ".join(args.runs)))
            failures += 1

    print("late gate: %d of %d gates caught" % (len(args.gates) - failures, len(args.gates)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
