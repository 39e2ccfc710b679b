#!/usr/bin/env python3
# ============================================================================
# abstract_lef.py : L-shaped obstructions and outline for the abstract
# ============================================================================

import argparse
import re
import sys

OBSTRUCTED = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
              "Metal5", "TopVia1", "TopMetal1"]


# ----------------------------------------------------------------------------
# Outline and obstructions
# ----------------------------------------------------------------------------

def die_polygon(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not die:
        raise SystemExit(f"abstract_lef: no DIEAREA in {def_path}")
    points = [(int(x) / units, int(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) < 4:
        raise SystemExit(f"abstract_lef: the die in {def_path} is a plain box, not the L")
    return points


def obstruction_text(points):
    polygon = " ".join(f"{x:g} {y:g}" for x, y in points)
    lines = ["  OBS"]
    for layer in OBSTRUCTED + ["OVERLAP"]:
        lines.append(f"    LAYER {layer} ;")
        lines.append(f"      POLYGON {polygon} ;")
    lines.append("  END")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract as the router wrote it")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF with the L die")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    found = re.search(r"^  OBS\n.*?^  END\n", text, re.S | re.M)
    if not found:
        raise SystemExit(f"abstract_lef: no OBS section in {args.lef}")
    points = die_polygon(args.def_path)
    text = text[:found.start()] + obstruction_text(points) + text[found.end():]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"abstract_lef: {len(points)}-corner outline on {len(OBSTRUCTED)} layers and OVERLAP, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
