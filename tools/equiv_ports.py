#!/usr/bin/env python3
import re
import sys

source, target, *ports = sys.argv[1:]
with open(source) as netlist:
    text = netlist.read()

# Outputs that the reference lacks become plain wires of the netlist copy.
for port in ports:
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"no port {port} in {source}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port} in {source}")

with open(target, "w") as netlist:
    netlist.write(text)
