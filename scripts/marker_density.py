#!/usr/bin/env python3
"""Placement density against detailed-routing markers, bin by bin.

Usage: marker_density.py INSTANCES.tsv [DRC.rpt] [--bin UM]

INSTANCES.tsv: name, master, x0, y0, x1, y1 (database units, 1000 per um)
and LEF class, one instance a line (scripts/dump_instances.tcl). DRC.rpt:
the detailed router's marker report (detailed_route -output_drc). Each bin
of the core's free area (outside macros) gets the standard-cell density
(cells over free area, taps and tie cells included) and the marker count;
markers are summed by density band and the most crowded bins are listed.
"""
import re
import sys
from collections import defaultdict

DBU = 1000.0


def read_instances(path):
    cells, macros = [], []
    for line in open(path):
        name, master, x0, y0, x1, y1, kind = line.rstrip("\n").split("\t")
        box = (int(x0) / DBU, int(y0) / DBU, int(x1) / DBU, int(y1) / DBU)
        (macros if kind == "BLOCK" else cells).append((name, master, box))
    if not cells:
        sys.exit("FAIL no standard cell in " + path)
    return cells, macros


def read_markers(path):
    markers = []
    kind = None
    for line in open(path):
        m = re.match(r"\s*violation type:\s*(.+)", line)
        if m:
            kind = m.group(1).strip()
            continue
        m = re.match(r"\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", line)
        if m:
            if kind is None:
                sys.exit("FAIL marker without a type in " + path)
            x0, y0, x1, y1 = map(float, m.groups()[:4])
            markers.append((kind, m.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
            kind = None
    return markers


def overlap(a, b):
    w = min(a[2], b[2]) - max(a[0], b[0])
    h = min(a[3], b[3]) - max(a[1], b[1])
    return w * h if w > 0 and h > 0 else 0.0


def main():
    args = sys.argv[1:]
    size = 10.0
    if "--bin" in args:
        i = args.index("--bin")
        size = float(args[i + 1])
        del args[i:i + 2]
    if not args:
        sys.exit(__doc__)
    cells, macros = read_instances(args[0])
    markers = read_markers(args[1]) if len(args) > 1 else []
    if len(args) > 1 and not markers:
        sys.exit("FAIL no marker read from " + args[1])
    x_max = max(b[2] for _, _, b in cells + macros)
    y_max = max(b[3] for _, _, b in cells + macros)
    nx, ny = int(x_max // size) + 1, int(y_max // size) + 1
    free = {}
    for i in range(nx):
        for j in range(ny):
            box = (i * size, j * size, (i + 1) * size, (j + 1) * size)
            free[i, j] = size * size - sum(overlap(box, b) for _, _, b in macros)
    area = defaultdict(float)
    for _, _, b in cells:
        cx, cy = (b[0] + b[2]) / 2, (b[1] + b[3]) / 2
        area[int(cx // size), int(cy // size)] += (b[2] - b[0]) * (b[3] - b[1])
    count = defaultdict(int)
    kinds = defaultdict(lambda: defaultdict(int))
    for kind, layer, x, y in markers:
        count[int(x // size), int(y // size)] += 1
        kinds[int(x // size), int(y // size)][kind + " " + layer] += 1
    bands = [(0.0, 0.2), (0.2, 0.3), (0.3, 0.4), (0.4, 0.5), (0.5, 0.6), (0.6, 0.7), (0.7, 2.0)]
    print(f"bins of {size:g} um: standard-cell density over free area, markers per band")
    print(f"{'density':>12} {'bins':>6} {'free um2':>10} {'cell um2':>10} {'markers':>8} {'per 100 um2':>12}")
    for lo, hi in bands:
        keys = [k for k in free if free[k] > 0.25 * size * size and lo <= area[k] / free[k] < hi]
        f = sum(free[k] for k in keys)
        c = sum(area[k] for k in keys)
        m = sum(count[k] for k in keys)
        print(f"{lo:5.1f}-{hi:<5.1f} {len(keys):6d} {f:10.0f} {c:10.0f} {m:8d} {100.0 * m / f if f else 0:12.2f}")
    print(f"markers total {len(markers)}, in bins under a quarter free: "
          f"{sum(count[k] for k in free if free[k] <= 0.25 * size * size)}")
    print("densest bins and the most markers:")
    top = sorted((k for k in free if free[k] > 0.25 * size * size), key=lambda k: -count[k])[:15]
    for k in top:
        first = sorted(kinds[k].items(), key=lambda t: -t[1])[:3]
        print(f"  ({k[0] * size:5.0f},{k[1] * size:5.0f}) density {area[k] / free[k]:.2f} markers {count[k]:5d}  "
              + ", ".join(f"{n} {t}" for t, n in first))


if __name__ == "__main__":
    main()
