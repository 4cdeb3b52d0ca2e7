#!/usr/bin/env python3
"""Guides per gcell on one layer, by zone in x, over a y range.

python3 scripts/guide_density.py GUIDES LAYER Y0 Y1 X-EDGES...
Reads an ORFS route.guide file (net name, '(', 'x0 y0 x1 y1 LAYER' lines,
')'), takes the gcell size as the smallest guide side on LAYER, counts for
each gcell in Y0..Y1 um the guides on LAYER that cover it, and prints per
zone (between successive X-EDGES in um) the gcell count, mean, 90th
percentile and maximum, and the share of gcells with 8 guides or more.
An unparsed line stops the script.
"""
import sys
from collections import Counter

def main():
    path, layer = sys.argv[1], sys.argv[2]
    y0, y1 = float(sys.argv[3]), float(sys.argv[4])
    edges = [float(v) for v in sys.argv[5:]]
    boxes = []
    state = "name"
    with open(path) as f:
        for n, line in enumerate(f, 1):
            t = line.split()
            if not t:
                continue
            if state == "name" and len(t) == 1:
                state = "open"
            elif state == "open" and t == ["("]:
                state = "box"
            elif state == "box" and t == [")"]:
                state = "name"
            elif state == "box" and len(t) == 5:
                if t[4] == layer:
                    boxes.append(tuple(int(v) for v in t[:4]))
            else:
                sys.exit(f"unparsed line {n}: {line!r}")
    if not boxes:
        sys.exit(f"no guide on {layer}")
    g = min(min(b[2] - b[0], b[3] - b[1]) for b in boxes)
    dbu = 1000  # the ASAP7 technology LEF: 1,000 database units a micron
    count = Counter()
    for x0, y0b, x1, y1b in boxes:
        for gx in range(x0 // g, (x1 - 1) // g + 1):
            for gy in range(y0b // g, (y1b - 1) // g + 1):
                count[(gx, gy)] += 1
    gy0, gy1 = int(y0 * dbu) // g, int(y1 * dbu) // g
    print(f"gcell {g / dbu:.3f} um, {len(boxes)} guides on {layer}, y {y0} to {y1} um")
    print(f"{'zone (um)':>16} {'gcells':>7} {'mean':>6} {'p90':>4} {'max':>4} {'>=8':>6}")
    for a, b in zip(edges, edges[1:]):
        gxa, gxb = int(a * dbu) // g, int(b * dbu) // g
        values = sorted(count.get((gx, gy), 0) for gx in range(gxa, gxb) for gy in range(gy0, gy1 + 1))
        if not values:
            sys.exit(f"zone {a} to {b} um holds no gcell")
        mean = sum(values) / len(values)
        p90 = values[int(0.9 * (len(values) - 1))]
        full = sum(v >= 8 for v in values) / len(values)
        print(f"{a:7.1f}-{b:7.1f} {len(values):7d} {mean:6.2f} {p90:4d} {values[-1]:4d} {full:6.1%}")

main()
