#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : stream the routed DEF with the kit's cell layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

# IHP purposes on every metal: drawing, pin and label
DRAWING  = 0
PIN      = 2
LABEL    = 25
# Metal1 to TopMetal2
METALS   = [8, 10, 30, 50, 67, 126, 134]


def def_ports(def_file):
    """Names of the ports in the DEF's PINS section."""
    names = []
    inside = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.append(line.split()[1].replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="^$", help="cells that the kit ships without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF and map paths are given whole, because KLayout resolves the
    # technology's own from the DEF's folder and then drops the vias with only
    # a warning
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.abspath(args.map)
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

    # Cells from the DEF hold only their LEF view: empty them, then take the
    # kit's layouts by name
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    # The SRAM layouts share their bit cells: a later copy replaces an
    # earlier one rather than adding to it
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, cell_options)

    missing = sorted(
        layout.cell(index).name
        for index in top.called_cells()
        if layout.cell(index).is_empty()
        and not layout.cell(index).name.startswith("VIA_")
        and not re.fullmatch(args.allow_empty, layout.cell(index).name)
    )
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # Port shapes must stand on the drawing purpose as well as the pin purpose,
    # and every port name on the label purpose of its metal, where the decks
    # look for them
    labels = set()
    for metal in METALS:
        drawing = top.shapes(layout.layer(metal, DRAWING))
        pins = db.Region(top.shapes(layout.layer(metal, PIN)))
        drawing.insert(pins - db.Region(drawing))
        for shape in top.shapes(layout.layer(metal, LABEL)).each():
            if shape.is_text():
                labels.add(shape.text.string)
    unlabelled = sorted(set(def_ports(args.def_file)) - labels)
    if unlabelled:
        sys.exit(f"merge_gds: {len(unlabelled)} ports have no label, such as {', '.join(unlabelled[:5])}")

    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)
    output.write(args.out)
    print(f"merge_gds: wrote {args.out} with {len(list(output.each_cell()))} cells, {len(labels)} ports labelled")


if __name__ == "__main__":
    main()
