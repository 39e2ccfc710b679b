#!/usr/bin/env python3
# ============================================================================
# check_abstract.py : abstract LEF held to the block's L outline
# ============================================================================

import argparse
import re
import sys


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def die_polygon(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    return [(int(x) / units, int(y) / units)
            for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]


def shapes_of(section):
    shapes = []
    layer = None
    for line in section.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            numbers = [float(word) for word in words[1:]]
            points = list(zip(numbers[0::2], numbers[1::2]))
            if words[0] == "RECT":
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            shapes.append((layer, points))
        elif words[0] not in ("END", "OBS", "PORT", "CLASS"):
            raise SystemExit(f"check_abstract: unread line '{line.strip()}'")
    return shapes


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def notch_box(die):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    west, east, south, north = xs[0], xs[-1], ys[0], ys[-1]
    corners = set(die)
    inner = [point for point in die if point[0] not in (west, east) and point[1] not in (south, north)]
    if len(die) != 6 or len(inner) != 1 or (east, north) in corners:
        raise SystemExit(f"check_abstract: the die {die} is not an L with its notch in the north-east")
    notch_x, notch_y = inner[0]
    return (notch_x, notch_y, east, north)


def inside(point, box):
    x, y = point
    return box[0] < x < box[2] and box[1] < y < box[3]


def overlaps(points, box):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    # Both kinds of shape here are rectilinear, so the bounding box of a
    # piece that is not the whole L decides; the L itself is judged by corner
    return min(xs) < box[2] and box[0] < max(xs) and min(ys) < box[3] and box[1] < max(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--damage", choices=["box"], help="obstructions over the whole box, to see the check fail")
    args = parser.parse_args()

    text = open(args.lef).read()
    die = die_polygon(args.def_path)
    notch = notch_box(die)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obs:
        print("abstract fault: no OBS section")
        print("ABSTRACT CHECK FAIL")
        return 1
    shapes = shapes_of(obs.group(1))
    if args.damage == "box":
        east, north = notch[2], notch[3]
        shapes = [(layer, [(0.0, 0.0), (east, 0.0), (east, north), (0.0, north)]) for layer, _ in shapes]
        print("abstract: obstructions widened to the whole box")

    faults = []
    layers = sorted({layer for layer, _ in shapes})
    for layer, points in shapes:
        if layer == "TopMetal2":
            faults.append("an obstruction on TopMetal2, which the chip routes")
        if any(inside(point, notch) for point in points) or (len(points) == 4 and overlaps(points, notch)):
            faults.append(f"an obstruction on {layer} covers the notch")
    for needed in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]:
        if needed not in layers:
            faults.append(f"no obstruction on {needed}")
    outline = [points for layer, points in shapes if layer == "OVERLAP"]
    if not outline or sorted(outline[0]) != sorted(die):
        faults.append("the OVERLAP outline is not the die's L")

    pins = 0
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        for port in re.finditer(r"PORT\n(.*?)END\n", pin.group(2), re.S):
            for layer, points in shapes_of(port.group(1)):
                pins += 1
                if any(inside(point, notch) for point in points):
                    faults.append(f"pin {pin.group(1)} lies in the notch")

    print(f"abstract: notch {notch[0]:g} {notch[1]:g} to {notch[2]:g} {notch[3]:g}, "
          f"obstructions on {', '.join(layers)}, {pins} pin shapes")
    for fault in sorted(set(faults)):
        print(f"abstract fault: {fault}")
    if faults:
        print("ABSTRACT CHECK FAIL")
        return 1
    print("ABSTRACT CHECK PASS: the notch and TopMetal2 are free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
