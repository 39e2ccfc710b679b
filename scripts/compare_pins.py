#!/usr/bin/env python3
# ============================================================================
# compare_pins.py : pin places of the two outlines, in chip position
# ============================================================================

import argparse
import json
import re
import sys


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not die:
        raise SystemExit(f"compare_pins: no DIEAREA in {path}")
    corners = [(int(x) / units, int(y) / units)
               for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"compare_pins: no PINS section in {path}")
    pins = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not layer or not placed:
            raise SystemExit(f"compare_pins: pin {name} in {path} has no layer or place")
        pins[name.replace("\\", "")] = (layer.group(1), int(placed.group(1)) / units, int(placed.group(2)) / units)
    return corners, pins


def edge_of(x, y, box):
    west, south, east, north = box
    if abs(x - west) < 2.0:
        return "west"
    if abs(x - east) < 2.0:
        return "east"
    if abs(y - north) < 2.0:
        return "north"
    return "notch"


def bounds(corners):
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--narrow", required=True)
    parser.add_argument("--damage", help="pin moves applied to the narrow outline, to see the check fail")
    parser.add_argument("--same-outline", action="store_true",
                        help="both layouts share one outline, so every pin keeps its place, the west ones too")
    args = parser.parse_args()

    base_corners, base_pins = read_def(args.base)
    narrow_corners, narrow_pins = read_def(args.narrow)
    if args.damage:
        for name, (dx, dy) in json.load(open(args.damage)).items():
            layer, x, y = narrow_pins[name]
            narrow_pins[name] = (layer, x + dx, y + dy)
            print(f"pins: moved {name} by {dx} {dy} um")

    faults = []
    base_box = bounds(base_corners)
    narrow_box = bounds(narrow_corners)
    cut = round(base_box[2] - narrow_box[2], 3)
    if narrow_box[0] != 0.0 or base_box[0] != 0.0:
        faults.append("an outline does not start at the origin")
    if args.same_outline and cut != 0.0:
        faults.append(f"the outlines differ in width by {cut} um")
    if not args.same_outline and cut <= 0.0:
        faults.append(f"the narrow outline is not narrower ({cut} um)")

    # Die corners east of the cut keep their chip positions
    moved_corners = sorted((round(x + cut, 3), y) for x, y in narrow_corners if x > 0.0)
    kept_corners = sorted((x, y) for x, y in base_corners if x > 0.0)
    if moved_corners != kept_corners:
        faults.append(f"east edge and notch moved: {kept_corners} against {moved_corners}")

    if set(base_pins) != set(narrow_pins):
        faults.append(f"pin sets differ: {sorted(set(base_pins) ^ set(narrow_pins))[:5]}")

    west_base = []
    west_narrow = []
    counts = {"north": 0, "east": 0, "notch": 0, "west": 0}
    for name in sorted(set(base_pins) & set(narrow_pins)):
        base_layer, base_x, base_y = base_pins[name]
        narrow_layer, narrow_x, narrow_y = narrow_pins[name]
        edge = edge_of(base_x, base_y, base_box)
        counts[edge] += 1
        if edge == "west":
            west_base.append((base_y, name))
            west_narrow.append((narrow_y, name))
            if edge_of(narrow_x, narrow_y, narrow_box) != "west":
                faults.append(f"{name} left the west edge ({narrow_x:.3f}, {narrow_y:.3f})")
            if narrow_layer != base_layer:
                faults.append(f"{name} moved from {base_layer} to {narrow_layer}")
            if not args.same_outline:
                continue
        if narrow_layer != base_layer:
            faults.append(f"{name} on the {edge} moved from {base_layer} to {narrow_layer}")
        if abs(narrow_x + cut - base_x) > 0.0005 or abs(narrow_y - base_y) > 0.0005:
            faults.append(f"{name} on the {edge} stands at chip ({narrow_x + cut:.3f}, {narrow_y:.3f}), "
                          f"not ({base_x:.3f}, {base_y:.3f})")
    if [name for _, name in sorted(west_base)] != [name for _, name in sorted(west_narrow)]:
        faults.append("west pins changed their order")

    print(f"pins: cut {cut:.3f} um, {counts['north']} north, {counts['east']} east, "
          f"{counts['notch']} notch and {counts['west']} west pins compared")
    for fault in faults[:20]:
        print(f"pin fault: {fault}")
    if faults:
        print(f"PIN COMPARE FAIL: {len(faults)} faults")
        return 1
    print("PIN COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
