#!/usr/bin/env python3
"""Fail on layout logs that show a constraint matching nothing, or an error.

laypnr reports an SDC object that matches nothing as a warning (STA-0363 to STA-0366, and
STA-0471 to STA-0475 for an exception left with an empty list) and goes on. A missing log
counts as a failure.
"""
import re
import sys

PATTERNS = [
    re.compile(r"\[WARNING STA-\d+\] .* not found"),
    re.compile(r"\[WARNING STA-\d+\] .* does nothing"),
    re.compile(r"\[ERROR [A-Z]+-\d+\]"),
    re.compile(r"^Error: "),
]

failed = False
for path in sys.argv[1:]:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"{path}: {error}")
        failed = True
        continue
    for number, line in enumerate(lines, 1):
        if any(pattern.search(line) for pattern in PATTERNS):
            print(f"{path}:{number}: {line}")
            failed = True
sys.exit(1 if failed else 0)
