#!/usr/bin/env python3
"""Deliberate test bug for the release 1.4 comparison: a copy of the ECO netlist whose freeze
flop reads 1 for ever. The flop's inverted output is left open and a tie-low cell drives its net
in its place, so the counters never count and CONTROL bit 2 reads 1.

Usage: eco_stuck_netlist.py ECO_NETLIST OUTPUT
"""

import re
import sys

FLOP = "\\u_cfg_regs.freeze$_DFFE_PP_"

source, target = sys.argv[1:3]
text = open(source).read()

start = text.find(FLOP + " ")
if start < 0 or text.find(FLOP + " ", start + 1) >= 0:
    sys.exit("eco_stuck_netlist: no single instance %s in %s" % (FLOP, source))
end = text.index(";", start)
instance = text[start:end]

output = re.search(r"\.QN\((\\?\S+)\s*\)", instance)
if output is None:
    sys.exit("eco_stuck_netlist: %s has no QN connection" % FLOP)
net = output.group(1)

stuck = instance[:output.start()] + ".QN(eco_stuck_open)" + instance[output.end():]
tie = "\n TIELOx1_ASAP7_75t_R eco_stuck_tie (.L(%s ));" % net
text = text[:start] + stuck + ";" + tie + text[end + 1:]

with open(target, "w") as copy:
    copy.write(text)
print("eco_stuck_netlist: %s QN open, net %s tied low" % (FLOP, net))
