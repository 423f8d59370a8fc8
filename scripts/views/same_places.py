#!/usr/bin/env python3
"""same_places.py  Whether two top-level databases place the partitions alike

The final revision keeps the base revision's floorplan. The sign-off
command's frozen check compares the outline, ports, pins and pin order;
this compares only what it does not: the place and orientation of each
partition instance, from the files that partition_places.tcl writes for
each database (one line a partition: name, master, x and y in database
units, orientation, placement status).

Usage: same_places.py BASE.txt OTHER.txt   (exit 0 when they are the same)
"""
import sys


def read(path):
    places = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6 or not fields[2].lstrip("-").isdigit() or not fields[3].lstrip("-").isdigit():
                raise ValueError(f"{path} line {number} is not 'name master x y orient status': '{line.strip()}'")
            name, master, x, y, orient, status = fields
            if name in places:
                raise ValueError(f"{path} names {name} twice")
            places[name] = (master, int(x), int(y), orient, status)
    if not places:
        raise ValueError(f"{path} names no partition")
    return places


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        base, other = (read(path) for path in sys.argv[1:])
    except OSError as error:
        print(f"FAIL  same places: cannot read {error.filename}")
        sys.exit(1)
    except ValueError as error:
        print(f"FAIL  same places: {error}")
        sys.exit(1)
    problems = []
    for name in sorted(set(base) | set(other)):
        if name not in other:
            problems.append(f"{name} is missing from {sys.argv[2]}")
        elif name not in base:
            problems.append(f"{name} is not in {sys.argv[1]}")
        else:
            (master, x, y, orient, status), (master2, x2, y2, orient2, status2) = base[name], other[name]
            if master != master2:
                problems.append(f"{name} is {master2}, was {master}")
            if (x, y) != (x2, y2):
                problems.append(f"{name} moved from {x} {y} to {x2} {y2}")
            if orient != orient2:
                problems.append(f"{name} turned from {orient} to {orient2}")
            if status != status2:
                problems.append(f"{name} is {status2}, was {status}")
    for problem in problems:
        print(f"FAIL  same places: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS  same places: {len(base)} partitions at the same places and orientations")


if __name__ == "__main__":
    main()
