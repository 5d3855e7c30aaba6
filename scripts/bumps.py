#!/usr/bin/env python3
"""Writes the bump points of a top's drop analysis from its floorplan: signoff/bumps.toml, which the
four-lane tops of both grades include, from flow/floorplan.mk, and signoff/bumps_l2.toml, which the
two-lane derivative's top includes, from flow/mru_l2/config.mk."""
import argparse
import math
import re

# BUMP PATTERN
# Rows 21.6 um apart alternate between the rails, so each rail has a row every 43.2 um. A row has a
# bump on every sixth M9 strap of its rail (43.2 um apart), and the next row of the rail is shifted
# by three straps. A 16 um pad is taken as three points 6 um apart along the strap beneath it.
ROW_PITCH = 43.2
BUMP_PITCH = 43.2
STRAP_PITCH = 7.2
FIRST_ROW = {"VDD": 19.2, "VSS": 40.8}
FIRST_STRAP = {"VDD": 8.68, "VSS": 5.08}
PAD_POINTS = (-6.0, 0.0, 6.0)
STRAP_HALF_WIDTH = 1.3


def floorplan(path):
    values = {}
    for line in open(path):
        match = re.match(r"export (\w+) = ([\d.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def points(rail, right, top, dx=0.0, dy=0.0, bottom=0.54):
    """The pads of one rail, each as its points. dx (a multiple of the strap pitch, so that each bump
    stays on a strap of its rail) and dy shift the whole pattern against the die."""
    rows = []
    first = FIRST_ROW[rail] + dy
    row = math.floor((bottom - PAD_POINTS[0] - first) / ROW_PITCH)
    while True:
        y = first + row * ROW_PITCH
        if y + PAD_POINTS[-1] > top:
            break
        shift = (row % 2) * 3 * STRAP_PITCH
        # The grid has no strap of the rail west of its first one, so a bump there feeds nothing.
        west = FIRST_STRAP[rail]
        x = west + dx + shift
        while x - BUMP_PITCH > west - 1e-6:
            x -= BUMP_PITCH
        while x < west - 1e-6:
            x += BUMP_PITCH
        while x + STRAP_HALF_WIDTH <= right:
            if y + PAD_POINTS[0] >= bottom:
                rows.append([(x, y + offset) for offset in PAD_POINTS])
            x += BUMP_PITCH
        row += 1
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", nargs="?", default="flow/floorplan.mk")
    parser.add_argument("--offset", nargs=2, type=float, default=(0.0, 0.0), metavar=("DX", "DY"),
                        help="shift of the pattern in um; DX a multiple of the strap pitch, 7.2 um")
    args = parser.parse_args()
    dx, dy = args.offset
    if abs(dx / STRAP_PITCH - round(dx / STRAP_PITCH)) > 1e-6:
        parser.error(f"DX {dx} is not a multiple of the strap pitch {STRAP_PITCH}")
    values = floorplan(args.floorplan)
    right = values["TOP_CORE_RIGHT"]
    top = values["TOP_CORE_TOP"]
    offset = f" at an offset of ({dx:g}, {dy:g}) um" if (dx, dy) != (0.0, 0.0) else ""
    print(f"# Written by scripts/bumps.py from {args.floorplan}{offset}.")
    print("[power]")
    for rail in ("VDD", "VSS"):
        print(f"sources.{rail} = [")
        for bump in points(rail, right, top, dx, dy):
            print("  " + " ".join(f'["M9", {x:.2f}, {y:.1f}],' for x, y in bump))
        print("]")


if __name__ == "__main__":
    main()
