#!/usr/bin/env python3
"""Copy a Liberty model with one arc of one pin moved by a fixed time, to feed the model check a bad view."""

import argparse
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def shift_values(block, offset):
    def shift_list(quoted):
        numbers = [float(value) + offset for value in quoted.group(1).split(",")]
        return '"' + ",".join(f"{number:.6g}" for number in numbers) + '"'

    def shift_call(call):
        return re.sub(r'"([^"]*)"', shift_list, call.group(0))

    return re.sub(r"values\s*\([^)]*\)", shift_call, block)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("pin", help="pin name as the model writes it, such as win0_data[63]")
    parser.add_argument("timing_type", help="such as setup_rising")
    parser.add_argument("offset", type=float, help="time added to every value of the arc, in the model's unit")
    args = parser.parse_args()

    text = open(args.source).read()
    pin_at = text.find(f'pin("{args.pin}")')
    if pin_at < 0:
        sys.exit(f"shift_arc: no pin {args.pin} in {args.source}")
    pin_end = group_end(text, text.index("{", pin_at))

    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text[pin_at:pin_end]):
        start = pin_at + match.start()
        end = group_end(text, pin_at + match.end() - 1)
        block = text[start:end]
        if re.search(rf"timing_type\s*:\s*{args.timing_type}\s*;", block):
            shifted = shift_values(block, args.offset)
            if shifted == block:
                sys.exit(f"shift_arc: the {args.timing_type} arc of {args.pin} holds no values")
            open(args.target, "w").write(text[:start] + shifted + text[end:])
            print(f"shift_arc: {args.timing_type} of {args.pin} moved by {args.offset:g} in {args.target}")
            return
    sys.exit(f"shift_arc: {args.pin} has no {args.timing_type} arc")


if __name__ == "__main__":
    main()
