#!/usr/bin/env python3
"""How much of each layer's tracks the global route's guides take, on a coarse grid, from the
route.guide file that global_route writes.

usage: guide_map.py GUIDES --tracks MAKE_TRACKS [--bin UM] [--layers M2,M3,...]
                    [--rows LOW:HIGH] [--dbu N]

Each guide rectangle is one track of its layer over its length, one global-routing cell wide,
so its area over the cell's side is track length. The share printed for a square is that
length over the square's track length of the layer, from the platform's make_tracks.tcl in the
layer's preferred direction (M2, M4, M6 horizontal; M3, M5, M7 vertical), before the supply
grid and the router's reserve. Guides also cover a pin's access cell, so the share is an upper
bound of the wiring and serves to compare runs, not as a routed figure.

Every line of the guide file must be a net name, a bracket or a rectangle on a known layer, and
the tracks file must give every layer asked for; otherwise it stops with an error.
"""
import argparse
import collections
import re
import sys

HORIZONTAL = {"M2", "M4", "M6", "M8"}
TRACK = re.compile(r"^\s*make_tracks\s+(M\d+)\s+-x_offset\s+\S+\s+-x_pitch\s+([\d.]+)\s+"
                   r"-y_offset\s+\S+\s+-y_pitch\s+([\d.]+)\s*$")
RECT = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
NAME = re.compile(r"^\S+$")


def track_density(path):
    """Tracks per um of each layer across its preferred direction."""
    density = collections.defaultdict(float)
    with open(path) as tracks:
        for line in tracks:
            match = TRACK.match(line)
            if match:
                layer, x_pitch, y_pitch = match.group(1), float(match.group(2)), float(match.group(3))
                density[layer] += 1.0 / (y_pitch if layer in HORIZONTAL else x_pitch)
    return density


def read_guides(path, layers, bin_dbu):
    """Track length in dbu per (layer, column, row), and the global-routing cell side."""
    length = collections.defaultdict(float)
    sides = collections.Counter()
    rects = []
    state = "name"
    with open(path) as guides:
        for number, raw in enumerate(guides, 1):
            line = raw.strip()
            if state == "name":
                if not NAME.match(line):
                    sys.exit(f"{path}:{number}: expected a net name, read {line!r}")
                state = "open"
            elif state == "open":
                if line != "(":
                    sys.exit(f"{path}:{number}: expected '(', read {line!r}")
                state = "body"
            elif line == ")":
                state = "name"
            else:
                match = RECT.match(line)
                if not match:
                    sys.exit(f"{path}:{number}: expected a guide rectangle, read {line!r}")
                x0, y0, x1, y1 = (int(v) for v in match.group(1, 2, 3, 4))
                layer = match.group(5)
                if x1 <= x0 or y1 <= y0:
                    sys.exit(f"{path}:{number}: empty rectangle")
                sides[min(x1 - x0, y1 - y0)] += 1
                if layer in layers:
                    rects.append((layer, x0, y0, x1, y1))
    if state != "name":
        sys.exit(f"{path}: ends inside a net")
    if not rects:
        sys.exit(f"{path}: no guide on the layers asked for")
    cell = sides.most_common(1)[0][0]
    for layer, x0, y0, x1, y1 in rects:
        for column in range(x0 // bin_dbu, (x1 - 1) // bin_dbu + 1):
            for row in range(y0 // bin_dbu, (y1 - 1) // bin_dbu + 1):
                dx = min(x1, (column + 1) * bin_dbu) - max(x0, column * bin_dbu)
                dy = min(y1, (row + 1) * bin_dbu) - max(y0, row * bin_dbu)
                if dx > 0 and dy > 0:
                    length[(layer, column, row)] += dx * dy / cell
    return length, cell, len(rects)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("guides")
    parser.add_argument("--tracks", required=True, help="the platform's make_tracks.tcl")
    parser.add_argument("--bin", type=float, default=10.0, help="square side in um")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--rows", default=None, help="LOW:HIGH, the y range in um to print")
    parser.add_argument("--dbu", type=int, default=1000, help="database units per um")
    args = parser.parse_args()
    layers = args.layers.split(",")
    density = track_density(args.tracks)
    missing = [layer for layer in layers if density[layer] == 0]
    if missing:
        sys.exit(f"{args.tracks}: no tracks for {', '.join(missing)}")
    bin_dbu = round(args.bin * args.dbu)
    length, cell, count = read_guides(args.guides, set(layers), bin_dbu)
    columns = 1 + max(key[1] for key in length)
    rows = 1 + max(key[2] for key in length)
    low, high = 0, rows - 1
    if args.rows:
        low_um, high_um = (float(v) for v in args.rows.split(":"))
        low, high = int(low_um // args.bin), int(high_um // args.bin)
    print(f"{count} guide rectangles on {', '.join(layers)} in {args.guides}, "
          f"global-routing cell {cell / args.dbu:.3f} um")
    for layer in layers:
        # track length of a full square, in dbu
        capacity = density[layer] * args.bin * bin_dbu
        print(f"\n{layer}: guide track length as % of the layer's tracks per {args.bin:g} um square, "
              f"north at the top, x from 0 um")
        for row in range(high, low - 1, -1):
            cells = "".join(f" {100 * length[(layer, column, row)] / capacity:4.0f}" for column in range(columns))
            print(f"{row * args.bin:6.0f}{cells}")


if __name__ == "__main__":
    main()
