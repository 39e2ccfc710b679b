#!/usr/bin/env python3
"""Picture of a metal-only fix: the cells round it, the spare gates that it
uses and the wiring of the nets that it changed, from the ECO level's DEF.

    eco_picture.py --def eco.def --lef CELLS.lef --nets changed_nets.txt
                   --spares spares_used.txt --out fix.png [--width 1400]

Cells are drawn as outlines, spare cells in blue, used spare gates filled
orange; Metal1 wiring is grey, Metal2 red and Metal3 green.
"""

import argparse
import re
import struct
import sys
import zlib

COLOURS = {
    "background": (255, 255, 255),
    "cell": (190, 190, 190),
    "spare": (60, 90, 220),
    "used": (245, 150, 30),
    "Metal1": (90, 90, 90),
    "Metal2": (220, 30, 30),
    "Metal3": (20, 160, 40),
    "via": (0, 0, 0),
}


def fail(text):
    print(f"eco_picture: FAIL: {text}")
    sys.exit(1)


class Canvas:
    def __init__(self, window, width):
        self.x0, self.y0, self.x1, self.y1 = window
        self.scale = width / (self.x1 - self.x0)
        self.width = width
        self.height = max(1, int((self.y1 - self.y0) * self.scale))
        self.pixels = [bytearray(COLOURS["background"] * self.width) for _ in range(self.height)]

    def box(self, x0, y0, x1, y1, colour, fill=True, least=1):
        left = int((x0 - self.x0) * self.scale)
        right = max(left + least - 1, int((x1 - self.x0) * self.scale))
        top = int((self.y1 - y1) * self.scale)
        bottom = max(top + least - 1, int((self.y1 - y0) * self.scale))
        for row in range(max(0, top), min(self.height, bottom + 1)):
            for column in range(max(0, left), min(self.width, right + 1)):
                edge = row in (top, bottom) or column in (left, right)
                if fill or edge:
                    self.pixels[row][3 * column:3 * column + 3] = bytes(colour)

    def png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the cells' LEF, for their sizes")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--margin", type=float, default=25.0, help="um round the changed nets")
    args = parser.parse_args()

    with open(args.lef) as handle:
        sizes = {name: (float(w), float(h)) for name, w, h in
                 re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S)}
    changed = set(read_lines(args.nets))
    used = set(read_lines(args.spares))

    with open(args.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)

    cells = {}
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells[name] = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)

    # Wiring of the changed nets: segments between points, and vias
    wiring = []
    joined = []
    for statement in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1).replace("\\", "") not in changed:
            continue
        joined += [cells[inst] for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
                   if inst in cells]
        if "ROUTED" not in statement:
            fail(f"net {match.group(1)} is not routed in {args.def_file}")
        routing = "ROUTED" + statement.split("ROUTED", 1)[1]
        for part in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
            tokens = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z]\w*)", part)
            if not tokens or not tokens[0][2]:
                continue
            layer = tokens[0][2]
            points = []
            x = y = None
            for token in tokens[1:]:
                if token[2]:
                    if token[2] in ("RECT", "VIRTUAL", "MASK"):
                        break
                    if points:
                        wiring.append(("via", points[-1], points[-1]))
                    continue
                x = x if token[0] == "*" else int(token[0]) / units
                y = y if token[1] == "*" else int(token[1]) / units
                if points:
                    wiring.append((layer, points[-1], (x, y)))
                points.append((x, y))
    if not joined:
        fail("no changed net joins a placed cell")

    x0 = min(box[0] for box in joined) - args.margin
    y0 = min(box[1] for box in joined) - args.margin
    x1 = max(box[2] for box in joined) + args.margin
    y1 = max(box[3] for box in joined) + args.margin
    canvas = Canvas((x0, y0, x1, y1), args.width)

    for name, box in cells.items():
        if box[2] < x0 or box[0] > x1 or box[3] < y0 or box[1] > y1:
            continue
        if name in used:
            canvas.box(*box, COLOURS["used"], fill=True)
        elif name.startswith("spare_"):
            canvas.box(*box, COLOURS["spare"], fill=False)
        else:
            canvas.box(*box, COLOURS["cell"], fill=False)

    half = 0.1
    for layer in ("Metal1", "Metal2", "Metal3", "via"):
        for kind, start, end in wiring:
            if kind != layer:
                continue
            size = 0.2 if kind == "via" else half
            canvas.box(min(start[0], end[0]) - size, min(start[1], end[1]) - size,
                       max(start[0], end[0]) + size, max(start[1], end[1]) + size,
                       COLOURS[kind], fill=True, least=3)

    canvas.png(args.out)
    print(f"eco_picture: {len(changed)} nets, {len(wiring)} segments and vias, "
          f"window {x1 - x0:.0f} x {y1 - y0:.0f} um, {args.out}")


if __name__ == "__main__":
    main()
