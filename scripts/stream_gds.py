#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, with the standard cells' layouts merged in as instances."""
import argparse
import pathlib
import re
import sys

import klayout.db as db


def layer_map(lyt):
    """The LEF/DEF layer map of a KLayout technology file, as a KLayout layer map."""
    text = pathlib.Path(lyt).read_text()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        raise ValueError(f"{lyt}: no LEF/DEF layer map")
    entries = re.findall(r"'([^']*)'", match.group(1))
    mapping = db.LayerMap()
    for entry in entries:
        mapping.map(entry.split(":")[0].strip() + " : " + entry.split(":")[1].strip())
    return mapping, entries


def die_area(def_file):
    """The bounding box of the DEF's DIEAREA points, in microns."""
    header = []
    with open(def_file) as text:
        for line in text:
            header.append(line)
            if re.match(r"\s*(COMPONENTS|PINS|NETS)\b", line):
                break
    header = "".join(header)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", header, re.M)
    area = re.search(r"^\s*DIEAREA\s+(.*?);", header, re.M | re.S)
    if not units or not area:
        raise ValueError(f"{def_file}: no UNITS DISTANCE MICRONS or DIEAREA before the components")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) < 2:
        raise ValueError(f"{def_file}: DIEAREA has {len(points)} points")
    scale = int(units.group(1))
    return db.DBox(min(x for x, _ in points) / scale, min(y for _, y in points) / scale,
                   max(x for x, _ in points) / scale, max(y for _, y in points) / scale)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lyt", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(pathlib.Path(name).resolve()) for name in args.lef]
    config.read_lef_with_def = False
    mapping, entries = layer_map(args.lyt)
    config.layer_map = mapping
    config.create_other_layers = False

    # Die outline
    # KLayout writes the DEF's DIEAREA as the top cell's outline. The platform's map names its layer DIEAREA.
    outline = [entry.split(":")[1].strip() for entry in entries if entry.split(":")[0].strip() == "DIEAREA"]
    if len(outline) != 1:
        print(f"stream_gds: {args.lyt} maps DIEAREA {len(outline)} times, not once", file=sys.stderr)
        return 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "DIEAREA"

    # Routing obstructions (the reserved M7 tracks) are for the router alone and stay out of the GDS.
    config.produce_blockages = False
    config.produce_obstructions = False
    # Cells get no LEF geometry: their layouts come from the GDS files below.
    config.macro_resolution_mode = 2

    # The cells' GDS files are in quarter-nanometre units. The DEF is read in
    # those units too, so that merging them scales nothing.
    cell_dbu = db.Layout()
    cell_dbu.read(args.cells[0])
    config.dbu = cell_dbu.dbu

    layout = db.Layout()
    layout.dbu = cell_dbu.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()

    for name in args.cells:
        layout.read(name)

    # Every cell that the design uses must now hold a layout, unless it is allowed to stay empty.
    allow = re.compile(args.allow_empty) if args.allow_empty else None
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() or (cell.is_ghost_cell() and cell.child_cells() == 0):
            if allow and allow.fullmatch(name):
                print(f"stream_gds: {name} has no layout (allowed)")
            else:
                empty.append(name)
    if empty:
        print(f"stream_gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}", file=sys.stderr)
        return 1

    # Cells of the GDS files that the design does not use are dropped.
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        cell = layout.cell(index)
        if cell is not None and cell.name != top.name and cell.name not in used:
            layout.delete_cell(index)

    # Extent against the die area
    # The GDS must be exactly the die, outline included, so that it lines up with the abstract.
    die = die_area(args.def_file).to_itype(layout.dbu)
    outline_layer = layout.find_layer(db.LayerInfo.from_string(outline[0]))
    drawn = db.Region(top.shapes(outline_layer)) if outline_layer is not None else db.Region()
    if top.bbox() != die or not (drawn ^ db.Region(die)).is_empty():
        print(f"stream_gds: extent {top.dbbox()} um and outline {drawn.bbox().to_dtype(layout.dbu)} um "
              f"differ from the die area {die.to_dtype(layout.dbu)} um; nothing written", file=sys.stderr)
        return 1

    layout.write(args.gds_file)
    print(f"stream_gds: wrote {args.gds_file}, top {top.name}, {len(used)} cells, extent {top.dbbox()} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
