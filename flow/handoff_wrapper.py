#!/usr/bin/env python3
"""Netlist of one instance of a level, with the level's own ports, for reading back its views."""
import re
import sys

netlist, design, out = sys.argv[1:4]

# Port declarations of the level's module, up to its first wire
declarations = []
with open(netlist) as source:
    inside = False
    for line in source:
        if line.startswith(f"module {design} "):
            inside = True
        elif inside and re.match(r"\s*(wire|endmodule)\b", line):
            break
        elif inside:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                declarations.append(match.groups())
if not declarations:
    sys.exit(f"{netlist}: no ports of module {design}")

names = [name for _, _, name in declarations]
with open(out, "w") as target:
    target.write(f"module {design}_socket ({', '.join(names)});\n")
    for direction, width, name in declarations:
        target.write(f"  {direction} {width or ''}{name};\n")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    target.write(f"  {design} u_{design} (\n    {connections});\nendmodule\n")
print(f"{out}: {len(names)} ports of {design}")
