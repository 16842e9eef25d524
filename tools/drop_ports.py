"""Copies a flat netlist without the named output ports, whose nets stay as wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                          rf"\1wire\2 {port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no declaration of {port}")
open(target, "w").write(text)
