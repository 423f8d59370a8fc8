#!/usr/bin/env python3
# ===========================================================================
# lef_within.py  A partition's hand-off LEF against the plan LEF
# ===========================================================================
# The top is laid out against each partition's plan LEF, written after the
# partition's clock tree, and is signed off with the hand-off LEF of the
# finished partition. The layout stays valid when the two agree in macro
# name, class, size, pin names, directions and uses and every signal pin's
# shapes, and when each supply pin shape and each obstruction of the
# hand-off view lies inside a shape of the same pin, or an obstruction, on
# the same layer in the plan view: the route stage trims the partitions'
# supply straps back to the core, so the plan's straps and the obstructions
# that cover them reach further.
#
# Usage: lef_within.py PLAN_LEF HANDOFF_LEF
# Prints one line per difference and 'LEF WITHIN PASS' or 'LEF WITHIN FAIL'.
import re
import sys


def fail(message):
    print(f"LEF WITHIN FAIL: {message}")
    sys.exit(1)


def parse(path):
    """Macro name, class, size, pins {name: (direction, use, {layer: [rects]})}
    and obstructions {layer: [rects]}"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        fail(f"{path}: {len(macros)} macros, expected one")
    view = {"name": macros[0], "class": None, "size": None, "pins": {}, "obs": {}}
    section = None
    layer = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        key = words[0]
        if key == "CLASS" and section is None:
            view["class"] = " ".join(words[1:])
        elif key == "SIZE":
            view["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            section = ("pin", words[1])
            view["pins"][words[1]] = {"direction": None, "use": "SIGNAL", "shapes": {}}
        elif key == "OBS":
            section = ("obs", None)
        elif key == "END" and len(words) == 2 and section and section[0] == "pin" and words[1] == section[1]:
            section = None
        elif key == "END" and len(words) == 1 and section and section[0] == "obs":
            section = None
        elif key == "DIRECTION" and section and section[0] == "pin":
            view["pins"][section[1]]["direction"] = words[1]
        elif key == "USE" and section and section[0] == "pin":
            view["pins"][section[1]]["use"] = words[1]
        elif key == "LAYER" and section:
            layer = words[1]
        elif key == "RECT" and section:
            try:
                rect = tuple(round(float(value), 4) for value in words[-4:])
            except ValueError:
                fail(f"{path} line {number}: unparsed rectangle '{line}'")
            if len(words) not in (5, 7):
                fail(f"{path} line {number}: unparsed rectangle '{line}'")
            shapes = view["obs"] if section[0] == "obs" else view["pins"][section[1]]["shapes"]
            shapes.setdefault(layer, []).append(rect)
        elif key in ("PORT", "END", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                     "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "ORIGIN", "FOREIGN",
                     "SYMMETRY", "SITE", "MACRO", "UNITS", "DATABASE", "PROPERTY",
                     "MANUFACTURINGGRID", "DESIGNRULEWIDTH", "SPACING", "WIDTH"):
            continue
        else:
            fail(f"{path} line {number}: unparsed line '{line}'")
    return view


def inside(rect, rects):
    x0, y0, x1, y1 = rect
    return any(a <= x0 and b <= y0 and x1 <= c and y1 <= d for a, b, c, d in rects)


def main():
    if len(sys.argv) != 3:
        fail("usage: lef_within.py PLAN_LEF HANDOFF_LEF")
    plan, handoff = parse(sys.argv[1]), parse(sys.argv[2])
    problems = []
    for field in ("name", "class", "size"):
        if plan[field] != handoff[field]:
            problems.append(f"{field} differs: plan {plan[field]}, hand-off {handoff[field]}")
    for name in sorted(set(plan["pins"]) ^ set(handoff["pins"])):
        problems.append(f"pin {name} is in one view only")
    supply_shapes = 0
    for name in sorted(set(plan["pins"]) & set(handoff["pins"])):
        a, b = plan["pins"][name], handoff["pins"][name]
        if (a["direction"], a["use"]) != (b["direction"], b["use"]):
            problems.append(f"pin {name} direction or use differs")
        elif a["use"] in ("POWER", "GROUND"):
            for layer, rects in b["shapes"].items():
                for rect in rects:
                    supply_shapes += 1
                    if not inside(rect, a["shapes"].get(layer, [])):
                        problems.append(f"supply pin {name} shape {rect} on {layer} outside the plan's")
        elif {l: sorted(r) for l, r in a["shapes"].items()} != {l: sorted(r) for l, r in b["shapes"].items()}:
            problems.append(f"signal pin {name} moved")
    for layer, rects in handoff["obs"].items():
        for rect in rects:
            if not inside(rect, plan["obs"].get(layer, [])):
                problems.append(f"obstruction {rect} on {layer} outside the plan's")
    for problem in problems:
        print(problem)
    print(f"{plan['name']}: {len(plan['pins'])} pins, {supply_shapes} supply shapes and "
          f"{sum(len(r) for r in handoff['obs'].values())} obstructions of the hand-off view checked")
    if problems:
        print(f"LEF WITHIN FAIL: {len(problems)} differences")
        sys.exit(1)
    print("LEF WITHIN PASS")


if __name__ == "__main__":
    main()
