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
    return mapping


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
    config.layer_map = layer_map(args.lyt)
    config.create_other_layers = False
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

    layout.write(args.gds_file)
    print(f"stream_gds: wrote {args.gds_file}, top {top.name}, {len(used)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
