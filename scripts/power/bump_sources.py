#!/usr/bin/env python3
# ===========================================================================
# bump_sources.py  Supply feed points of the top under the bump map
# ===========================================================================
"""Write the top's supply feed points into signoff/ppe_top.toml.

Usage: scripts/power/bump_sources.py [--check] [CONFIG]
"""

import argparse
import sys
from pathlib import Path

# Die and core of the top, and its M9 straps (flow/ppe_top/pdn.tcl, as
# placed in the floorplan database), in um
DIE = (609.444, 243.81)
CORE = (1.08, 1.08, 608.364, 242.73)
STRAP_PITCH = 8.333
STRAP_WIDTH = 2.0
STRAP_FIRST = {"VDD": 7.401, "VSS": 10.401}

# Bump map: a 16 um pad every 50 um for each rail, VSS offset by 25 um in x
# and y from VDD, the two grids centred on the core
PAD = 16.0
PAD_PITCH = 50.0
PAD_OFFSET = {"VDD": (12.5, -12.5), "VSS": (-12.5, 12.5)}
POINT_STEPS = (-6.0, -2.0, 2.0, 6.0)

BEGIN = "# feed points: begin (written by scripts/power/bump_sources.py)"
END = "# feed points: end"


def strap_centres(net):
    centres = []
    x = STRAP_FIRST[net]
    while x + STRAP_WIDTH / 2 <= DIE[0]:
        centres.append(x)
        x += STRAP_PITCH
    return centres


def pad_centres(net):
    core_x = (CORE[0] + CORE[2]) / 2
    core_y = (CORE[1] + CORE[3]) / 2
    offset_x, offset_y = PAD_OFFSET[net]
    half = PAD / 2
    xs = []
    ys = []
    for index in range(-20, 21):
        x = core_x + offset_x + index * PAD_PITCH
        y = core_y + offset_y + index * PAD_PITCH
        if CORE[0] <= x - half and x + half <= CORE[2]:
            xs.append(round(x, 3))
        if CORE[1] <= y - half and y + half <= CORE[3]:
            ys.append(round(y, 3))
    return [(x, y) for y in ys for x in xs]


def feed_points(net):
    straps = strap_centres(net)
    points = []
    for x, y in pad_centres(net):
        # Every strap of the pad's rail that lies wholly under the pad
        under = [centre for centre in straps if abs(centre - x) <= (PAD - STRAP_WIDTH) / 2]
        if not under:
            sys.exit(f"no {net} strap under the pad at {x}, {y}")
        for strap in under:
            points.extend(("M9", strap, round(y + step, 3)) for step in POINT_STEPS)
    return points


def block():
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        points = feed_points(net)
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            row = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[start:start + 4])
            lines.append(f"    {row},")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="fail if the file is out of date")
    parser.add_argument("config", nargs="?", default="signoff/ppe_top.toml")
    args = parser.parse_args()
    path = Path(args.config)
    text = path.read_text()
    if BEGIN not in text or END not in text:
        sys.exit(f"{path}: no feed point markers")
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END + "\n", 1)[1]
    new = head + block() + tail
    if args.check:
        if new != text:
            sys.exit(f"{path}: feed points out of date, run {sys.argv[0]}")
        print(f"{path}: feed points up to date")
        return
    path.write_text(new)
    count = sum(len(feed_points(net)) for net in ("VDD", "VSS"))
    print(f"{path}: {count} feed points written")


if __name__ == "__main__":
    main()
