#!/usr/bin/env python3
"""Copy a DEF with every buffer and delay cell renamed as a hold buffer."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: rename_buffers.py IN.def OUT.def")
lines = open(sys.argv[1]).read().split("\n")
component = re.compile(r"^(\s*-\s+)(\S+)(\s+)(sg13g2_(?:buf|dlygate)\S*)")
names = {}
section = ""
for index, line in enumerate(lines):
    if re.match(r"^(COMPONENTS|NETS|END)\b", line):
        section = line.split()[0]
    if section == "COMPONENTS":
        match = component.match(line)
        if match and not match.group(2).startswith("hold"):
            names[match.group(2)] = f"hold_{len(names)}"
            lines[index] = component.sub(lambda m: m.group(1) + names[m.group(2)] + m.group(3) + m.group(4), line)
    elif section == "NETS":
        lines[index] = re.sub(r"\( (\S+) ", lambda m: f"( {names.get(m.group(1), m.group(1))} ", line)
if not names:
    sys.exit(f"{sys.argv[1]}: no buffers")
open(sys.argv[2], "w").write("\n".join(lines))
print(f"{len(names)} buffers renamed as hold buffers")
