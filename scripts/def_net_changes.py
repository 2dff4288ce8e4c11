#!/usr/bin/env python3
"""Which nets an ECO changed, from the start and final DEF of a level.

Counts the new and removed nets, the start nets whose connections changed,
and the start nets with the same connections whose routed wires differ.
For the last kind, it gives the distance from each net's moved segments to
the nearest added cell, and lists those nets in a file if asked.

Usage: def_net_changes.py START.def FINAL.def [LIST_FILE]

An analysis for run records, not a check: it judges nothing.
"""
import math
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
LOCATION = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Components (name: (master, location)) and nets (name: (connections, segments))."""
    components, nets = {}, {}
    section, name, lines = None, None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            text = line.strip()
            if section == "components" and text.startswith("- "):
                fields = text.split()
                where = LOCATION.search(text)
                components[fields[1]] = (fields[2], (int(where.group(1)), int(where.group(2))) if where else None)
            elif section == "nets":
                if text.startswith("- "):
                    name, lines = text.split()[1], []
                if name is None:
                    continue
                lines.append(text)
                if text.endswith(";"):
                    whole = " ".join(lines)
                    cut = whole.find("+ ROUTED")
                    connections = whole if cut < 0 else whole[:cut]
                    segments = set() if cut < 0 else {segment.strip() for segment in whole[cut + len("+ ROUTED"):].rstrip(" ;").split(" NEW ")}
                    nets[name] = (frozenset(CONNECTION.findall(connections)), segments)
                    name = None
    if not components or not nets:
        sys.exit(f"FAIL def_net_changes: no COMPONENTS or NETS section read in {path}")
    return components, nets


def points(segments):
    """The coordinates named in a set of DEF route segments, '*' resolved."""
    found = []
    for segment in segments:
        last = None
        for match in POINT.finditer(segment):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            last = (x, y)
            found.append(last)
    return found


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    start_cells, start_nets = read_def(sys.argv[1])
    final_cells, final_nets = read_def(sys.argv[2])
    units = 1000.0
    added = [where for name, (master, where) in final_cells.items()
             if name not in start_cells and where is not None and not master.startswith(("FILLER", "DECAP", "TAPCELL"))]
    new = sorted(set(final_nets) - set(start_nets))
    removed = sorted(set(start_nets) - set(final_nets))
    kept = [name for name in start_nets if name in final_nets]
    reconnected = [name for name in kept if start_nets[name][0] != final_nets[name][0]]
    moved = [name for name in kept
             if start_nets[name][0] == final_nets[name][0] and start_nets[name][1] != final_nets[name][1]]
    print(f"added cells {len(added)}, new nets {len(new)}, removed nets {len(removed)}")
    print(f"start nets with changed connections {len(reconnected)}")
    print(f"start nets with the same connections and other wires {len(moved)}")
    distances = []
    for name in moved:
        changed = points(final_nets[name][1] - start_nets[name][1]) or points(start_nets[name][1] - final_nets[name][1])
        if not changed or not added:
            continue
        distances.append(min(math.hypot(x - cx, y - cy) for x, y in changed for cx, cy in added) / units)
    if distances:
        distances.sort()
        for limit in (1, 5, 10, 20):
            print(f"  moved segments within {limit} um of an added cell: {sum(d <= limit for d in distances)}")
        print(f"  farthest {distances[-1]:.1f} um")
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as handle:
            for name in reconnected:
                handle.write(f"{name}\tconnections\n")
            for name in moved:
                handle.write(f"{name}\twires\n")


if __name__ == "__main__":
    main()
