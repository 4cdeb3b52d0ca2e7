#!/usr/bin/env python3
"""Overflowed gcells of a global route congestion report, by zone in x.

python3 scripts/congestion_zones.py REPORT X-EDGES...
Reads the congestion report that OpenROAD's global router writes
(-congestion_report_file: for each overflowed gcell a 'violation type:
Horizontal congestion' or 'Vertical congestion' line, its nets, a
'comment: capacity:C usage:U overflow:O' line and its bbox in um), and
prints for each direction and each zone between successive X-EDGES in um
the gcell count, the summed overflow and the gcells of no capacity, and
the totals. A gcell outside the edges, or an unparsed line, stops the
script; so does a report without a gcell.
"""
import re
import sys
from collections import defaultdict

TYPE = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
SRCS = re.compile(r"srcs:( net:\S+)+$")
COMMENT = re.compile(r"comment: capacity:(\d+) usage:(\d+) overflow:(\d+)$")
BBOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+$")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    path = sys.argv[1]
    edges = [float(v) for v in sys.argv[2:]]
    if edges != sorted(edges):
        sys.exit("the edges must rise")
    gcells = []
    entry = None
    with open(path) as f:
        for n, line in enumerate(f, 1):
            text = line.strip()
            m = TYPE.match(text)
            if m and entry is None:
                entry = {"dir": m.group(1)[0]}
                continue
            if entry is not None and "srcs" not in entry and SRCS.match(text):
                entry["srcs"] = True
                continue
            m = COMMENT.match(text)
            if entry is not None and "srcs" in entry and "cap" not in entry and m:
                entry["cap"], entry["use"], entry["over"] = (int(v) for v in m.groups())
                continue
            m = BBOX.match(text)
            if entry is not None and "cap" in entry and m:
                x0, y0, x1, y1 = (float(v) for v in m.groups())
                entry["x"] = (x0 + x1) / 2
                gcells.append(entry)
                entry = None
                continue
            sys.exit(f"{path}: unparsed line {n}: {line!r}")
    if entry is not None:
        sys.exit(f"{path}: the last gcell is incomplete")
    if not gcells:
        sys.exit(f"{path}: no overflowed gcell")
    table = defaultdict(lambda: [0, 0, 0])
    for g in gcells:
        zone = None
        for i in range(len(edges) - 1):
            if edges[i] <= g["x"] < edges[i + 1]:
                zone = i
        if zone is None:
            sys.exit(f"{path}: a gcell at x {g['x']:.3f} um lies outside the edges")
        row = table[(g["dir"], zone)]
        row[0] += 1
        row[1] += g["over"]
        row[2] += g["cap"] == 0
    print(f"{path}: {len(gcells)} overflowed gcells, overflow {sum(g['over'] for g in gcells)}")
    print(f"{'dir':3} {'zone (x in um)':>18} {'gcells':>7} {'overflow':>9} {'no capacity':>12}")
    for (d, zone), (count, over, empty) in sorted(table.items()):
        span = f"{edges[zone]:g} - {edges[zone + 1]:g}"
        print(f"{d:3} {span:>18} {count:7} {over:9} {empty:12}")


if __name__ == "__main__":
    main()
