#!/usr/bin/env python3
"""Write the except list of the ECO's frozen layout: the new flops and the removed cone cells."""
import re
import sys

registers, removed, config = sys.argv[1:4]

names = []
for line in open(registers):
    fields = line.rstrip("\n").split("\t")
    if len(fields) == 2 and fields[1] == "new":
        names.append(fields[0])
if len(names) != 2:
    sys.exit(f"{registers}: expected 2 new flops, found {len(names)}")
for line in open(removed):
    fields = line.split()
    if fields:
        names.append(fields[0])

text = open(config).read()
entry = "except = [" + ", ".join(f'"{name}"' for name in names) + "]"
text, count = re.subn(r"^except = \[.*\]$", lambda match: entry, text, flags=re.M)
if count != 1:
    sys.exit(f"{config}: expected one except line, found {count}")
open(config, "w").write(text)
print(f"{config}: {len(names)} names in frozen.except")
