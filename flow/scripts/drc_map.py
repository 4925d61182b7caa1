#!/usr/bin/env python3
"""Where the detailed router's violations are: counts by type and layer, by band of the die
and on a coarse grid, from a DRC report of detailed_route (-output_drc, or one of the
per-iteration reports of -drc_report_iter_step).

usage: drc_map.py REPORT [--bin UM] [--band NAME:LOW:HIGH ...]

A band is a stretch of y in um (for example the spine between the tag tier and the north row).
Every line of the report must be one that this script knows, and the number of markers read
must equal the number of violation headers; otherwise it stops with an error, so that a changed
report format is never read as an empty one.
"""
import argparse
import collections
import re
import sys

HEADER = re.compile(r"^violation type:\s*(.+?)\s*$")
BBOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
KNOWN = re.compile(r"^\s*(srcs:|comment:|$)")


def read(path):
    markers = []
    headers = 0
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            header = HEADER.match(line)
            if header:
                headers += 1
                kind = header.group(1)
                continue
            box = BBOX.match(line)
            if box:
                if kind is None:
                    sys.exit(f"{path}:{number}: bbox before any violation type")
                x0, y0, x1, y1 = (float(v) for v in box.group(1, 2, 3, 4))
                markers.append((kind, box.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            if KNOWN.match(line):
                continue
            sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
    if headers != len(markers):
        sys.exit(f"{path}: {headers} violation headers but {len(markers)} boxes")
    if not markers:
        sys.exit(f"{path}: no violations read; an empty report is not taken as a clean route")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=10.0, help="grid step in um")
    parser.add_argument("--band", action="append", default=[], help="NAME:LOW:HIGH in um of y")
    args = parser.parse_args()
    markers = read(args.report)
    print(f"{len(markers)} violations in {args.report}")

    by_kind = collections.Counter((k, l) for k, l, _, _ in markers)
    layers = sorted({l for _, l in by_kind}, key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0)))
    kinds = sorted({k for k, _ in by_kind})
    print("\n%-22s" % "type / layer" + "".join("%8s" % l for l in layers))
    for k in kinds:
        print("%-22s" % k + "".join("%8d" % by_kind[(k, l)] for l in layers))

    if args.band:
        print("\nband                      y from     to   violations")
        counted = 0
        for band in args.band:
            name, low, high = band.rsplit(":", 2)
            low, high = float(low), float(high)
            n = sum(1 for _, _, _, y in markers if low <= y < high)
            counted += n
            print("%-22s %9.1f %7.1f %10d" % (name, low, high, n))
        print("%-22s %18s %10d" % ("outside the bands", "", len(markers) - counted))

    step = args.bin
    grid = collections.Counter((int(x // step), int(y // step)) for _, _, x, y in markers)
    xs = [i for i, _ in grid]
    ys = [j for _, j in grid]
    print(f"\nviolations per {step:g} um square, north at the top, x from {min(xs) * step:g} um")
    for j in range(max(ys), min(ys) - 1, -1):
        row = "".join("%5d" % grid.get((i, j), 0) for i in range(min(xs), max(xs) + 1))
        print("%6.0f %s" % (j * step, row))


if __name__ == "__main__":
    main()
