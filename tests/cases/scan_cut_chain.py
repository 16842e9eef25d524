#!/usr/bin/env python3
"""Bad input for the scan shift check: a copy of a netlist in which one scan flop in the middle
of the file takes its scan input from a constant, so that its chain is cut there."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flops = list(re.finditer(r"^ *SDFHx\d_ASAP7_75t_\w+ +(\S+) +\(", text, re.M))
if not flops:
    sys.exit(f"no scan flops in {source}")
flop = flops[len(flops) // 2]
scan_input = re.compile(r"\.SI\([^)]*\)")
cut = scan_input.search(text, flop.end())
if not cut or cut.start() > text.find(";", flop.end()):
    sys.exit(f"no SI pin on {flop.group(1)}")

open(target, "w").write(text[:cut.start()] + ".SI(1'b0)" + text[cut.end():])
print(f"cut the chain at {flop.group(1)}")
